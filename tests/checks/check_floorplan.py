#!/usr/bin/env python3
"""Hold the placed layout of lcp and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION = 52.0
SIZING_TOLERANCE = 1.0
# placement adds taps, ties and repair buffers to the cells that the outline was sized for
UTILIZATION_TOLERANCE = 4.0
EDGE_TOLERANCE = 1.0
CORNER_REACH = 10.0
# gaps up to this width between facing macro edges are channels; wider ones are placement area
CHANNEL_WIDEST = 20.0
CHAINS = 16
CHAIN_SPREAD = 0.10
ORIENTATIONS = {"N": "R0", "FN": "MY"}
TOP_LAYER = 7

RESETS = ("clk_rst_n", "core_rst_n", "cfg_rst_n")
CORNER_CLOCKS = ("clk_a", "clk_b", "scan_clk")


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    names += ["fakeregfile_64x64.lef", "fakeregfile_128x64.lef", "fakeram7_256x32.lef"]
    return [platform / name for name in names]


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.inputs = set()
        self.outputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None and not master.kind:
                master.kind = words[1]
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] in ("INPUT", "OUTPUT"):
                (master.outputs if words[1] == "OUTPUT" else master.inputs).add(pin)
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.supply_pins = set()
        self.nets = {}
        self.wire_layers = set()
        self.supply_layers = set()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                layout.die = [(x / layout.units, y / layout.units) for x, y in zip(numbers[::2], numbers[1::2])]
            elif words[0] == "ROW":
                layout.rows.append(row_box(words, layout.units))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            read_component(layout, statement)
        elif section == "PINS":
            read_pin(layout, statement)
        elif section == "NETS":
            read_net(layout, statement, layout.wire_layers)
        elif section == "SPECIALNETS":
            read_net(layout, statement, layout.supply_layers)
        statement = []
    if len(layout.die) == 2:
        (x0, y0), (x1, y1) = layout.die
        layout.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return layout


def row_box(words, units):
    x, y = float(words[3]) / units, float(words[4]) / units
    count = int(words[7])
    step = float(words[11]) / units
    return x, y, x + count * step


def read_component(layout, words):
    if words[0] != "-":
        return
    name, master = unescape(words[1]), words[2]
    place, orientation = None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = (float(words[index + 2]) / layout.units, float(words[index + 3]) / layout.units)
            orientation = words[index + 5]
    layout.components[name] = (master, place, orientation)


def read_pin(layout, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        layout.supply_pins.add(name)
        return
    place, layer = None, None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = (float(words[index + 2]) / layout.units, float(words[index + 3]) / layout.units)
    layout.pins[name] = (place, layer)


def read_net(layout, words, layers):
    if words[0] != "-":
        return
    name = unescape(words[1])
    members = []
    index = 2
    while index < len(words) and words[index] == "(":
        members.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    for place, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and place + 1 < len(words):
            layers.add(words[place + 1])
    if layers is layout.wire_layers:
        layout.nets[name] = members


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


class Outline:
    """The L: a W by H box with its north-east quarter left out."""

    def __init__(self, die):
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.x0, self.y0 = min(xs), min(ys)
        self.width = max(xs) - self.x0
        self.height = max(ys) - self.y0
        self.mid_x = self.x0 + self.width / 2
        self.mid_y = self.y0 + self.height / 2

    def expected(self, inset=0.0):
        x0, y0 = self.x0 + inset, self.y0 + inset
        x1, y1 = self.x0 + self.width - inset, self.y0 + self.height - inset
        mx, my = self.mid_x - inset, self.mid_y - inset
        return [(x0, y0), (x1, y0), (x1, my), (mx, my), (mx, y1), (x0, y1)]


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def same_polygon(found, wanted, tolerance):
    if len(found) != len(wanted):
        return False
    return all(any(math.dist(point, other) <= tolerance for other in found) for point in wanted)


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def rule(self, name, problems, summary):
        if problems:
            self.failed += 1
            shown = "; ".join(problems[:8])
            more = f" (and {len(problems) - 8} more)" if len(problems) > 8 else ""
            print(f"FAIL {name}: {shown}{more}")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def check_outline(check, layout, outline):
    problems = []
    if not same_polygon(layout.die, outline.expected(), EDGE_TOLERANCE):
        problems.append("the die is not an L with its north-east quarter notched: " +
                        " ".join("(%.2f %.2f)" % point for point in layout.die))
    ratio = outline.width / outline.height if outline.height else 0.0
    if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE:
        problems.append("W/H is %.3f, not %.1f within %.0f%%" % (ratio, ASPECT, 100 * ASPECT_TOLERANCE))
    check.rule("outline", problems, "L of W %.2f um by H %.2f um (W/H %.3f), north-east quarter notched"
               % (outline.width, outline.height, ratio))


def core_polygon(layout, outline):
    inset = min(min(x for x, _, _ in layout.rows) - outline.x0, min(y for _, y, _ in layout.rows) - outline.y0)
    return outline.expected(inset)


def check_utilization(check, layout, masters, outline):
    problems = []
    if not layout.rows:
        check.rule("utilization", ["the DEF has no rows"], "")
        return
    core = polygon_area(core_polygon(layout, outline))
    used = 0.0
    unknown = set()
    for master, _, _ in layout.components.values():
        cell = masters.get(master)
        if cell is None:
            unknown.add(master)
            continue
        if re.match(r"(FILLER|DECAP)", master):
            continue
        used += cell.width * cell.height
    if unknown:
        problems.append("no LEF for " + ", ".join(sorted(unknown)[:5]))
    percent = 100 * used / core if core else 0.0
    if abs(percent - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append("%.1f%% of the L's core (%.0f um2), not %.0f%% within %.0f points"
                        % (percent, core, UTILIZATION, UTILIZATION_TOLERANCE))
    check.rule("utilization", problems, "%.1f%% of the L's core of %.0f um2 (cells, taps and macros)" % (percent, core))


def check_sizing(check, path):
    text = Path(path).read_text()
    found = re.search(r"^utilization\s+([\d.]+)\s*%", text, re.M)
    problems = []
    if not found:
        problems.append("%s gives no utilization" % path)
        percent = 0.0
    else:
        percent = float(found.group(1))
        if abs(percent - UTILIZATION) > SIZING_TOLERANCE:
            problems.append("the outline is sized for %.1f%%, not %.0f%% within %.0f point"
                            % (percent, UTILIZATION, SIZING_TOLERANCE))
    check.rule("sizing", problems, "the outline is sized for %.1f%% with every flip-flop at its scan size" % percent)


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, place, orientation) in layout.components.items():
        cell = masters.get(master)
        if cell is None or cell.kind != "BLOCK" or place is None:
            continue
        width, height = cell.width, cell.height
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (place[0], place[1], place[0] + width, place[1] + height)
    return boxes


def channels(boxes):
    """Gaps up to CHANNEL_WIDEST between facing edges of two macros, where they overlap along the edge."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first == second:
                continue
            a, b = boxes[first], boxes[second]
            gap = b[0] - a[2]
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if 0.01 < gap <= CHANNEL_WIDEST and high - low > 0.01 and not blocked(boxes, a[2], b[0], low, high):
                found.append((first, second, (a[2], low, b[0], high)))
            gap = b[1] - a[3]
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if 0.01 < gap <= CHANNEL_WIDEST and high - low > 0.01 and not blocked(boxes, low, high, a[3], b[1]):
                found.append((first, second, (low, a[3], high, b[1])))
    return found


