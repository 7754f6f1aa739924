#!/usr/bin/env python3
"""Abstract of the L-shaped block: the tool's pins, with obstructions over the L alone."""

import argparse
import re
import sys
from pathlib import Path

# A signal pin may stand this far inside the outline and still be served by a corridor to it.
MAX_GAP_UM = 1.0


def read_facts(path):
    outline = None
    spacing = {}
    for line in Path(path).read_text().splitlines():
        words = line.replace("{", " ").replace("}", " ").split()
        if not words:
            continue
        if words[0] == "outline":
            values = [float(value) for value in words[1:]]
            outline = list(zip(values[0::2], values[1::2]))
        elif words[0] == "layer":
            spacing[words[1]] = float(words[2])
        else:
            raise ValueError(f"{path}: unread line: {line}")
    if not outline or len(outline) < 4 or not spacing:
        raise ValueError(f"{path} lacks the outline or the layers")
    return outline, spacing


def edges(polygon):
    return [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]


def intervals_at(polygon, y):
    """x-intervals of the polygon on a horizontal line that crosses no corner."""
    crossings = sorted(a[0] for a, b in edges(polygon) if a[0] == b[0] and min(a[1], b[1]) < y < max(a[1], b[1]))
    return list(zip(crossings[0::2], crossings[1::2]))


def subtract(intervals, holes):
    result = []
    for low, high in intervals:
        pieces = [(low, high)]
        for hole_low, hole_high in holes:
            next_pieces = []
            for a, b in pieces:
                if hole_high <= a or hole_low >= b:
                    next_pieces.append((a, b))
                    continue
                if hole_low > a:
                    next_pieces.append((a, hole_low))
                if hole_high < b:
                    next_pieces.append((hole_high, b))
            pieces = next_pieces
        result += pieces
    return result


def region_minus(polygon, holes):
    """Rectangles that cover the polygon less the holes, by horizontal slabs, merged upwards."""
    ys = sorted({y for _, y in polygon} | {y for hole in holes for y in (hole[1], hole[3])})
    low_y, high_y = min(y for _, y in polygon), max(y for _, y in polygon)
    ys = [y for y in ys if low_y <= y <= high_y]
    open_rects = {}
    done = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        cutting = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 < middle < y1)
        pieces = set(subtract(intervals_at(polygon, middle), cutting))
        for key in list(open_rects):
            if key not in pieces:
                done.append((key[0], open_rects.pop(key), key[1], bottom))
        for key in pieces:
            open_rects.setdefault(key, bottom)
    done += [(key[0], start, key[1], ys[-1]) for key, start in open_rects.items()]
    return sorted(rect for rect in done if rect[2] > rect[0] and rect[3] > rect[1])


def corridor(rect, polygon, spacing):
    """The pin with its way out to the nearest edge of the outline, widened by the layer's spacing."""
    x0, y0, x1, y1 = rect
    best = None
    for (ax, ay), (bx, by) in edges(polygon):
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            gap = ay - y1 if ay >= y1 else y0 - ay if ay <= y0 else None
            if gap is not None and (best is None or gap < best[0]):
                best = (gap, (x0 - spacing, min(y0, ay), x1 + spacing, max(y1, ay)))
        elif ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            gap = ax - x1 if ax >= x1 else x0 - ax if ax <= x0 else None
            if gap is not None and (best is None or gap < best[0]):
                best = (gap, (min(x0, ax), y0 - spacing, max(x1, ax), y1 + spacing))
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, type=Path, help="abstract as the layout tool writes it")
    parser.add_argument("--facts", required=True, type=Path, help="outline and layer spacings")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    outline, spacing = read_facts(args.facts)
    text = args.raw.read_text()
    start = text.index(f"MACRO {args.top}\n")
    end = text.index(f"\nEND {args.top}", start)
    obs = re.search(r"^  OBS\n.*?^  END\n", text[start:end] + "\n", re.M | re.S)
    head = text[:start + obs.start()] if obs else text[:end + 1]
    tail = text[end + 1:]

    signal = {}
    supply = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text[start:end], re.M | re.S):
        name, body = match.groups()
        shapes = signal if not re.search(r"USE (POWER|GROUND)", body) else supply
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect:
                shapes.setdefault(name, []).append((layer, *(float(value) for value in rect.groups())))
    if not signal or not supply:
        raise ValueError(f"{args.raw} has no signal or no supply pins")

    holes = {layer: [] for layer in spacing}
    problems = []
    for name, shapes in sorted(signal.items()):
        for layer, *rect in shapes:
            if layer not in holes:
                problems.append(f"pin {name} is on {layer}, above the top layer")
                continue
            found = corridor(rect, outline, spacing[layer])
            if found is None or found[0] > MAX_GAP_UM:
                problems.append(f"pin {name} on {layer} at {rect} is not at an edge of the outline")
                continue
            holes[layer].append(found[1])
    # the straps stay uncovered, with no room beside them
    for name, shapes in supply.items():
        for layer, *rect in shapes:
            if layer in holes:
                holes[layer].append(tuple(rect))
    if problems:
        print("\n".join(problems), file=sys.stderr)
        return 1

    def rect_line(rect):
        return "     RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in rect) + " ;"

    lines = ["  OBS", "    LAYER OVERLAP ;"]
    lines += [rect_line(rect) for rect in region_minus(outline, [])]
    for layer in spacing:
        lines.append(f"    LAYER {layer} ;")
        lines += [rect_line(rect) for rect in region_minus(outline, holes[layer])]
    lines.append("  END")
    args.out.write_text(head + "\n".join(lines) + "\n" + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
