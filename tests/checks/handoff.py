#!/usr/bin/env python3
"""Checks that the hand-off views of the block exist and agree with each other and with the layout."""

import argparse
import functools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_edges import off_edge  # noqa: E402

DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}


class Checks:
    def __init__(self, listed=()):
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.listed = set(listed)

    def run(self, name, function, *args, key=None):
        try:
            problems = function(*args)
        except Exception as error:
            problems = [f"could not run: {type(error).__name__}: {error}"]
        # A listed miss still runs and prints its failures. It must still fail, or the list is stale.
        if key in self.listed:
            self.listed.discard(key)
            if problems:
                self.missed += 1
                print(f"FAIL {name} (listed miss {key})")
                for problem in problems[:10]:
                    print(f"     {problem}")
                if len(problems) > 10:
                    print(f"     and {len(problems) - 10} more")
                return
            problems = [f"listed as a miss ({key}), but it passes"]
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"pass {name}")


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    return path.read_text()


def expand_bus(name, bounds):
    if bounds is None:
        return [name]
    first, last = sorted(int(value) for value in bounds)
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


# netlist

def netlist_ports(path, top):
    text = read(path)
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    body = text[start.end():]
    body = body[body.index(";") + 1:]
    ports = {}
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
        if not match:
            if re.match(r"(wire|reg|supply0|supply1)\b", line):
                continue
            break
        direction, high, low, name = match.groups()
        for bit in expand_bus(name, (high, low) if high is not None else None):
            ports[bit] = direction
    if not ports:
        raise ValueError(f"no ports found for {top} in {path}")
    return ports


# layout

