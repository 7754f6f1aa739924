#!/usr/bin/env python3
"""Checks that the hand-off views of the block exist and agree with each other and with the layout."""

import argparse
import functools
import re
import sys
from pathlib import Path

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
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, function, *args):
        try:
            problems = function(*args)
        except Exception as error:
            problems = [f"could not run: {type(error).__name__}: {error}"]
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


# constraints

def mode_comments(folder, mode):
    comments = []

    def follow(path):
        for line in read(path).splitlines():
            source = re.match(r"\s*source\s+\$constraints/(\S+)\s*$", line)
            if source:
                follow(folder / source.group(1))
            elif line.strip().startswith("#"):
                comments.append(line.strip())

    follow(folder / f"{mode}.sdc")
    return comments


def matches(name, pattern):
    """SDC-style pattern: only * and ? are wildcards, so bus brackets stand for themselves."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def clock_lines(path):
    lines = [line.split() for line in read(path).splitlines() if line.split()[:1] in (["clock"], ["generated"])]
    return {(words[0], words[1], words[3], tuple(words[5:])) for words in lines}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--main-clock", required=True, help="clock port that times the main mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--untimed", default="", help="port patterns that may have no arc in the models")
    args = parser.parse_args()
    views = args.views
    checks = Checks()
    top = args.top
    layer_number = lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name) else None
    top_level = layer_number(args.top_layer)

    def exist():
        names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.spef"]
        names += [f"{top}_{corner}.lib" for corner in args.corners]
        names += [f"{top}_{mode}.sdc" for mode in args.modes]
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
        state["lef_pins"] = pins
        problems = []
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        print(f"     abstract: {size[0]} x {size[1]} um, {len(pins)} pins, die outline of {len(die)} corners")
        if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
            problems.append(f"SIZE {size[0]} BY {size[1]} is not the die's {width} by {height}")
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
        box = (min(xs), min(ys), max(xs), max(ys))
        facing = []
        for name, pin in signal.items():
            for _, x0, y0, x1, y1 in pin["shapes"]:
                grown = (max(x0 - 1, box[0]), max(y0 - 1, box[1]), min(x1 + 1, box[2]), min(y1 + 1, box[3]))
                outside = (grown[2] - grown[0]) * (grown[3] - grown[1]) - inside_area(grown, die)
                if outside > 1e-6:
                    facing.append(name)
                    break
        if facing:
            print(f"     note: {len(facing)} pins face the part of the bounding box outside the die, "
                  f"which the outline obstructs on every layer")
        for level in range(1, top_level + 1):
            rects = obstructions.get(f"M{level}", [])
            if not any(all(abs(a - b) < 1e-3 for a, b in zip(rect, box)) for rect in rects):
                problems.append(f"M{level} is not obstructed over the whole block")
        for layer, rects in obstructions.items():
            number = layer_number(layer)
            if (number is not None and number > top_level) or layer == "Pad":
                for rect in rects:
                    if inside_area(rect, die) > 1e-6:
                        problems.append(f"{layer} is obstructed inside the die at {rect}")
        return problems

    checks.run("abstract against the layout and the netlist", abstract)

    untimed = args.untimed.split()
    clocks = set()

    def read_report(mode, corner):
        path = views / "reports" / f"sdc_{mode}_{corner}.txt"
        text = read(path)
        figures = dict(re.findall(r"^(\w+_worst_slack_ps)\s+(\S+)$", text, re.M))
        if set(figures) != {"setup_worst_slack_ps", "hold_worst_slack_ps"}:
            raise ValueError(f"{path} has no slack figures")
        return clock_lines(path), figures

    for mode in args.modes:
        def constraints(mode=mode):
            text = read(views / f"{top}_{mode}.sdc")
            problems = []
            for number, line in enumerate(text.splitlines(), 1):
                code = line.split("#", 1)[0]
                if re.search(r"(^|\[)\s*(source|read_sdc|open|exec)\s", code) or "set_driving_cell" in code:
                    problems.append(f"line {number} reads a file or sets a driver: {line.strip()}")
            kept = [line.strip() for line in text.splitlines() if line.strip().startswith("#")]
            position = 0
            for comment in mode_comments(args.constraints, mode):
                try:
                    position = kept.index(comment, position) + 1
                except ValueError:
                    problems.append(f"comment left out or out of order: {comment}")
            own = clock_lines(views / "reports" / f"clocks_{mode}.txt")
            generated = sorted(f"{name} on {' '.join(sources)}" for kind, name, _, sources in own if kind == "generated")
            if not generated:
                problems.append("no generated clock in the mode's own constraints")
            for corner in args.corners:
                written, figures = read_report(mode, corner)
                if written != own:
                    problems.append(f"{corner}: clocks {sorted(written ^ own)} differ from the mode's own constraints")
                print(f"     {mode} {corner}: setup {figures['setup_worst_slack_ps']} ps, "
                      f"hold {figures['hold_worst_slack_ps']} ps")
            print(f"     {mode}: generated {'; '.join(generated)}")
            for kind, name, _, sources in own:
                if kind == "clock":
                    clocks.update(source for source in sources if source in ports)
            return problems

        checks.run(f"constraints of {mode}", constraints)

    delays = {}
    for corner in args.corners:
        def model(corner=corner):
            library = liberty(views / f"{top}_{corner}.lib")
            problems = []
            if library["args"] != f"{top}_{corner}":
                problems.append(f"library is {library['args']}, not {top}_{corner}")
            cells = [group for group in library["groups"] if group["name"] == "cell"]
            if [cell["args"] for cell in cells] != [top]:
                return problems + [f"cells {[cell['args'] for cell in cells]}, not [{top}]"]
            pins = liberty_pins(cells[0])
            problems += [f"port {name} has no pin" for name in sorted(set(ports) - set(pins))]
            problems += [f"pin {name} is no port" for name in sorted(set(pins) - set(ports))]
            problems += [f"pin {name} is {pin['attributes'].get('direction')}, the port {ports[name]}"
                         for name, pin in sorted(pins.items())
                         if name in ports and pin["attributes"].get("direction") != ports[name]]
            if not clocks:
                problems.append("no clock port is known from the constraints")
            for name in sorted(clocks):
                if pins.get(name, {}).get("attributes", {}).get("clock") != "true":
                    problems.append(f"clock port {name} is no clock pin")
            timed = {name for name, pin in pins.items() if arcs(pin)}
            timed |= {related for pin in pins.values() for related, _, _ in arcs(pin)}
            for name in sorted(set(ports) - timed):
                if not any(matches(name, pattern) for pattern in untimed):
                    problems.append(f"port {name} has no arc")
            for clock in [args.main_clock]:
                kinds = {kind for pin in pins.values() for related, kind, _ in arcs(pin) if related == clock}
                kinds |= {kind for _, kind, _ in arcs(pins.get(clock, {"groups": []}))}
                for needed in ("setup_rising", "hold_rising", "rising_edge", "max_clock_tree_path"):
                    if needed not in kinds:
                        problems.append(f"no {needed} arc of {clock}")
                tree = [arc for related, kind, arc in arcs(pins.get(clock, {"groups": []})) if kind == "max_clock_tree_path"]
                outputs = [(name, arc) for name, pin in sorted(pins.items())
                           for related, kind, arc in arcs(pin) if related == clock and kind == "rising_edge"]
                if tree and outputs:
                    name, arc = outputs[0]
                    delays[corner] = (first_value(tree[0], "cell_rise"), name, first_value(arc, "cell_rise"))
                    print(f"     {corner}: {clock} insertion {delays[corner][0]} ps, clock to {name} "
                          f"{delays[corner][2]} ps (least slew and load), "
                          f"{library['attributes'].get('nom_voltage')} V {library['attributes'].get('nom_temperature')} C")
            return problems

        checks.run(f"timing model at {corner}", model)

    def order():
        if len(args.corners) < 2 or any(corner not in delays for corner in args.corners):
            return ["the corners' arcs are not all known"]
        problems = []
        for index in (0, 2):
            values = [delays[corner][index] for corner in args.corners]
            if any(earlier <= later for earlier, later in zip(values, values[1:])):
                problems.append(f"delays {values} do not fall from {args.corners[0]} to {args.corners[-1]}")
        return problems

    checks.run(f"models ordered from {args.corners[0]} to {args.corners[-1]}", order)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
