#!/usr/bin/env python3
"""Split the static supply drop of the sign-off ir check into its parts.

The resistor network that the check solved is read back from NET.current.csv,
each resistor is rebuilt from the routed layout and the check's sheet and cut
resistances, and the path from an instance terminal to a feed point is summed
by layer. Power is split by kind from power/instances.tsv.
"""
import argparse
import csv
import gzip
import heapq
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

DEFAULT_SIGNOFF = "build/signoff/lcp"
DEFAULT_CONFIG = "signoff/lcp.toml"
# the check writes currents to four significant digits and voltages to 1 uV, so a sum of
# its currents or of its I*R steps is good to 0.05%, a drop to 0.05% plus 1 uV, and twice
# that is allowed
KVL_TOLERANCE = 0.001
VOLTAGE_STEP = 1e-6
TERM_OHMS = 0.001
PASS_DBU = 1000
NODE_PITCH_TRACKS = 10
NODE_PITCH_LIMIT = 10 * PASS_DBU


class Fail(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fail(f"missing file {path}")
    return path


def open_text(path):
    need(path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Fail(f"not a metal layer: {layer}")
    return int(match.group(1))


# check script

def tcl_list(text):
    return re.findall(r'"([^"]*)"', text)


def read_check_script(path):
    ohms = volts = watts = None
    sources = []
    for line in open_text(path):
        if line.startswith("set ::so::watts "):
            watts = sum(float(v) for v in tcl_list(line)[1::2])
        elif line.startswith("set ::so::ohms "):
            words = tcl_list(line)
            ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        elif line.startswith("set ::so::volts "):
            volts = float(tcl_list(line)[0])
        elif line.startswith("set ::so::sources "):
            for layer, box in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', line):
                sources.append((layer, tuple(int(v) for v in tcl_list(box))))
    if ohms is None or volts is None or watts is None or not sources:
        raise Fail(f"{path} lacks ::so::ohms, ::so::volts, ::so::watts or ::so::sources")
    return ohms, volts, watts, sources


# layout

def via_cuts_from_rule(words):
    fields = {}
    i = 0
    while i < len(words):
        if words[i] == "+":
            key = words[i + 1]
            if key in ("VIARULE",):
                fields[key] = words[i + 2]
                i += 3
            elif key == "LAYERS":
                fields[key] = words[i + 2:i + 5]
                i += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                fields[key] = (int(words[i + 2]), int(words[i + 3]))
                i += 4
            elif key == "ENCLOSURE":
                fields[key] = tuple(int(v) for v in words[i + 2:i + 6])
                i += 6
            else:
                raise Fail(f"unparsed via keyword {key}")
        else:
            i += 1
    width, height = fields["CUTSIZE"]
    space_x, space_y = fields["CUTSPACING"]
    rows, cols = fields["ROWCOL"]
    span_x = cols * width + (cols - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    bottom_x, bottom_y, top_x, top_y = fields.get("ENCLOSURE", (0, 0, 0, 0))
    extent = (span_x + 2 * max(bottom_x, top_x), span_y + 2 * max(bottom_y, top_y))
    cuts = []
    for r in range(rows):
        for c in range(cols):
            x = -span_x / 2 + width / 2 + c * (width + space_x)
            y = -span_y / 2 + height / 2 + r * (height + space_y)
            cuts.append((x, y, width, height))
    layers = fields["LAYERS"]
    return layers[1], cuts, extent


def read_cut_classes(path):
    classes = defaultdict(list)
    layer = None
    for line in open_text(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        match = re.search(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+) CUTS (\d+)", line)
        if match and layer:
            classes[layer].append((round(float(match.group(1)) * PASS_DBU),
                                   round(float(match.group(2)) * PASS_DBU), int(match.group(3))))
    return classes


def read_node_pitch(path):
    """Node pitch of each metal in the solver: ten tracks, at most 10 um."""
    pitch = {}
    layer = None
    for line in open_text(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer and re.fullmatch(r"M\d+", layer) and layer not in pitch:
            pitch[layer] = min(NODE_PITCH_LIMIT, NODE_PITCH_TRACKS * round(float(words[1]) * PASS_DBU))
    if not pitch:
        raise Fail(f"{path}: no metal pitches")
    return pitch


def effective_cuts(classes, layer, width, height):
    for cut_width, cut_length, count in classes.get(layer, ()):
        if (width, height) in ((cut_width, cut_length), (cut_length, cut_width)):
            return count
    return 1


def read_tech_vias(path):
    vias = {}
    boxes = defaultdict(list)
    name = layer = None
    for line in open_text(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = (None, [])
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer:
            x0, y0, x1, y1 = (float(v) * PASS_DBU for v in words[1:5])
            boxes[name].append((x0, y0, x1, y1))
            if layer.startswith("V"):
                vias[name] = (layer, vias[name][1] + [((x0 + x1) / 2, (y0 + y1) / 2, round(x1 - x0), round(y1 - y0))])
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return {k: (v[0], v[1], outline(boxes[k])) for k, v in vias.items() if v[0]}


def outline(boxes):
    return (round(max(b[2] for b in boxes) - min(b[0] for b in boxes)),
            round(max(b[3] for b in boxes) - min(b[1] for b in boxes)))


def read_def(path, net_name, tech_vias):
    vias = dict(tech_vias)
    components = {}
    wires = defaultdict(list)
    placed_vias = []
    clock_drivers = set()
    section = None
    current_net = None
    units = None
    statement = ""
    for line in open_text(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        head = stripped.split(" ", 1)[0]
        if head in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS") and section is None:
            section = head
            continue
        if head == "END" and stripped.split()[1:2] == [section]:
            section = None
            continue
        if section == "VIAS":
            statement += " " + stripped
            if stripped.endswith(";"):
                words = statement.split()
                statement = ""
                name = words[1]
                if "VIARULE" in words:
                    vias[name] = via_cuts_from_rule(words)
                else:
                    cuts = []
                    boxes = []
                    cut_layer = None
                    for layer, x0, y0, x1, y1 in re.findall(
                            r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            " ".join(words)):
                        boxes.append((int(x0), int(y0), int(x1), int(y1)))
                        if layer.startswith("V"):
                            cut_layer = layer
                            cuts.append(((int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2,
                                         int(x1) - int(x0), int(y1) - int(y0)))
                    if not cuts:
                        raise Fail(f"via {name} has no cuts")
                    vias[name] = (cut_layer, cuts, outline(boxes))
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "SPECIALNETS":
            match = re.match(r"- (\S+)", stripped)
            if match:
                current_net = match.group(1)
                continue
            if current_net != net_name:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) (.*?);?$", stripped)
            if not match:
                if stripped and stripped != ";" and not stripped.startswith("+ USE"):
                    raise Fail(f"unparsed special wire: {stripped}")
                continue
            layer, width, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5).strip()
            end = re.fullmatch(r"\( (\d+|\*) (\d+|\*) \)", rest)
            if end:
                x2 = x if end.group(1) == "*" else int(end.group(1))
                y2 = y if end.group(2) == "*" else int(end.group(2))
                half = width / 2
                if y == y2:
                    wires[layer].append((min(x, x2), y - half, max(x, x2), y + half))
                elif x == x2:
                    wires[layer].append((x - half, min(y, y2), x + half, max(y, y2)))
                else:
                    raise Fail(f"diagonal special wire: {stripped}")
            elif re.fullmatch(r"[\w\[\]]+", rest):
                if rest not in vias:
                    raise Fail(f"unknown via {rest}")
                placed_vias.append((rest, x, y))
            else:
                raise Fail(f"unparsed special wire: {stripped}")
        elif section == "NETS":
            statement += " " + stripped
            if stripped.endswith(";"):
                if "+ USE CLOCK" in statement:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                        if pin in ("Y", "GCLK"):
                            clock_drivers.add(inst.replace("\\", ""))
                statement = ""
    if units != PASS_DBU:
        raise Fail(f"{path}: expected {PASS_DBU} units per micron, read {units}")
    if not wires:
        raise Fail(f"{path}: no special wires of {net_name}")
    return vias, components, wires, placed_vias, clock_drivers


def read_macro_pins(lef_path, macro, net_name):
    rects = []
    inside_pin = False
    layer = None
    size = None
    for line in open_text(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]) * PASS_DBU, float(words[3]) * PASS_DBU)
        if words[0] == "PIN":
            inside_pin = words[1] == net_name
        elif inside_pin and words[0] == "LAYER":
            layer = words[1]
        elif inside_pin and words[0] == "RECT":
            rects.append((layer, tuple(float(v) * PASS_DBU for v in words[1:5])))
        elif inside_pin and words[0] == "END" and words[1:2] == [net_name]:
            inside_pin = False
    if not rects or size is None:
        raise Fail(f"{lef_path}: no {net_name} pin or SIZE in {macro}")
    return size, rects


def place_rect(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise Fail(f"orientation {orient} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


class RectIndex:
    def __init__(self, rects, cell=2000):
        self.cell = cell
        self.buckets = defaultdict(list)
        for rect in rects:
            for i in range(int(rect[0] // cell), int(rect[2] // cell) + 1):
                for j in range(int(rect[1] // cell), int(rect[3] // cell) + 1):
                    self.buckets[(i, j)].append(rect)

    def at(self, x, y):
        return [r for r in self.buckets[(int(x // self.cell), int(y // self.cell))]
                if r[0] <= x <= r[2] and r[1] <= y <= r[3]]


# network

def read_network(path):
    index = {}
    names = []
    edges = []
    need(path)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        wanted = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != wanted:
            raise Fail(f"{path}: columns {header}, expected {wanted}")
        for number, row in enumerate(rows, start=2):
            try:
                l0, x0, y0, l1, x1, y1 = row[0], round(float(row[1]) * PASS_DBU), round(float(row[2]) * PASS_DBU), \
                    row[3], round(float(row[4]) * PASS_DBU), round(float(row[5]) * PASS_DBU)
                current = float(row[6])
            except (ValueError, IndexError):
                raise Fail(f"{path}:{number}: unparsed line {row}")
            ends = []
            for key in ((l0, x0, y0), (l1, x1, y1)):
                if key not in index:
                    index[key] = len(names)
                    names.append(key)
                ends.append(index[key])
            edges.append((ends[0], ends[1], current))
    if not edges:
        raise Fail(f"{path}: no resistors")
    return index, names, edges


def read_voltages(path):
    voltages = {}
    need(path)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        wanted = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != wanted:
            raise Fail(f"{path}: columns {header}, expected {wanted}")
        for number, row in enumerate(rows, start=2):
            try:
                voltages[row[0].replace("\\", "")] = (row[2], round(float(row[3]) * PASS_DBU),
                                                      round(float(row[4]) * PASS_DBU), float(row[5]))
            except (ValueError, IndexError):
                raise Fail(f"{path}:{number}: unparsed line {row}")
    return voltages


def merge_target(found, names, indices, reach, x, y):
    """The kept node that the solver merged a node at (x, y) into, or None."""
    def rank(node):
        layer, nx, ny = names[node]
        centered = any(2 * nx == r[0] + r[2] or 2 * ny == r[1] + r[3]
                       for r in (indices[layer].at(nx, ny) if layer in indices else ()))
        return ((nx, ny) != (x, y), not centered, nx, ny)

    found = [n for n in found if abs(names[n][1] - x) <= reach and abs(names[n][2] - y) <= reach]
    return min(found, key=rank, default=None)


def assign_cuts(names, edges, placed_vias, vias, classes, node_pitch, indices):
    """Give each cut to the resistor that the solver merged it into.

    The solver puts a node pair on every cut of a via that is at least as wide as
    the node pitch of its metals, and one pair at the origin of a smaller via. On
    each metal it then merges every node into the first kept node within half the
    node pitch in x and in y, taking the nodes on a shape's center lines first and
    the others after them, each group in order of x and then y.
    """
    pairs = defaultdict(dict)
    ends = defaultdict(lambda: (defaultdict(set), defaultdict(set)))
    cell = max(1000, max(node_pitch.values()) // 2)
    for number, (a, b, _) in enumerate(edges):
        la, lb = names[a][0], names[b][0]
        if la != lb:
            low, high = (a, b) if metal(la) < metal(lb) else (b, a)
            layer = f"V{metal(names[low][0])}"
            pairs[layer][(low, high)] = number
            for side, node in ((0, low), (1, high)):
                ends[layer][side][(names[node][1] // cell, names[node][2] // cell)].add(node)

    def kept(grid, layer, x, y):
        found = [n for i in (-1, 0, 1) for j in (-1, 0, 1) for n in grid.get((x // cell + i, y // cell + j), ())]
        return merge_target(found, names, indices, node_pitch[layer] // 2, x, y)

    cuts = defaultdict(int)
    stray = 0
    for name, x, y in placed_vias:
        layer, offsets, extent = vias[name]
        if layer not in pairs:
            stray += len(offsets)
            continue
        level = int(layer[1:])
        bottom, top = f"M{level}", f"M{level + 1}"
        if bottom not in node_pitch or top not in node_pitch:
            raise Fail(f"no pitch for {bottom} or {top}")
        counts = [(round(x + dx), round(y + dy), effective_cuts(classes, layer, round(width), round(height)))
                  for dx, dy, width, height in offsets]
        if max(extent) < min(node_pitch[bottom], node_pitch[top]):
            counts = [(x, y, sum(c for _, _, c in counts))]
        for cx, cy, count in counts:
            low = kept(ends[layer][0], bottom, cx, cy)
            high = kept(ends[layer][1], top, cx, cy)
            if (low, high) in pairs[layer]:
                cuts[pairs[layer][(low, high)]] += count
            else:
                stray += 1
    return cuts, stray


def shape_index(wires, macro_rects):
    indices = {layer: RectIndex(rects + macro_rects.get(layer, [])) for layer, rects in wires.items()}
    for layer, rects in macro_rects.items():
        if layer not in indices:
            indices[layer] = RectIndex(rects)
    return indices


def rebuild_resistance(names, edges, indices, placed_vias, vias, ohms, classes, node_pitch):
    cuts, stray = assign_cuts(names, edges, placed_vias, vias, classes, node_pitch, indices)
    resistance = []
    missing = defaultdict(int)
    guessed = defaultdict(int)
    for number, (a, b, _) in enumerate(edges):
        (la, xa, ya), (lb, xb, yb) = names[a], names[b]
        if la == lb:
            mx, my = (xa + xb) / 2, (ya + yb) / 2
            found = indices[la].at(mx, my) if la in indices else []
            if not found:
                missing[la] += 1
                resistance.append(None)
                continue
            if abs(xb - xa) >= abs(yb - ya):
                width = max(r[3] for r in found) - min(r[1] for r in found)
                length = abs(xb - xa)
            else:
                width = max(r[2] for r in found) - min(r[0] for r in found)
                length = abs(yb - ya)
            resistance.append(ohms[la] * length / width)
        else:
            layer = f"V{min(metal(la), metal(lb))}"
            if cuts[number] == 0:
                # a resistor that no cut was matched to keeps one cut
                guessed[layer] += 1
            resistance.append(ohms[layer] / max(1, cuts[number]))
    if missing:
        raise Fail("resistors with no shape or cut in the layout: "
                   + ", ".join(f"{k} {v}" for k, v in sorted(missing.items())))
    return resistance, stray, dict(guessed)


def shortest_drops(count, adjacency, sources):
    drop = [math.inf] * count
    heap = []
    for node in sources:
        drop[node] = 0.0
        heap.append((0.0, node))
    heapq.heapify(heap)
    while heap:
        d, node = heapq.heappop(heap)
        if d > drop[node]:
            continue
        for other, weight, _, kind in adjacency[node]:
            if kind == "term":
                continue
            nd = d + weight
            if nd < drop[other]:
                drop[other] = nd
                heapq.heappush(heap, (nd, other))
    return drop


def part_name(la, lb, kind):
    if kind == "term":
        return "terminal"
    if la != lb:
        return f"V{min(metal(la), metal(lb))}"
    return la


def walk(start, drop, adjacency, source_set, names):
    """Climb from a terminal to a feed point over resistors that carry current towards it."""
    path = []
    node = start
    seen = {node}
    while node not in source_set:
        best = None
        for other, weight, current, kind in adjacency[node]:
            if other in seen or drop[other] > drop[node] or (drop[other] == drop[node] and kind != "term"):
                continue
            step = drop[node] - drop[other]
            tight = abs(step - weight) <= 0.05 * weight + 1e-9
            if kind == "term":
                # a pin is only worth entering if current reaches it from the grid
                tight = any(drop[far] < drop[other] and abs(drop[other] - drop[far] - w) <= 0.05 * w + 1e-9
                            for far, w, _, k in adjacency[other] if k != "term")
            if not tight:
                continue
            key = (current, -drop[other])
            if best is None or key > best[0]:
                best = (key, other, weight, current, kind)
        if best is None:
            raise Fail(f"path from {names[start]} stops at {names[node]} before a feed point")
        _, other, weight, current, kind = best
        path.append((node, other, weight, current, kind))
        seen.add(other)
        node = other
    return path


# power

def lib_clock_energy(path):
    """Mean internal energy per transition of each clock pin, in joules."""
    text = open_text(path).read()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    if not cell:
        raise Fail(f"{path}: no cell")
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not cap or not volt or cap.group(2).lower() != "pf":
        raise Fail(f"{path}: expected units of 1V and pf")
    unit = float(cap.group(1)) * 1e-12
    energy = {}
    for pin, body in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
        if not re.search(r"clock\s*:\s*true", body):
            continue
        values = []
        for group in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", body):
            values.extend(float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", group))
        if not values:
            raise Fail(f"{path}: clock pin {pin} has no internal power table")
        energy[pin] = sum(values) / len(values) * unit
    if not energy:
        raise Fail(f"{path}: no clock pin")
    return cell.group(1), energy


def read_activity(path, wanted):
    found = {}
    for line in open_text(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = float(match.group(2))
    missing = wanted - set(found)
    if missing:
        raise Fail(f"{path}: no activity for {sorted(missing)[:3]}")
    return found


def cell_kind(name, cell, clock_drivers, macros):
    if cell in macros:
        return "macro"
    if name in clock_drivers:
        return "clock tree"
    base = cell.split("_ASAP7")[0]
    if re.match(r"(FILLER|DECAP|TAPCELL|TIEHI|TIELO)", base):
        return "physical and ties"
    if re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", base):
        return "sequential"
    return "combinational"


def read_power(path, clock_drivers, macros):
    need(path)
    table = []
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            raise Fail(f"{path}: columns {header}, expected {wanted}")
        for number, row in enumerate(rows, start=2):
            try:
                name, cell = row[0], row[1]
                internal, switching, leakage, total = (float(v) for v in row[2:6])
            except (ValueError, IndexError):
                raise Fail(f"{path}:{number}: unparsed line {row}")
            table.append((name, cell, internal, switching, leakage, total))
    return table


# report

def format_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default=DEFAULT_SIGNOFF, help="sign-off run folder")
    parser.add_argument("--config", default=DEFAULT_CONFIG, help="sign-off configuration")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default: the run's layout)")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--net", action="append", help="supply net (default VDD and VSS)")
    parser.add_argument("--instance", action="append", help="instance (default: worst macro and cell)")
    parser.add_argument("--idle-clock", default="u_reorder.",
                        help="prefix of macros whose clock power the estimate removes")
    args = parser.parse_args()

    run = args.signoff
    def_path = args.def_path or os.path.join(run, "layout/final.def")
    config = tomllib.load(open(need(args.config), "rb"))
    macro_mw = {}
    for extra in [config.get("include")] if config.get("include") else []:
        macro_mw.update(tomllib.load(open(need(extra), "rb")).get("power", {}).get("macro_mw", {}))
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    macro_lefs = {}
    for macro in config.get("macro", []):
        macro_lefs[macro["name"]] = os.path.expandvars(macro["lef"].replace("$FLOW_HOME", os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    if not macro_lefs or not macro_mw:
        raise Fail(f"{args.config}: no [[macro]] entries or no power.macro_mw")
    tech_vias = read_tech_vias(args.tech_lef)
    classes = read_cut_classes(args.tech_lef)
    node_pitch = read_node_pitch(args.tech_lef)

    # power by kind
    _, components, _, _, clock_drivers = read_def(def_path, (args.net or ["VDD"])[0], tech_vias)
    table = read_power(os.path.join(run, "power/instances.tsv"), clock_drivers, set(macro_lefs))
    clock_energy = {}
    for lib in sorted(f for f in os.listdir(os.path.join(run, "power")) if re.fullmatch(r"macro\d+\.lib", f)):
        cell, energy = lib_clock_energy(os.path.join(run, "power", lib))
        clock_energy[cell] = energy
    if set(clock_energy) != set(macro_lefs):
        raise Fail(f"macro views {sorted(clock_energy)} do not match the macros {sorted(macro_lefs)}")
    wanted = {f"{n}.{p}" for n, c, *_ in table if c in clock_energy for p in clock_energy[c]}
    activity = read_activity(os.path.join(run, "activity/activity.tcl"), wanted)
    groups = defaultdict(float)
    load = {}
    macro_parts = {}
    for name, cell, internal, switching, leakage, total in table:
        kind = cell_kind(name, cell, clock_drivers, set(macro_lefs))
        if kind == "macro":
            clock = sum(e * activity[f"{name}.{p}"] for p, e in clock_energy[cell].items())
            added = macro_mw[cell] * 1e-3
            groups["macro clock pins (view)"] += clock
            groups["macro data pins and leakage (view)"] += total - clock
            groups["macro added per instance"] += added
            macro_parts[name] = (clock, total - clock, added)
            load[name] = total + added
        else:
            groups[kind] += total
            load[name] = total
    grand = sum(groups.values())
    print("power by kind")
    rows = [(k, f"{v * 1e3:.2f}", f"{100 * v / grand:.1f}") for k, v in sorted(groups.items(), key=lambda i: -i[1])]
    rows.append(("total", f"{grand * 1e3:.2f}", "100.0"))
    print(format_table(("kind", "mW", "%"), rows))
    print()

    for net in args.net or ["VDD", "VSS"]:
        ohms, volts, watts, sources = read_check_script(os.path.join(run, f"ir/{net}.tcl"))
        log = open_text(os.path.join(run, f"ir/{net}.log")).read()
        total = re.search(r"Total power\s*:\s*(\S+) W", log)
        worst = re.search(r"Worstcase IR drop:\s*(\S+) V", log)
        if not total or not worst:
            raise Fail(f"{net}.log lacks the total power or the worst drop")
        if abs(float(total.group(1)) - grand) > 0.01 * grand:
            raise Fail(f"{net}: the check's total power {total.group(1)} W differs from the split {grand:.4f} W")

        vias, components, wires, placed_vias, _ = read_def(def_path, net, tech_vias)
        macro_rects = defaultdict(list)
        macro_pins = defaultdict(list)
        for name, (cell, x, y, orient) in components.items():
            if cell in macro_lefs:
                size, rects = read_macro_pins(macro_lefs[cell], cell, net)
                for layer, rect in rects:
                    placed = place_rect(rect, (x, y), orient, size)
                    macro_rects[layer].append(placed)
                    macro_pins[name].append((layer, placed))

        index, names, edges = read_network(os.path.join(run, f"ir/{net}.current.csv"))
        voltages = read_voltages(os.path.join(run, f"ir/{net}.voltage.csv"))
        indices = shape_index(wires, macro_rects)
        resistance, stray, guessed = rebuild_resistance(names, edges, indices, placed_vias, vias, ohms, classes, node_pitch)

        adjacency = [[] for _ in names]
        for (a, b, current), r in zip(edges, resistance):
            adjacency[a].append((b, current * r, current, "wire"))
            adjacency[b].append((a, current * r, current, "wire"))

        node_grid = defaultdict(lambda: defaultdict(list))
        for (layer, x, y), node in index.items():
            node_grid[layer][(x // 2000, y // 2000)].append((x, y, node))

        def kept_node(layer, x, y):
            reach = node_pitch.get(layer, 0) // 2
            span = reach // 2000 + 1
            found = [n for i in range(-span, span + 1) for j in range(-span, span + 1)
                     for _, _, n in node_grid[layer].get((x // 2000 + i, y // 2000 + j), ())]
            return merge_target(found, names, indices, reach, x, y)

        # the solver puts a node at the center of every pin shape and merges it into the grid
        pin_nodes = {}
        for name, pins in macro_pins.items():
            nodes = {kept_node(layer, round(x0 + x1) // 2, round(y0 + y1) // 2) for layer, (x0, y0, x1, y1) in pins}
            nodes.discard(None)
            if not nodes:
                raise Fail(f"{net}: no network node on the pins of {name}")
            pin_nodes[name] = nodes

        source_nodes = set()
        feed_points = []
        for layer, (x0, y0, x1, y1) in sources:
            feed_points.append(((x0 + x1) / 2, (y0 + y1) / 2))
            for i in range(x0 // 2000, x1 // 2000 + 1):
                for j in range(y0 // 2000, y1 // 2000 + 1):
                    for x, y, node in node_grid[layer].get((i, j), ()):
                        if x0 <= x <= x1 and y0 <= y <= y1:
                            source_nodes.add(node)
        if not source_nodes:
            raise Fail(f"{net}: no network node inside the feed points")
        drop = shortest_drops(len(names), adjacency, source_nodes)

        # feed current against the load
        fed = sum(c if drop[other] > drop[node] else -c
                  for node in source_nodes for other, _, c, _ in adjacency[node] if other not in source_nodes)
        drawn = watts / volts
        print(f"{net}: feed points deliver {fed * 1e3:.3f} mA, the instances draw {drawn * 1e3:.3f} mA")
        if abs(fed - drawn) > KVL_TOLERANCE * drawn:
            raise Fail(f"{net}: feed current {fed * 1e3:.3f} mA against {drawn * 1e3:.3f} mA of load")

        # pin shapes join the instance terminal over 1 mohm each
        terminal = {}
        for name, nodes in pin_nodes.items():
            hub = len(names)
            names.append(("hub", name))
            adjacency.append([])
            drop.append(math.inf)
            for node in nodes:
                current = abs(sum(c if drop[other] < drop[node] else -c
                                  for other, _, c, kind in adjacency[node] if kind == "wire"))
                adjacency[hub].append((node, current * TERM_OHMS, current, "term"))
                adjacency[node].append((hub, current * TERM_OHMS, current, "term"))
                drop[hub] = min(drop[hub], drop[node] + current * TERM_OHMS)
            terminal[name] = hub

        def reported(name):
            if name not in voltages:
                raise Fail(f"{net}: {name} is not in {net}.voltage.csv")
            v = voltages[name][3]
            return volts - v if net != "VSS" else v

        def cell_node(name):
            node = kept_node(*voltages[name][:3])
            if node is None:
                raise Fail(f"{net}: no network node near the terminal of {name}")
            return node

        # model check over every terminal
        errors = []
        for name, cell, *_ in table:
            if name not in voltages or load.get(name, 0) <= 0:
                continue
            node = terminal.get(name) or cell_node(name)
            expected = reported(name)
            if expected > 1e-3:
                errors.append((drop[node] - expected) / expected)
        errors.sort()
        loose = 0
        ratios = defaultdict(list)
        for (a, b, c), r in zip(edges, resistance):
            if c * r > 1e-6:
                ratios[part_name(names[a][0], names[b][0], "wire")].append(abs(drop[a] - drop[b]) / (c * r))
                if abs(abs(drop[a] - drop[b]) - c * r) > 0.05 * c * r:
                    loose += 1
        for part, values in sorted(ratios.items()):
            values.sort()
            print(f"{net} {part}: {len(values)} resistors above 1 uV, potential step over I*R "
                  f"median {values[len(values) // 2]:.3f}, 10th percentile {values[len(values) // 10]:.3f}")

        print(f"{net}: {len(edges)} resistors rebuilt, {stray} cuts on no resistor, "
              f"{guessed or 'no'} via resistors given one cut, "
              f"{loose} resistors off the shortest-drop potentials by more than 5%")
        print(f"{net}: terminals with a drop above 1 mV: {len(errors)}, "
              f"path sum against the check median {100 * errors[len(errors) // 2]:+.2f}%, "
              f"1st to 99th percentile {100 * errors[len(errors) // 100]:+.2f}% to {100 * errors[-len(errors) // 100]:+.2f}%")

        chosen = args.instance
        if not chosen:
            macros = [n for n in macro_pins if n in voltages]
            cells = [n for n, c, *_ in table if n in voltages and n not in macro_pins and load.get(n, 0) > 0]
            chosen = [max(macros, key=reported), max(cells, key=reported)]

        for name in chosen:
            start = terminal.get(name) if name in terminal else cell_node(name)
            path = walk(start, drop, adjacency, source_nodes, names)
            parts = defaultdict(lambda: [0.0, 0.0])
            for a, b, weight, current, kind in path:
                part = part_name(names[a][0], names[b][0], kind) if kind != "term" else "terminal"
                parts[part][0] += weight
                if kind != "term" and names[a][0] == names[b][0]:
                    parts[part][1] += abs(names[a][1] - names[b][1]) + abs(names[a][2] - names[b][2])
            total_path = sum(v[0] for v in parts.values())
            expected = reported(name)
            agreement = (total_path - expected) / expected
            x, y = voltages[name][1], voltages[name][2]
            nearest = min(math.hypot(x - fx, y - fy) for fx, fy in feed_points) / PASS_DBU
            end = names[path[-1][1]]
            print()
            print(f"{net} {name} ({components.get(name, ('?',))[0]}) at ({x / PASS_DBU:.2f}, {y / PASS_DBU:.2f}) um, "
                  f"load {load.get(name, 0) * 1e3:.3f} mW")
            print(f"nearest feed point {nearest:.1f} um away, path ends at {end[0]} ({end[1] / PASS_DBU:.3f}, {end[2] / PASS_DBU:.3f})")
            order = ["terminal", "M1", "V1", "M2", "V2", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
            rows = []
            for part in order + sorted(set(parts) - set(order)):
                if part in parts:
                    value, length = parts[part]
                    rows.append((part, f"{value * 1e3:.2f}", f"{100 * value / total_path:.1f}", f"{length / PASS_DBU:.1f}"))
            rows.append(("path sum", f"{total_path * 1e3:.2f}", "100.0", ""))
            rows.append(("check", f"{expected * 1e3:.2f}", f"{100 * agreement:+.2f}", ""))
            print(format_table(("part", "mV", "%", "um"), rows))
            if abs(total_path - expected) > KVL_TOLERANCE * expected + 2 * VOLTAGE_STEP:
                raise Fail(f"{net} {name}: path sum {total_path * 1e3:.2f} mV against {expected * 1e3:.2f} mV")

            # idle-clock estimate
            if True:
                idle = {n: macro_parts[n][0] for n in macro_parts if n.startswith(args.idle_clock)}
                if idle:
                    (fx, fy) = min(feed_points, key=lambda f: math.hypot(x - f[0], y - f[1]))
                    margin = 10800
                    box = (min(x, fx) - margin, min(y, fy) - margin, max(x, fx) + margin, max(y, fy) + margin)
                    region = region_less = 0.0
                    for other, value in load.items():
                        if other not in voltages:
                            continue
                        ox, oy = voltages[other][1], voltages[other][2]
                        if box[0] <= ox <= box[2] and box[1] <= oy <= box[3]:
                            region += value
                            region_less += value - idle.get(other, 0.0)
                    own = load.get(name, 0.0)
                    own_less = own - idle.get(name, 0.0)
                    local = sum(parts[p][0] for p in ("terminal", "M4", "V4", "M1", "V1", "M2", "V2", "V3") if p in parts)
                    shared = total_path - local
                    estimate = local * (own_less / own if own else 1) + shared * (region_less / region if region else 1)
                    print(f"idle-clock estimate: {estimate * 1e3:.2f} mV "
                          f"(local {local * 1e3:.2f} mV scaled by {own_less / own if own else 1:.3f}, "
                          f"shared {shared * 1e3:.2f} mV scaled by {region_less / region if region else 1:.3f})")
        print()
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fail as error:
        print(f"ir_split: {error}", file=sys.stderr)
        sys.exit(1)
