#!/usr/bin/env python3
"""Every signal pin of the abstract touches the edge of the L that the pin table gives its group."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import pin_group  # noqa: E402

# pin table of the floorplan: the edge of each pin group, by the L's corners
# (the notch is x > W/2, y > H/2, and the clock pins stand on its horizontal edge)
EDGES = {
    "dfi0": ("south", "west leg's south edge"),
    "dfi1": ("south_notch", "south edge under the notch"),
    "host": ("north", "west leg's north edge"),
    "sch": ("notch_floor", "notch's horizontal edge"),
    "clock": ("notch_floor", "notch's horizontal edge"),
    "axi": ("notch_wall", "notch's vertical edge"),
    "west": ("west", "west edge"),
}

# one database unit of the layout
TOUCH_UM = 0.0005


def edge_lines(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in die if x0 < x < x1 and y0 < y < y1]
    if len(inner) != 1:
        raise ValueError(f"the outline has {len(inner)} inner corners, not one")
    mid_x, mid_y = inner[0]
    # each edge as (axis, position, low, high): a horizontal edge lies at y = position
    return {
        "south": ("y", y0, x0, mid_x),
        "south_notch": ("y", y0, mid_x, x1),
        "north": ("y", y1, x0, mid_x),
        "notch_floor": ("y", mid_y, mid_x, x1),
        "notch_wall": ("x", mid_x, mid_y, y1),
        "west": ("x", x0, y0, y1),
    }


def touches(rect, line):
    axis, position, low, high = line
    x0, y0, x1, y1 = rect
    if axis == "y":
        on_line = abs(y0 - position) <= TOUCH_UM or abs(y1 - position) <= TOUCH_UM
        return on_line and low - TOUCH_UM <= x0 and x1 <= high + TOUCH_UM
    on_line = abs(x0 - position) <= TOUCH_UM or abs(x1 - position) <= TOUCH_UM
    return on_line and low - TOUCH_UM <= y0 and y1 <= high + TOUCH_UM


def gap(rect, line):
    axis, position, _, _ = line
    x0, y0, x1, y1 = rect
    if axis == "y":
        return min(abs(y0 - position), abs(y1 - position))
    return min(abs(x0 - position), abs(x1 - position))


def off_edge(pins, die):
    """Problems, one a pin, for each signal pin with a shape that does not touch its edge."""
    lines = edge_lines(die)
    problems = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = pin_group(name)
        if group not in EDGES:
            problems.append(f"{name} belongs to no group of the pin table")
            continue
        key, label = EDGES[group]
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        for layer, *rect in pin["shapes"]:
            if not touches(rect, lines[key]):
                problems.append(f"{name} on {layer} stands {gap(rect, lines[key]):.3f} um off the {label}")
                break
    return problems


def edge_orders(pins, die):
    """Signal pins of each edge of the L in their order along it, by the pin table's groups."""
    lines = edge_lines(die)
    orders = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        group = pin_group(name)
        if group not in EDGES:
            raise ValueError(f"{name} belongs to no group of the pin table")
        key = EDGES[group][0]
        _, x0, y0, x1, y1 = pin["shapes"][0]
        along = (x0 + x1) / 2 if lines[key][0] == "y" else (y0 + y1) / 2
        orders.setdefault(key, []).append((along, name))
    return {key: [name for _, name in sorted(entries)] for key, entries in orders.items()}


def order_changes(start, final, die):
    """Pins whose neighbour along their edge of the L differs between two layouts."""
    before = edge_orders(start, die)
    after = edge_orders(final, die)
    problems = []
    for key in sorted(set(before) | set(after)):
        if before.get(key, []) == after.get(key, []):
            continue
        old = before.get(key, [])
        new = after.get(key, [])
        if sorted(old) != sorted(new):
            problems.append(f"{key}: pins {sorted(set(old) ^ set(new))[:5]} left or joined the edge")
            continue
        moved = [name for index, name in enumerate(new) if old[index] != name]
        problems.append(f"{key}: {len(moved)} pins change place along the edge, such as {moved[:5]}")
    return problems


def main():
    from handoff import def_layout, lef_macro

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", type=Path, help="abstract whose pins must touch their edges")
    parser.add_argument("--top")
    parser.add_argument("--start-def", type=Path, help="earlier layout whose pin order along each edge must stand")
    args = parser.parse_args()
    if not args.lef and not args.start_def:
        parser.error("give --lef and --top, or --start-def, or both")
    die, def_pins = def_layout(args.def_file)
    failed = False
    if args.lef:
        _, pins, _ = lef_macro(args.lef, args.top)
        problems = off_edge(pins, die)
        signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
        for problem in problems:
            print(f"off edge: {problem}")
        print(f"{signal - len(problems)} of {signal} signal pins touch the edge that the pin table gives them, "
              f"{len(problems)} do not")
        failed |= bool(problems)
    if args.start_def:
        start_die, start_pins = def_layout(args.start_def)
        if start_die != die:
            print(f"order: the outlines differ, {start_die} against {die}")
            failed = True
        problems = order_changes(start_pins, def_pins, die)
        for problem in problems:
            print(f"order: {problem}")
        counts = {key: len(names) for key, names in sorted(edge_orders(def_pins, die).items())}
        print(f"order along the edges of the L {'differs' if problems else 'stands'}: "
              + ", ".join(f"{key} {count}" for key, count in counts.items()))
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