def blocked(boxes, x0, x1, y0, y1):
    for box in boxes.values():
        if box[0] < x1 - 0.01 and box[2] > x0 + 0.01 and box[1] < y1 - 0.01 and box[3] > y0 + 0.01:
            return True
    return False


def check_keepouts(check, layout, masters):
    boxes = macro_boxes(layout, masters)
    found = channels(boxes)
    problems = []
    inside = defaultdict(list)
    for name, (master, place, orientation) in layout.components.items():
        cell = masters.get(master)
        if cell is None or cell.kind == "BLOCK" or place is None:
            continue
        x0, y0 = place
        x1, y1 = x0 + cell.width, y0 + cell.height
        for first, second, box in found:
            if x0 < box[2] - 0.001 and x1 > box[0] + 0.001 and y0 < box[3] - 0.001 and y1 > box[1] + 0.001:
                inside[(first, second)].append(name)
    for (first, second), cells in sorted(inside.items()):
        problems.append("%d cells in the channel between %s and %s, such as %s" % (len(cells), first, second, cells[0]))
    check.rule("keepouts", problems, "%d channels between macros hold no cell" % len(found))


def check_orientation(check, layout, masters):
    problems = []
    count = 0
    for name, (master, place, orientation) in sorted(layout.components.items()):
        cell = masters.get(master)
        if cell is None or cell.kind != "BLOCK":
            continue
        count += 1
        if orientation not in ORIENTATIONS:
            problems.append("%s (%s) stands %s" % (name, master, orientation))
    if not count:
        problems.append("no macro found")
    check.rule("orientation", problems, "%d macros stand R0 or MY" % count)


