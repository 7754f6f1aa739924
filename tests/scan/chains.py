#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_out back to its scan_in.

Each chain's length and inversion are taken from the cells on it, with buffers, inverters and
scan flip-flops recognised from their Liberty functions. The chains are written as plusargs for
the shift testbench. A chain must not end on the first stage of a synchronizer (lcp_sync).
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells  # noqa: E402

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|(?:{IDENTIFIER})(?:\s*\[\d+\])?|[^()\s]*)\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+((?:{IDENTIFIER})(?:\s*\[\d+\])?)\s*=\s*((?:{IDENTIFIER})(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
CHAINS = 16


class ChainError(Exception):
    pass


def net_name(text):
    text = re.sub(r"\s+\[", "[", text.strip())
    if re.fullmatch(r"\\[A-Za-z_][\w$]*", text):
        text = text[1:]
    return text


def read_netlist(path):
    text = liberty_cells.read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return instances, aliases


class Cell:
    """What the tracer needs to know of a kit cell: pin directions and one path through it."""

    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        for arguments, pin in liberty_cells.groups(body, "pin"):
            for pin_name in arguments:
                direction = liberty_cells.attribute(pin, "direction")
                if direction == "input":
                    self.inputs.append(pin_name)
                elif direction == "output":
                    self.outputs[pin_name] = (liberty_cells.attribute(pin, "function")
                                              or liberty_cells.attribute(pin, "state_function"))
        self.scan = None
        flops = liberty_cells.groups(body, "ff")
        if flops and {"SI", "SE"} <= set(self.inputs):
            arguments, group = flops[0]
            self.scan = self.shift_inversion(arguments, group)

    def shift_inversion(self, arguments, group):
        """Inversion from SI to each output with SE high, whatever D is; None if SI does not pass."""
        state, complement = arguments
        next_state = liberty_cells.attribute(group, "next_state")
        inversion = {}
        for output, function in self.outputs.items():
            seen = set()
            for shift_in in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in self.inputs}
                    values.update(SE=1, SI=shift_in, D=data)
                    stored = liberty_cells.evaluate(next_state, values)
                    shown = liberty_cells.evaluate(function, {state: stored, complement: 1 - stored})
                    seen.add((shift_in, shown))
            if seen == {(0, 0), (1, 1)}:
                inversion[output] = 0
            elif seen == {(0, 1), (1, 0)}:
                inversion[output] = 1
        return inversion

    def path_inversion(self):
        """Inversion of a one-input, one-output cell (a buffer or an inverter), else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        function = next(iter(self.outputs.values()))
        if function is None:
            return None
        low = liberty_cells.evaluate(function, {pin: 0})
        high = liberty_cells.evaluate(function, {pin: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None


def synchronizer_paths(design):
    """Hierarchical names of every lcp_sync instance below the top, from the RTL."""
    with open(design) as handle:
        config = json.load(handle)
    root = os.path.dirname(os.path.abspath(design))
    modules = {}
    for source in config["files"]:
        text = liberty_cells.read_text(os.path.join(root, source))
        text = re.sub(r"//[^\n]*", "", text)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = body
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    children = {name: pattern.findall(body) for name, body in modules.items()}

    paths = []

    def walk(module, prefix, depth):
        if depth > 32:
            raise ChainError(f"module nesting below {prefix} does not end")
        for child, instance in children.get(module, []):
            path = prefix + instance
            if child == "lcp_sync":
                paths.append(path)
            else:
                walk(child, path + ".", depth + 1)

    walk(config["top"], "", 0)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default="build/flow/placed.v")
    parser.add_argument("--design", default="design.json", help="the design's file list, for lcp_sync")
    parser.add_argument("--plusargs", required=True, help="plusargs of the chains for the testbench")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    kit = liberty_cells.read_cells({m for m in masters if liberty_cells.THRESHOLD.search(m)})
    cells = {name: Cell(name, body) for name, body in kit.items()}
    unknown = sorted(m for m in masters if m not in cells and liberty_cells.THRESHOLD.search(m))
    if unknown:
        raise ChainError(f"no Liberty cell for {' '.join(unknown)}")

    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell.outputs and net:
                drivers[net] = (name, pin)
    scan_flops = sum(1 for master, _ in instances.values() if cells.get(master) and cells[master].scan)

    passed = failed = 0
    first_stages = []
    missing = []
    synchronizers = synchronizer_paths(arguments.design)
    for path in synchronizers:
        found = [name for name in instances
                 if name.startswith(path + ".") and "first_stage" in name[len(path) + 1:]]
        first_stages += found
        if not found:
            missing.append(path)
    if missing:
        print(f"fail no first stage in the netlist for synchronizer {' '.join(missing)}")
        failed += 1
    else:
        print(f"pass first stages of all {len(synchronizers)} synchronizers found")
        passed += 1
    print(f"info {scan_flops} scan flip-flops, {len(first_stages)} synchronizer first stages")

    plusargs = []
    stitched = 0
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        length = 0
        inversion = 0
        flops = []
        problem = None
        came_from = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                if int(port.group(1)) != chain:
                    problem = f"reaches scan_in[{port.group(1)}]"
                break
            if not net:
                problem = f"{came_from} is not connected"
                break
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            cell = cells[master]
            if cell.scan and pin in cell.scan:
                length += 1
                inversion ^= cell.scan[pin]
                flops.append(name)
                came_from = f"{name}/SI"
                net = pins.get("SI", "")
            elif cell.path_inversion() is not None:
                inversion ^= cell.path_inversion()
                came_from = f"{name}/{cell.inputs[0]}"
                net = pins.get(cell.inputs[0], "")
            else:
                problem = f"net {net} is driven by {name}/{pin} ({master})"
                break
        stitched += length
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inversion}"]
        if problem or length == 0:
            print(f"fail chain {chain}: broken after {length} flip-flops from scan_out, {problem or 'no flip-flop'}")
            failed += 1
        else:
            print(f"pass chain {chain}: {length} flip-flops, {'inverting' if inversion else 'not inverting'}, "
                  f"last {flops[0]}")
            passed += 1
        if flops and flops[0] in first_stages:
            print(f"fail chain {chain}: ends on synchronizer first stage {flops[0]}")
            failed += 1
        else:
            print(f"pass chain {chain}: does not end on a synchronizer first stage")
            passed += 1

    print(f"info {stitched} of {scan_flops} scan flip-flops traced on the chains")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, liberty_cells.LibertyError, OSError, KeyError, ValueError) as error:
        print(f"chains: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
