#!/usr/bin/env python3
# fan-in cones of the changed registers, as Tcl lists for flow/eco_functional.tcl

import argparse
import fnmatch
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX.sub("", name)


def read_directions(lefs):
    directions = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def pin_direction(directions, master, pin):
    return directions.get((master, pin), directions.get((master, pin.split("[")[0])))


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);",
                         re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0].lstrip("\\").strip()
            else:
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - position}]"] = bit.lstrip("\\").strip()
        instances[name] = (master, pins)
    ports = set()
    for direction, declaration in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        words = declaration.split()
        names = words[-1]
        if words[0].startswith("["):
            high, low = map(int, words[0][1:-1].split(":"))
            ports.update(f"{names}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(names)
    return instances, ports


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="base names, * as wildcard")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    instances, ports = read_netlist(arguments.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = pin_direction(directions, master, pin)
            if direction is None:
                sys.exit(f"eco_cones: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    targets = sorted(name for name, (master, _) in instances.items()
                     if SEQUENTIAL.match(master)
                     and any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in arguments.registers))
    unmatched = [pattern for pattern in arguments.registers
                 if not any(fnmatch.fnmatchcase(base_name(name), pattern) for name in targets)]
    if unmatched:
        sys.exit(f"eco_cones: no register matches {' '.join(unmatched)}")

    # walk back from each D pin to registers, macros and ports
    cone = set()
    boundary = {}
    pending = [instances[name][1]["D"] for name in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if net not in ports:
                sys.exit(f"eco_cones: net {net} has no driver")
            boundary[net] = f"port {net}"
            continue
        driver, pin = drivers[net]
        master, pins = instances[driver]
        if SEQUENTIAL.match(master):
            boundary[net] = f"register {base_name(driver)} {pin}"
            continue
        if not CELL.search(master):
            boundary[net] = f"macro {driver} {pin}"
            continue
        cone.add(driver)
        for input_pin, input_net in pins.items():
            if pin_direction(directions, master, input_pin) == "INPUT":
                pending.append(input_net)

    internal = sorted(net for net in seen if net not in boundary)
    with open(arguments.out, "w") as out:
        out.write(f"# written by flow/eco_cones.py from {arguments.netlist}\n")
        out.write("set eco_prefix " + arguments.prefix + "\n")
        out.write("set eco_cells " + tcl_list(f"{name} {instances[name][0]}" for name in sorted(cone)) + "\n")
        out.write("set eco_nets " + tcl_list(internal) + "\n")
        out.write("set eco_boundary " + tcl_list(f"{net} {reference}" for net, reference in sorted(boundary.items()))
                  + "\n")
        connections = []
        for name in sorted(cone):
            for pin, net in sorted(instances[name][1].items()):
                connections.append(f"{name} {pin} {net}")
        out.write("set eco_pins " + tcl_list(connections) + "\n")
        out.write("set eco_registers " + tcl_list(f"{base_name(name)} {instances[name][1]['D']}"
                                                  for name in targets) + "\n")
    print(f"eco_cones: {len(targets)} registers, {len(cone)} cells, {len(internal)} nets, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