class Edges:
    def __init__(self, outline):
        self.outline = outline

    def near(self, value, target):
        return abs(value - target) <= EDGE_TOLERANCE

    def side(self, place):
        o = self.outline
        x, y = place
        if self.near(y, o.y0) and x <= o.mid_x:
            return "west leg's south edge"
        if self.near(y, o.y0):
            return "south edge under the notch"
        if self.near(y, o.y0 + o.height):
            return "west leg's north edge"
        if self.near(x, o.x0):
            return "west edge"
        if self.near(x, o.x0 + o.width):
            return "east edge"
        if self.near(y, o.mid_y) and x >= o.mid_x:
            return "notch's horizontal edge"
        if self.near(x, o.mid_x) and y >= o.mid_y:
            return "notch's vertical edge"
        return "no edge"


def pin_group(name):
    base = name.split("[")[0]
    if base.startswith("dfi0_"):
        return "dfi0"
    if base.startswith("dfi1_"):
        return "dfi1"
    for prefix in ("host", "sch", "axi"):
        if base.startswith(prefix + "_"):
            return prefix
    if base in CORNER_CLOCKS:
        return "clock"
    if base in RESETS or base.startswith("scan_"):
        return "west"
    return None


WANTED_SIDE = {
    "dfi0": ("west leg's south edge",),
    "dfi1": ("south edge under the notch",),
    "host": ("west leg's north edge",),
    "sch": ("notch's horizontal edge",),
    "axi": ("notch's vertical edge",),
    "west": ("west edge",),
}


def check_pin_sides(check, layout, outline):
    edges = Edges(outline)
    corner = (outline.mid_x, outline.mid_y)
    problems = []
    for name, (place, _) in sorted(layout.pins.items()):
        group = pin_group(name)
        if place is None:
            problems.append(name + " is not placed")
            continue
        if group is None:
            problems.append(name + " belongs to no pin group")
        elif group == "clock":
            if math.dist(place, corner) > CORNER_REACH:
                problems.append("%s is %.1f um from the inner corner" % (name, math.dist(place, corner)))
        elif edges.side(place) not in WANTED_SIDE[group]:
            problems.append("%s is on the %s, not the %s" % (name, edges.side(place), WANTED_SIDE[group][0]))
    for name in CORNER_CLOCKS + RESETS:
        if name not in layout.pins:
            problems.append(name + " is missing")
    check.rule("pin_sides", problems, "%d pins on their edges, clocks within %.0f um of the inner corner"
               % (len(layout.pins), CORNER_REACH))


