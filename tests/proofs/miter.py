#!/usr/bin/env python3

import argparse
import json
import re
import sys

import yaml

GATE_CELL = "ICGx2_ASAP7_75t_L"
MACRO_CELLS = {"fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"}
REGISTER_CELLS = {"$dff", "$dffe"}


def fail(message):
    sys.exit("miter: " + message)


def binary(value, width=32):
    return format(value, "0%db" % width)


class Design:
    def __init__(self, path, top, name):
        data = json.load(open(path))
        if top not in data["modules"]:
            fail("%s has no module %s" % (path, top))
        self.module = data["modules"][top]
        self.name = name
        used = [b for w in self.module["netnames"].values() for b in w["bits"]]
        used += [b for c in self.module["cells"].values() for bits in c["connections"].values() for b in bits]
        used += [b for p in self.module["ports"].values() for b in p["bits"]]
        self.next_bit = max([b for b in used if isinstance(b, int)] + [1])
        self.aliases = {}
        for net, wire in self.module["netnames"].items():
            self.aliases.setdefault(tuple(wire["bits"]), []).append(net)
        self.inputs = {n: len(p["bits"]) for n, p in self.module["ports"].items()
                       if p["direction"] == "input"}
        self.outputs = {n: len(p["bits"]) for n, p in self.module["ports"].items()
                        if p["direction"] == "output"}
        self.registers = {}
        self.macro_inputs = {}
        self.macro_outputs = {}
        self.exposed = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, name, kind, width, connections, directions):
        self.module["cells"][name] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0),
                           "A_WIDTH": binary(width), "B_WIDTH": binary(width),
                           "Y_WIDTH": binary(width)},
            "port_directions": directions, "connections": connections}

    def ungate(self, test_enable_low):
        # A gated register takes the gate's clock and loads only where the gate's enable (or test
        # enable) is high. This stands for the kit's gate with its enable timing met.
        cells = self.module["cells"]
        gates = {}
        for name, cell in list(cells.items()):
            if cell["type"] != GATE_CELL:
                continue
            pins = cell["connections"]
            enable = pins["ENA"][0]
            if not test_enable_low:
                enable = self.new_bit()
                self.add_cell(name + "$enable", "$or", 1,
                              {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
                              {"A": "input", "B": "input", "Y": "output"})
            gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
            del cells[name]
        self.gates = gates

        for name, cell in list(cells.items()):
            pins = cell["connections"]
            if cell["type"] in REGISTER_CELLS:
                clock = pins["CLK"][0]
                if clock not in gates:
                    continue
                if cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
                    fail("%s: gated register on a falling edge" % name)
                root, enable = gates[clock]
                pins["CLK"] = [root]
                if cell["type"] == "$dffe":
                    joined = self.new_bit()
                    self.add_cell(name + "$gate", "$and", 1,
                                  {"A": pins["EN"], "B": [enable], "Y": [joined]},
                                  {"A": "input", "B": "input", "Y": "output"})
                    enable = joined
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = binary(1)
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [enable]
            elif cell["type"] in MACRO_CELLS:
                continue
            else:
                for pin, bits in pins.items():
                    if cell["port_directions"].get(pin) == "input" and any(b in gates for b in bits):
                        fail("%s (%s) reads a gated clock on %s" % (name, cell["type"], pin))
        for port in self.module["ports"].values():
            if port["direction"] == "output" and any(b in gates for b in port["bits"]):
                fail("a gated clock reaches an output port")

    def cut_macros(self):
        # macros are compared at their pins: inputs leave the design, read data comes in
        cells = self.module["cells"]
        for name, cell in list(cells.items()):
            if cell["type"] not in MACRO_CELLS:
                continue
            for pin, bits in cell["connections"].items():
                label = "macro__%s.%s" % (name, pin)
                if cell["port_directions"][pin] == "input":
                    # a gated clock pin is compared as its gate's enable
                    bits = [self.gates[b][1] if b in self.gates else b for b in bits]
                    self.macro_inputs[label] = bits
                else:
                    self.macro_outputs[label] = bits
            del cells[name]

    def slice_names(self, bits):
        found = []
        for net, wire in self.module["netnames"].items():
            if net.startswith("$") or bits[0] not in wire["bits"]:
                continue
            low = wire["bits"].index(bits[0])
            if len(wire["bits"]) > len(bits) and tuple(wire["bits"][low:low + len(bits)]) == bits:
                found.append("%s[%d+:%d]" % (net, low, len(bits)))
        return found

    def expose(self, extra):
        for name, cell in self.module["cells"].items():
            if cell["type"] not in REGISTER_CELLS and "dff" not in cell["type"]:
                continue
            if cell["type"] not in REGISTER_CELLS:
                fail("%s: register cell %s is not handled" % (name, cell["type"]))
            bits = tuple(cell["connections"]["Q"])
            names = [n for n in self.aliases.get(bits, []) if not n.startswith("$")]
            names = sorted(names + self.slice_names(bits), key=lambda n: (n.count("."), len(n), n))
            if not names:
                fail("%s: register %s has no named wire" % (self.name, name))
            self.registers[names[0]] = (list(bits), set(names))
        for net in extra:
            if net not in self.module["netnames"]:
                fail("%s has no wire %s" % (self.name, net))
            self.exposed[net] = self.module["netnames"][net]["bits"]

    def cut(self, names):
        # a merged register lives in the miter: its value comes in, its next value goes out
        cells = self.module["cells"]
        by_output = {tuple(c["connections"]["Q"]): n for n, c in cells.items() if c["type"] in REGISTER_CELLS}
        ports = {}
        for name in names:
            bits, _ = self.registers[name]
            cell_name = by_output[tuple(bits)]
            cell = cells.pop(cell_name)
            pins = cell["connections"]
            if pins["CLK"] != self.module["ports"][self.clock]["bits"]:
                fail("%s: register %s is not on the clock %s" % (self.name, name, self.clock))
            if cell["type"] == "$dffe":
                following = [self.new_bit() for _ in bits]
                self.module["cells"][cell_name + "$next"] = {
                    "hide_name": 1, "type": "$mux", "attributes": {},
                    "parameters": {"WIDTH": binary(len(bits))},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": bits, "B": pins["D"], "S": pins["EN"], "Y": following}}
            else:
                following = pins["D"]
            ports["cur__" + identifier(name)] = ("input", bits)
            ports["next__" + identifier(name)] = ("output", following)
        return ports

    def write(self, path, ports):
        for name, (direction, bits) in ports.items():
            if direction == "output":
                # a buffer of its own, since several ports may show the same net
                shown = [self.new_bit() for _ in bits]
                self.module["cells"]["$show$" + name] = {
                    "hide_name": 1, "type": "$pos", "attributes": {},
                    "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(bits)), "Y_WIDTH": binary(len(bits))},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": bits, "Y": shown}}
                bits = shown
            self.module["ports"][name] = {"direction": direction, "bits": bits}
        json.dump({"creator": "miter.py", "modules": {self.name: self.module}}, open(path, "w"))


class UniqueNames(dict):
    def __setitem__(self, key, value):
        if key in self:
            fail("two ports would be named %s" % key)
        super().__setitem__(key, value)

    def update(self, other):
        for key, value in other.items():
            self[key] = value


def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_")


def pair_registers(left, right, renames):
    def canonical(names):
        found = set()
        for n in names:
            for pattern, replacement in renames:
                n = re.sub(pattern, replacement, n)
            found.add(n)
        return found

    pairs = []
    used = set()
    for lname, (lbits, laliases) in sorted(left.registers.items()):
        lkeys = canonical(laliases)
        matches = [r for r, (rbits, raliases) in right.registers.items()
                   if lkeys & canonical(raliases)]
        if len(matches) > 1:
            fail("register %s pairs with several: %s" % (lname, matches))
        if matches:
            rname = matches[0]
            if len(lbits) != len(right.registers[rname][0]):
                fail("registers %s and %s differ in width" % (lname, rname))
            pairs.append((lname, rname, len(lbits)))
            used.add(rname)
    left_only = sorted(set(left.registers) - {p[0] for p in pairs})
    right_only = sorted(set(right.registers) - used)
    return pairs, left_only, right_only


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--left", required=True)
    parser.add_argument("--right", required=True)
    parser.add_argument("--out", required=True, help="folder for left.json, right.json and miter.sv")
    args = parser.parse_args()

    spec = yaml.safe_load(open(args.spec))
    top = spec["top"]
    clock = spec.get("clock", "clk")
    reset = spec.get("reset", "rst")
    constants = spec.get("constants", {})
    test_enable_low = constants.get("test_enable") == 0

    designs = []
    for path, name in ((args.left, "left"), (args.right, "right")):
        design = Design(path, top, name)
        design.clock = clock
        design.ungate(test_enable_low)
        design.cut_macros()
        design.expose(spec.get("expose", {}).get(name, []))
        designs.append(design)
    left, right = designs

    renames = [(r[0], r[1]) for r in spec.get("rename", [])]
    pairs, left_only, right_only = pair_registers(left, right, renames)
    allowed_left = set(spec.get("left_only", []))
    allowed_right = set(spec.get("right_only", []))
    if set(left_only) != allowed_left or set(right_only) != allowed_right:
        fail("unpaired registers: left %s, right %s; the spec allows left %s, right %s"
             % (left_only, right_only, sorted(allowed_left), sorted(allowed_right)))
    # held registers: paired, but equal only where the rule's condition says so
    held = {}
    for rule in spec.get("held", []):
        hits = 0
        for lname, rname, width in pairs:
            for alias in sorted(right.registers[rname][1]):
                found = re.search(rule["match"], alias)
                if found:
                    held[rname] = found.expand(rule["when"]) if rule.get("when") else None
                    hits += 1
                    break
        if not hits:
            fail("held rule %s matches no paired register" % rule["match"])
    if spec.get("outputs_only"):
        held = {p[1]: None for p in pairs}
    merged = [p for p in pairs if p[1] not in held]
    kept = [p for p in pairs if p[1] in held]

    if set(left.macro_inputs) != set(right.macro_inputs) or set(left.macro_outputs) != set(right.macro_outputs):
        fail("the designs' macros differ")

    # merged pairs share one register in the miter; the rest stay inside and are shown
    signals = {"left": {}, "right": {}}
    common = {"left": {}, "right": {}}
    for lname, rname, width in merged:
        state = "state_" + identifier(rname)
        signals["left"][lname] = (state, width)
        signals["right"][rname] = (state, width)
        common["left"]["cur__" + identifier(lname)] = state
        common["right"]["cur__" + identifier(rname)] = state
    ports = {}
    for design, index in ((left, 0), (right, 1)):
        own = UniqueNames()
        own.update(design.cut([p[index] for p in merged]))
        table = signals[design.name]
        inside = [p[index] for p in kept] + (left_only if index == 0 else right_only)
        for name in inside:
            bits = design.registers[name][0]
            own["reg__" + identifier(name)] = ("output", bits)
            table[name] = ("%s_reg__%s" % (design.name, identifier(name)), len(bits))
        for name, bits in design.exposed.items():
            own["net__" + identifier(name)] = ("output", bits)
            table[name] = ("%s_net__%s" % (design.name, identifier(name)), len(bits))
        for name, bits in design.macro_inputs.items():
            own[identifier(name)] = ("output", bits)
        for name, bits in design.macro_outputs.items():
            own[identifier(name)] = ("input", bits)
        for name, width in design.outputs.items():
            table.setdefault(name, ("%s_%s" % (design.name, name), width))
        if set(own) & set(design.module["netnames"]):
            fail("%s: port names collide with its wires: %s" % (design.name, sorted(set(own) & set(design.module["netnames"]))))
        ports[design.name] = own
        design.write("%s/%s.json" % (args.out, design.name), own)

    def reference(match):
        side = {"L": "left", "R": "right"}[match.group(1)]
        name = match.group(2).strip()
        if name not in signals[side]:
            fail("an invariant names %s, which %s does not show" % (name, side))
        return signals[side][name][0]

    def expression(text):
        return re.sub(r"\b([LR])\(([^()]+)\)", reference, text)

    inputs = dict(left.inputs)
    for name, width in right.inputs.items():
        if name in inputs and inputs[name] != width:
            fail("input %s differs in width" % name)
        inputs[name] = width

    lines = ["`default_nettype none", "module miter ("]
    declared = ["  input wire [%d:0] %s" % (w - 1, n) for n, w in sorted(inputs.items()) if n not in constants]
    declared += ["  input wire [%d:0] %s" % (len(b) - 1, identifier(n)) for n, b in sorted(left.macro_outputs.items())]
    lines.append(",\n".join(declared))
    lines.append(");")
    for name, value in sorted(constants.items()):
        lines.append("  wire [%d:0] %s = %d'd%d;" % (inputs[name] - 1, name, inputs[name], value))
    for lname, rname, width in merged:
        lines.append("  reg [%d:0] state_%s;" % (width - 1, identifier(rname)))
    for design in designs:
        connections = []
        for name in sorted(design.inputs):
            connections.append("    .%s(%s)" % (name, name))
        for name in sorted(design.outputs):
            lines.append("  wire [%d:0] %s_%s;" % (design.outputs[name] - 1, design.name, name))
            connections.append("    .%s(%s_%s)" % (name, design.name, name))
        for port, (direction, bits) in sorted(ports[design.name].items()):
            if port.startswith("cur__"):
                connections.append("    .%s(%s)" % (port, common[design.name][port]))
                continue
            if port.startswith("macro__") and direction == "input":
                connections.append("    .%s(%s)" % (port, port))
                continue
            lines.append("  wire [%d:0] %s_%s;" % (len(bits) - 1, design.name, port))
            connections.append("    .%s(%s_%s)" % (port, design.name, port))
        lines.append("  %s u_%s (\n%s\n  );" % (design.name, design.name, ",\n".join(connections)))

    lines.append("  always @(posedge %s) begin" % clock)
    for lname, rname, width in merged:
        lines.append("    state_%s <= left_next__%s;" % (identifier(rname), identifier(lname)))
    lines.append("  end")

    # reset history, for properties that hold only after a reset
    lines += [
        "  reg reset_seen = 1'b0;",
        "  reg reset_settled = 1'b0;",
        "  always @(posedge %s) begin" % clock,
        "    reset_seen <= reset_seen | %s;" % reset,
        "    reset_settled <= reset_seen;",
        "  end",
    ]
    for name, text in sorted(spec.get("assume", {}).items()):
        lines.append("  always @* begin : %s\n    assume (%s);\n  end" % (identifier("assume_" + name), expression(text)))

    lines += [
        "  reg first = 1'b1;",
        "  always @(posedge %s) first <= 1'b0;" % clock,
    ]
    start = ["%s == %s" % (signals["left"][l][0], signals["right"][r][0]) for l, r, w in kept]
    if spec.get("start_zero"):
        start = ["%s == 0" % signals[side][name][0] for side, names in (("left", left.registers), ("right", right.registers))
                 for name in names]
    if spec.get("reset_at_start"):
        start.append("%s" % reset)
    if start:
        lines += ["  always @* begin", "    if (first) begin"]
        lines += ["      assume (%s);" % condition for condition in start]
        lines += ["    end", "  end"]

    conditions = spec.get("outputs_when", {})
    checks = []
    for name in sorted(left.outputs):
        if name not in right.outputs:
            fail("output %s is missing on the right" % name)
        condition = expression(conditions.get(name, "1'b1"))
        checks.append(("out_" + identifier(name), "!(%s) || (left_%s == right_%s)" % (condition, name, name)))
    for name in sorted(left.macro_inputs):
        checks.append((identifier(name), "left_%s == right_%s" % (identifier(name), identifier(name))))
    for lname, rname, width in merged:
        checks.append(("next_" + identifier(rname), "left_next__%s == right_next__%s" % (identifier(lname), identifier(rname))))
    if spec.get("reset_at_start"):
        checks.append(("reset_at_start", "first || reset_seen"))
    for lname, rname, width in kept:
        if held[rname]:
            checks.append(("held_" + identifier(rname), "!(%s) || (%s == %s)" % (
                expression(held[rname]), signals["left"][lname][0], signals["right"][rname][0])))
    for name, text in sorted(spec.get("invariants", {}).items()):
        checks.append(("inv_" + identifier(name), expression(text)))
    for label, text in checks:
        lines.append("  always @* begin : %s\n    assert (%s);\n  end" % (label, text))
    lines.append("endmodule")
    open("%s/miter.sv" % args.out, "w").write("\n".join(lines) + "\n")

    summary = {"merged": len(merged), "held": held, "left_only": left_only, "right_only": right_only,
               "checks": len(checks), "macro_pins": len(left.macro_inputs) + len(left.macro_outputs)}
    json.dump(summary, open("%s/miter.json" % args.out, "w"), indent=1)
    print("miter: %d registers merged, %d held, %d checks, left only %s, right only %s"
          % (len(merged), len(held), len(checks), left_only, right_only))


if __name__ == "__main__":
    main()