@functools.lru_cache(maxsize=None)
def def_layout(path):
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"^DIEAREA\s+(.*?);", text, re.M).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            origin = (int(place.group(1)), int(place.group(2)))
            turn = DEF_ORIENTATIONS[place.group(3)]
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?:\s+\+ \w+ \d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                a = turn(x0, y0)
                b = turn(x1, y1)
                shapes.append((layer, round((origin[0] + min(a[0], b[0])) / units, 4),
                               round((origin[1] + min(a[1], b[1])) / units, 4),
                               round((origin[0] + max(a[0], b[0])) / units, 4),
                               round((origin[1] + max(a[1], b[1])) / units, 4)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return die, pins


def lef_macro(path, top):
    text = read(path)
    start = text.index(f"MACRO {top}\n")
    macro = text[start:text.index(f"\nEND {top}", start)]
    size = [float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro).groups()]
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect:
                shapes.append((layer, *(round(float(value), 4) for value in rect.groups())))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END$", macro, re.M | re.S)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        layer_match = re.match(r"\s*LAYER (\S+)", line)
        if layer_match:
            layer = layer_match.group(1)
            obstructions.setdefault(layer, [])
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if rect:
            obstructions[layer].append(tuple(float(value) for value in rect.groups()))
        elif re.match(r"\s*POLYGON", line):
            raise ValueError(f"obstruction polygon on {layer} is not read by this check")
    return size, pins, obstructions


def inside_area(rect, polygon):
    """Area of a rectangle that lies inside a rectilinear polygon, by vertical slabs."""
    x0, y0, x1, y1 = rect
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    xs = sorted({x for x, _ in polygon} | {x0, x1})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        if right <= x0 or left >= x1:
            continue
        middle = (left + right) / 2
        crossings = sorted(a[1] for a, b in edges if a[1] == b[1] and min(a[0], b[0]) < middle < max(a[0], b[0]))
        for low, high in zip(crossings[::2], crossings[1::2]):
            overlap = min(high, y1) - max(low, y0)
            if overlap > 0:
                area += overlap * (min(right, x1) - max(left, x0))
    return area


# liberty

TOKEN = re.compile(
    r"\s*(?:(?P<comment>/\*.*?\*/)"
    r"|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<end>\{|;)"
    r"|(?P<attribute>[A-Za-z_][\w.]*)\s*:\s*(?P<value>\"[^\"]*\"|[^;]*?)\s*;"
    r"|(?P<close>\}))", re.S)


def liberty(path):
    text = read(path)
    root = {"name": "", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: cannot read near offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group("comment"):
            continue
        if match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            continue
        if match.group("group"):
            group = {"name": match.group("group"), "args": match.group("args").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            if match.group("end") == "{":
                stack.append(group)
            continue
        stack[-1]["attributes"][match.group("attribute")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["name"] == "pin":
            pins[group["args"]] = group
        elif group["name"] == "bus":
            for member in group["groups"]:
                if member["name"] == "pin":
                    pins[member["args"]] = member
    return pins


def arcs(pin):
    return [(group["attributes"].get("related_pin"), group["attributes"].get("timing_type", "combinational"), group)
            for group in pin["groups"] if group["name"] == "timing"]


def first_value(arc, table):
    for group in arc["groups"]:
        if group["name"] == table:
            for values in group["groups"]:
                if values["name"] == "values":
                    return float(re.split(r"[,\s\"\\]+", values["args"].strip('"\\ '))[0])
    raise ValueError(f"no {table} table")


# reports of the flow, one Tcl list a line

def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth = 0
            for end in range(index, len(line)):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError(f"unbalanced braces in: {line[:80]}")
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[index:end])
            index = end
    return words


def report(path):
    entries = {}
    lines = []
    for line in read(path).splitlines():
        if not line.strip():
            continue
        words = tcl_words(line)
        lines.append(words)
        entries.setdefault(words[0], []).append(words[1:])
    return entries, lines


def clocks_of(lines):
    return sorted(tuple(words) for words in lines if words[0] in ("clock", "generated"))


def slack(value):
    return None if value == "none" else float(value)


# abstract geometry

def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def polygon_edges(polygon):
    return [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]


def way_out(rect, polygon):
    """Gap and corridor from a pin to the nearest edge of the outline that its extent faces."""
    x0, y0, x1, y1 = rect
    best = None
    for (ax, ay), (bx, by) in polygon_edges(polygon):
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            if ay >= y1:
                found = (ay - y1, (x0, y1, x1, ay))
            elif ay <= y0:
                found = (y0 - ay, (x0, ay, x1, y0))
            else:
                continue
        elif ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            if ax >= x1:
                found = (ax - x1, (x1, y0, ax, y1))
            elif ax <= x0:
                found = (x0 - ax, (ax, y0, x0, y1))
            else:
                continue
        else:
            continue
        if best is None or found[0] < best[0]:
            best = found
    return best


# A pin may stand this far inside the outline, with an open corridor to its edge.
MAX_GAP_UM = 1.0
# share of the L, less the pins, that the obstructions of a routing layer may leave open around them
MAX_OPEN_SHARE = 0.01


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="MODE:CORNER of each timing model")
    parser.add_argument("--estimates", nargs="*", default=[], help="corners whose models rest on typical macro views")
    parser.add_argument("--groups", nargs="+", required=True, help="port name prefixes compared with the models")
    parser.add_argument("--timed-groups", nargs="*", default=[],
                        help="groups that must have setup and hold figures from both the block and the model")
    parser.add_argument("--model-reports", type=Path, help="folder of the models' context reports, if not the views'")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--listed-misses", nargs="*", default=[], help="checks of a released view that are known to fail")
    args = parser.parse_args()
    views = args.views
    reports = views / "reports"
    model_reports = args.model_reports or reports
    work = views / "work"
    checks = Checks(args.listed_misses)
    top = args.top
    models = [tuple(model.split(":")) for model in args.models]
    layer_number = lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name) else None
    top_level = layer_number(args.top_layer)

    def exist():
        names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.spef"]
        names += [f"{top}_{mode}_{corner}.lib" for mode, corner in models]
        names += [f"{top}_{mode}.sdc" for mode in args.modes]
        names += [f"reports/read_{mode}_{corner}.txt" for mode in args.modes for corner in args.corners]
        names += [f"reports/model_{mode}_{corner}.txt" for mode, corner in models]
        return [f"{name} is missing or empty" for name in names
                if not (views / name).is_file() or (views / name).stat().st_size == 0]

    checks.run("views exist", exist)

    state = {}

    def netlist():
        state["ports"] = netlist_ports(views / f"{top}.v", top)
        print(f"     netlist: {len(state['ports'])} ports")
        return []

    checks.run("netlist ports", netlist)
    ports = state.get("ports", {})

    def spef():
        text = read(views / f"{top}.spef")
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text, re.M)
        problems = [] if design and design.group(1) == top else [f"*DESIGN is not {top}"]
        names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text[text.index("*NAME_MAP"):text.index("*PORTS")], re.M)) \
            if "*NAME_MAP" in text else {}
        section = text[text.index("*PORTS") + 6:text.index("*D_NET")]
        found = set()
        for line in section.splitlines():
            words = line.split()
            if words:
                name = words[0]
                found.add(names.get(name[1:], name) if name.startswith("*") else name)
        found = {name.replace("\\[", "[").replace("\\]", "]") for name in found}
        problems += [f"port {name} not in the parasitics" for name in sorted(set(ports) - found)]
        problems += [f"parasitics port {name} not in the netlist" for name in sorted(found - set(ports))]
        print("     note: the kit has one set of extraction rules, so this one file serves every corner")
        return problems

    checks.run("parasitics ports against the netlist", spef)

    def gds():
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(views / f"{top}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top]:
            return [f"top cells {tops}, not [{top}]"]
        box = layout.top_cell().dbbox()
        die, _ = def_layout(args.def_file)
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        expected = (min(xs), min(ys), max(xs), max(ys))
        found = (box.left, box.bottom, box.right, box.top)
        empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
        if empty:
            print(f"     note: cells without layout in {top}.gds: {' '.join(empty)}")
        if any(abs(a - b) > 1e-3 for a, b in zip(found, expected)):
            return [f"layout box {found} is not the die's {expected}"]
        return []

    checks.run("layout top cell and box", gds)

    def abstract():
        die, def_pins = def_layout(args.def_file)
        size, pins, obstructions = lef_macro(views / f"{top}.lef", top)
        problems = []
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        box = (min(xs), min(ys), max(xs), max(ys))
        width, height = box[2] - box[0], box[3] - box[1]
        area = inside_area(box, die)
        print(f"     abstract: {size[0]} x {size[1]} um, {len(pins)} pins, die outline of {len(die)} corners")
        if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
            problems.append(f"SIZE {size[0]} BY {size[1]} is not the die's {width} by {height}")

        # pins against the netlist and the layout
        signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
        problems += [f"port {name} has no pin" for name in sorted(set(ports) - set(signal))]
        problems += [f"pin {name} is no port" for name in sorted(set(signal) - set(ports))]
        problems += [f"pin {name} is {pin['direction']}, the port {ports[name]}" for name, pin in sorted(signal.items())
                     if name in ports and pin["direction"] != direction[ports[name]]]
        for name, pin in sorted(pins.items()):
            if name not in def_pins:
                problems.append(f"pin {name} is not in the layout")
            elif pin["shapes"] != def_pins[name]["shapes"]:
                problems.append(f"pin {name} has shapes {pin['shapes'][:2]}, the layout {def_pins[name]['shapes'][:2]}")
        for use in ("POWER", "GROUND"):
            supplies = [name for name, pin in pins.items() if pin["use"] == use]
            if not supplies:
                problems.append(f"no {use.lower()} pin")
            for name in supplies:
                layers = {shape[0] for shape in pins[name]["shapes"]}
                if layers != {args.top_layer}:
                    problems.append(f"supply pin {name} on {sorted(layers)}, not {args.top_layer} alone")

        # every signal pin reached from outside the L on its own layer
        blocked = []
        standing_off = []
        for name, pin in sorted(signal.items()):
            for layer, *rect in pin["shapes"]:
                found = way_out(rect, die)
                if found is None or found[0] > MAX_GAP_UM:
                    blocked.append(f"pin {name} on {layer} at {rect} is not at an edge of the L")
                    continue
                gap, lane = found
                if gap > 1e-6:
                    standing_off.append(gap)
                rects = obstructions.get(layer, [])
                if any(overlap(rect, other) > 1e-9 for other in rects):
                    blocked.append(f"pin {name} on {layer} at {rect} lies under an obstruction")
                elif gap > 1e-6 and any(overlap(lane, other) > 1e-9 for other in rects):
                    blocked.append(f"pin {name} on {layer} at {rect} is cut off from the edge, {gap:.3f} um away")
        if standing_off:
            print(f"     note: {len(standing_off)} pin shapes stand up to {max(standing_off):.3f} um inside the L's edge "
                  f"and are reached through an open corridor")
        if blocked:
            problems.append(f"{len(blocked)} pin shapes cannot be reached from outside the L, such as")
            problems += blocked[:3]
        # the L by its overlap shapes, and obstructions over the L alone
        overlap_rects = obstructions.get("OVERLAP", [])
        covered = sum(inside_area(rect, die) for rect in overlap_rects)
        spilled = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in overlap_rects) - covered
        if not overlap_rects or abs(covered - area) > 1e-3 or spilled > 1e-3:
            problems.append(f"the OVERLAP shapes cover {covered:.3f} um2 of the L's {area:.3f} and {spilled:.3f} outside it")
        for layer, rects in obstructions.items():
            outside = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) - inside_area(rect, die) for rect in rects)
            if outside > 1e-6:
                problems.append(f"{layer} is obstructed over {outside:.3f} um2 outside the L, in the notch or beyond")
            number = layer_number(layer)
            if (number is not None and number > top_level) or layer == "Pad":
                if rects:
                    problems.append(f"{layer}, above the top layer, is obstructed")
        for level in range(1, top_level + 1):
            layer = f"M{level}"
            rects = obstructions.get(layer, [])
            covered = sum(inside_area(rect, die) for rect in rects)
            pinned = sum(inside_area(shape[1:], die) for pin in pins.values() for shape in pin["shapes"]
                         if shape[0] == layer)
            if covered + pinned < (1 - MAX_OPEN_SHARE) * area:
                problems.append(f"{layer} obstructions cover {covered:.1f} um2 and its pins {pinned:.1f} um2 "
                                f"of the L's {area:.1f} um2")

        return problems

    checks.run("abstract against the layout and the netlist", abstract)

    def edges():
        die, _ = def_layout(args.def_file)
        _, pins, _ = lef_macro(views / f"{top}.lef", top)
        return off_edge(pins, die)

    checks.run("every signal pin on the edge that the pin table gives it", edges, key="pin_edges")

    exceptions = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
                  "set_disable_timing", "set_clock_groups", "create_generated_clock", "set_timing_derate")
    for mode in args.modes:
        def constraints(mode=mode):
            text = read(views / f"{top}_{mode}.sdc")
            problems = []
            paragraph_commented = False
            previous_blank = True
            for number, line in enumerate(text.splitlines(), 1):
                code = line.split("#", 1)[0]
                if re.search(r"(^|\[)\s*(source|read_sdc|open|exec|proc)\s", code) or "set_driving_cell" in code:
                    problems.append(f"line {number} reads a file, makes a procedure or sets a driver: {line.strip()}")
                stripped = line.strip()
                if not stripped:
                    previous_blank = True
                    paragraph_commented = False
                    continue
                if previous_blank:
                    paragraph_commented = stripped.startswith("#")
                previous_blank = False
                command = stripped.split()[0]
                if command in exceptions and not paragraph_commented:
                    problems.append(f"line {number} has no reason above it: {stripped[:90]}")
            committed = clocks_of(report(work / f"record_{mode}_{args.corners[0]}.txt")[1])
            generated = [f"{words[1]} on {words[3]}" for words in committed if words[0] == "generated"]
            if not generated:
                problems.append("no generated clock in the mode's committed constraints")
            for corner in args.corners:
                entries, lines = report(reports / f"read_{mode}_{corner}.txt")
                if entries.get("read_error", [[""]])[0] != [""] and entries["read_error"][0][0]:
                    problems.append(f"{corner}: read fails: {entries['read_error'][0][0]}")
                for key in ("unmatched", "unconstrained", "one_side_bounded"):
                    if key not in entries:
                        raise ValueError(f"read_{mode}_{corner}.txt has no line {key}")
                unmatched = entries["unmatched"][0]
                if int(unmatched[0]):
                    problems.append(f"{corner}: {unmatched[0]} patterns match nothing: {' '.join(unmatched[1:6])}")
                unconstrained = entries["unconstrained"][0]
                if int(unconstrained[0]):
                    problems.append(f"{corner}: {unconstrained[0]} unconstrained endpoints: {' '.join(unconstrained[1:6])}")
                bounded = entries["one_side_bounded"][0]
                if int(bounded[0]) and corner == args.corners[0]:
                    print(f"     {mode}: {bounded[0]} endpoints timed on one side only, by a bound: {' '.join(bounded[1:])}")
                written = clocks_of(lines)
                if written != committed:
                    problems.append(f"{corner}: clocks {sorted(set(written) ^ set(committed))} differ from the "
                                    f"committed constraints")
                figures = {key: entries[key][0][0] for key in ("setup_worst_slack_ps", "hold_worst_slack_ps")
                           if key in entries}
                if len(figures) != 2:
                    raise ValueError(f"read_{mode}_{corner}.txt has no slack figures")
                print(f"     {mode} {corner}: setup {figures['setup_worst_slack_ps']} ps, "
                      f"hold {figures['hold_worst_slack_ps']} ps")
            print(f"     {mode}: generated {'; '.join(generated)}")
            return problems

        checks.run(f"constraints of {mode}", constraints)

    clock_ports = sorted({source for words in clocks_of(report(work / f"record_{args.modes[0]}_{args.corners[0]}.txt")[1])
                          if words[0] == "clock" for source in tcl_words(words[3])})
    insertion = {}
    for mode, corner in models:
        def model(mode=mode, corner=corner):
            name = f"{top}_{mode}_{corner}"
            path = views / f"{name}.lib"
            library = liberty(path)
            problems = []
            if library["args"] != name:
                problems.append(f"library is {library['args']}, not {name}")
            opening = read(path)[:2000]
            marked = "Estimate" in opening.split("library", 1)[0]
            if (corner in args.estimates) != marked:
                problems.append(f"the header {'marks' if marked else 'does not mark'} the model as an estimate")
            if marked:
                print(f"     note: {name}.lib is an estimate, since it takes the typical view of the SRAM macros")
            cells = [group for group in library["groups"] if group["name"] == "cell"]
            if [cell["args"] for cell in cells] != [top]:
                return problems + [f"cells {[cell['args'] for cell in cells]}, not [{top}]"]
            pins = liberty_pins(cells[0])
            problems += [f"port {port} has no pin" for port in sorted(set(ports) - set(pins))]
            problems += [f"pin {pin} is no port" for pin in sorted(set(pins) - set(ports))]
            problems += [f"pin {pin} is {group['attributes'].get('direction')}, the port {ports[pin]}"
                         for pin, group in sorted(pins.items())
                         if pin in ports and group["attributes"].get("direction") != ports[pin]]
            if not clock_ports:
                problems.append("no clock port is known from the constraints")
            for port in clock_ports:
                if pins.get(port, {}).get("attributes", {}).get("clock") != "true":
                    problems.append(f"clock port {port} is no clock pin")
                tree = [arc for _, kind, arc in arcs(pins.get(port, {"groups": []})) if kind == "max_clock_tree_path"]
                if tree:
                    insertion.setdefault(mode, {}).setdefault(port, {})[corner] = first_value(tree[0], "cell_rise")

            block_entries, block_lines = report(reports / f"read_{mode}_{corner}.txt")
            timed_entries, timed_lines = report(model_reports / f"model_{mode}_{corner}.txt")
            block = {words[0]: words[1:] for words in block_entries.get("group", [])}
            timed = {words[0]: words[1:] for words in timed_entries.get("group", [])}

            # clocks that the context made beyond the pins file's, against the block's own
            if "chip_clocks" not in timed_entries:
                raise ValueError(f"model_{mode}_{corner}.txt has no line chip_clocks")
            source, *made = timed_entries["chip_clocks"][0]
            own_clocks = {words[1]: words for words in clocks_of(block_lines)}
            context_clocks = {words[1]: words for words in clocks_of(timed_lines)}
            for name in made:
                if name not in context_clocks or name not in own_clocks:
                    problems.append(f"{name} is not a clock of the {'context' if name in own_clocks else 'block'}")
                    continue
                _, _, period, sources = context_clocks[name]
                own_period = own_clocks[name][2]
                print(f"     {name} of {period} ps on {sources}, from the {source}, the block's {own_period} ps")
                if float(period) != float(own_period):
                    problems.append(f"{name} has a period of {period} ps in the context and {own_period} ps in the block")

            for group in args.groups:
                if group not in block or group not in timed:
                    problems.append(f"{group}: no figures from the {'block' if group not in block else 'model'}")
                    continue
                if len(block[group]) != 2 or len(timed[group]) != 2:
                    problems.append(f"{group}: {block[group]} from the block and {timed[group]} from the model, "
                                    f"not a setup and a hold figure each")
                    continue
                line = []
                for side, own, seen in zip(("setup", "hold"), block[group], timed[group]):
                    own, seen = slack(own), slack(seen)
                    if own is None and seen is None:
                        if group in args.timed_groups:
                            problems.append(f"{group} {side}: neither the block nor the model times it")
                        line.append(f"{side} none")
                        continue
                    if own is None or seen is None:
                        problems.append(f"{group} {side}: the block has {own} ps, the model {seen} ps")
                        continue
                    line.append(f"{side} {own:.1f}/{seen:.1f}")
                    if abs(own - seen) > args.tolerance_ps:
                        problems.append(f"{group} {side}: the model gives {seen:.1f} ps against the block's "
                                        f"{own:.1f} ps, {abs(own - seen):.1f} ps apart")
                print(f"     {group:6} {', '.join(line)} ps (block/model)")
            return problems

        checks.run(f"timing model of {mode} at {corner}, within {args.tolerance_ps:g} ps of the block", model)

    def order():
        problems = []
        for mode, by_port in sorted(insertion.items()):
            for port, values in sorted(by_port.items()):
                ordered = [values[corner] for corner in args.corners if corner in values]
                if len(ordered) < 2:
                    continue
                if any(earlier <= later for earlier, later in zip(ordered, ordered[1:])):
                    problems.append(f"{mode}: insertion delays of {port} {ordered} do not fall from slow to fast")
                else:
                    print(f"     {mode}: {port} insertion {' > '.join(f'{value:.1f}' for value in ordered)} ps")
        if not insertion:
            problems.append("no insertion delays were read from the models")
        return problems

    checks.run(f"models ordered from {args.corners[0]} to {args.corners[-1]}", order)

    for key in sorted(checks.listed):
        checks.failed += 1
        print(f"FAIL listed miss {key} names no check")
    missed = f", {checks.missed} listed misses" if checks.missed else ""
    print(f"{checks.passed} passed, {checks.failed} failed{missed}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