def dq_order(layout, channel):
    """The DQ of each data pin of the channel, west to east; and what breaks the PHY's order."""
    bits = []
    for name, (place, _) in layout.pins.items():
        found = re.fullmatch(rf"dfi{channel}_(rd|wr)data\[(\d+)\]", name)
        if found and place is not None:
            bits.append((place[0], int(found.group(2)) % 40, found.group(1), int(found.group(2)) // 40))
    bits.sort()
    problems = []
    if len(bits) != 640:
        problems.append("dfi%d has %d data pins placed, not 640" % (channel, len(bits)))
    sequence = [dq for _, dq, _, _ in bits]
    groups = []
    for dq in sequence:
        if not groups or groups[-1] != dq:
            groups.append(dq)
    split = [dq for dq in dict.fromkeys(groups) if groups.count(dq) > 1]
    if split:
        at = groups.index(split[0], groups.index(split[0]) + 1)
        problems.append("dfi%d: the bits of DQ %d are not side by side, one lies between DQ %s and %s"
                        % (channel, split[0], groups[at - 1], groups[at + 1] if at + 1 < len(groups) else "the end"))
    elif groups != sorted(groups) and groups != sorted(groups, reverse=True):
        problems.append("dfi%d: the DQs are not in order along the edge (%s...)" % (channel, groups[:12]))
    members = defaultdict(set)
    for _, dq, kind, beat in bits:
        members[dq].add((kind, beat))
    short = [dq for dq in range(40) if len(members[dq]) != 16]
    if short and len(bits) == 640:
        problems.append("dfi%d: DQ %s lack some of their read and write bits of the eight beats" % (channel, short[:5]))
    return problems


def check_pin_order(check, layout):
    problems = dq_order(layout, 0) + dq_order(layout, 1)
    check.rule("pin_order", problems, "dfi0 and dfi1 run DQ 0 to 39, each DQ with its 8 read and 8 write bits together")


def check_chains(check, layout, masters):
    pins_of = defaultdict(list)
    for net, members in layout.nets.items():
        for instance, pin in members:
            pins_of[instance].append((pin, net))
    port_net = {}
    for net, members in layout.nets.items():
        for instance, pin in members:
            if instance == "PIN":
                port_net[pin] = net
    scan_flops = {name for name, (master, _, _) in layout.components.items()
                  if master in masters and "SI" in masters[master].inputs}
    problems = []
    lengths = {}
    seen = set()
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"scan_in[{chain}] drives no net")
            continue
        length, end = trace_chain(layout, masters, pins_of, start, seen)
        lengths[chain] = length
        if end != f"scan_out[{chain}]":
            problems.append(f"the chain from scan_in[{chain}] ends at {end or 'nothing'} after {length} flip-flops")
    missed = len(scan_flops - seen)
    if missed:
        problems.append("%d scan flip-flops are on no chain, such as %s" % (missed, sorted(scan_flops - seen)[0]))
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        uneven = [chain for chain, length in lengths.items() if abs(length - mean) > CHAIN_SPREAD * mean]
        if uneven:
            problems.append("chains %s differ from the mean of %.0f by over %.0f%%" % (uneven, mean, 100 * CHAIN_SPREAD))
    spread = "%d to %d" % (min(lengths.values()), max(lengths.values())) if lengths else "none"
    check.rule("scan_chains", problems, "%d chains of %s flip-flops cover all %d scan flip-flops" % (CHAINS, spread, len(scan_flops)))


def trace_chain(layout, masters, pins_of, net, seen):
    """Flip-flops from a scan input to the port that the chain reaches, through buffers and inverters."""
    length = 0
    while net is not None:
        step = next_stage(layout, masters, pins_of, net)
        if step is None:
            return length, None
        kind, name = step
        if kind == "port":
            return length, name
        if name in seen:
            return length, "a loop back to " + name
        seen.add(name)
        length += 1
        master = masters[layout.components[name][0]]
        outputs = [other for pin, other in pins_of[name] if pin in master.outputs]
        net = outputs[0] if outputs else None
    return length, None


def next_stage(layout, masters, pins_of, start):
    """The scan input or scan output port that the net reaches first, through buffers and inverters alone."""
    level = [start]
    visited = {start}
    while level:
        following = []
        for net in level:
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return "port", pin
                    continue
                master = masters.get(layout.components.get(instance, ("",))[0])
                if master is None:
                    continue
                if pin == "SI":
                    return "flop", instance
                if len(master.inputs) == 1 and pin in master.inputs and len(master.outputs) == 1:
                    for other_pin, other in pins_of[instance]:
                        if other_pin in master.outputs and other not in visited:
                            visited.add(other)
                            following.append(other)
        level = following
    return None


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def check_layers(check, layout, settings):
    problems = []
    lowest = layer_number(settings.get("MIN_ROUTING_LAYER"))
    highest = layer_number(settings.get("MAX_ROUTING_LAYER"))
    if lowest is None or lowest < 1:
        problems.append("MIN_ROUTING_LAYER is %s, not a layer from M1" % settings.get("MIN_ROUTING_LAYER"))
    if highest != TOP_LAYER:
        problems.append("MAX_ROUTING_LAYER is %s, not M%d" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    for name, (_, layer) in sorted(layout.pins.items()):
        number = layer_number(layer)
        if number is None or not 1 <= number <= TOP_LAYER:
            problems.append("pin %s is on %s" % (name, layer))
    for kind, layers in (("signal", layout.wire_layers), ("supply", layout.supply_layers)):
        for layer in sorted(layers):
            number = layer_number(layer)
            if number is not None and number > TOP_LAYER:
                problems.append("%s wires on %s" % (kind, layer))
    check.rule("routing_layers", problems, "signals between %s and %s, pins and wires at M%d at most"
               % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/placed.def", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--sizing", default="build/flow/floorplan/floorplan.txt", help="the flow's outline sizing")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's)")
    args = parser.parse_args()

    for path in [args.def_path, args.config, args.sizing] + (args.lef or []):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} does not exist")
            print("0 passed, 1 failed")
            return 1
    masters = read_lefs(args.lef or default_lefs())
    layout = read_def(args.def_path)
    settings = read_settings(args.config)
    outline = Outline(layout.die)

    check = Check()
    check_outline(check, layout, outline)
    check_sizing(check, args.sizing)
    check_utilization(check, layout, masters, outline)
    check_keepouts(check, layout, masters)
    check_orientation(check, layout, masters)
    check_pin_sides(check, layout, outline)
    check_pin_order(check, layout)
    check_chains(check, layout, masters)
    check_layers(check, layout, settings)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
