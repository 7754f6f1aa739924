#!/usr/bin/env python3
# the ECO's reference netlist against the released synthesis, cell by cell outside the new cones

import argparse
import fnmatch
import sys

from eco_cones import CELL, SEQUENTIAL, base_name, pin_direction, read_directions, read_netlist


def released_cones(instances, ports, directions, targets):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "OUTPUT":
                drivers[net] = name
    cone = set()
    pending = [instances[name][1]["D"] for name in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        master, pins = instances[driver]
        if SEQUENTIAL.match(master) or not CELL.search(master):
            continue
        cone.add(driver)
        pending.extend(input_net for pin, input_net in pins.items()
                       if pin_direction(directions, master, pin) == "INPUT")
    return cone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="base names, * as wildcard")
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    released, released_ports = read_netlist(arguments.released)
    reference, reference_ports = read_netlist(arguments.reference)

    def changed(name):
        return any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in arguments.registers)

    targets = sorted(name for name, (master, _) in released.items() if SEQUENTIAL.match(master) and changed(name))
    if not targets:
        sys.exit("reference check: no changed register in the released netlist")
    cone = released_cones(released, released_ports, directions, targets)

    faults = []
    if released_ports != reference_ports:
        faults.append(f"ports differ: {len(released_ports ^ reference_ports)} bits")

    # every cell outside the new cones as synthesis of release 1.0 built it
    new = 0
    for name, (master, pins) in sorted(reference.items()):
        if name.startswith(arguments.prefix):
            new += 1
            continue
        if name not in released:
            faults.append(f"{name}: not in the released netlist")
            continue
        released_master, released_pins = released[name]
        if master != released_master:
            faults.append(f"{name}: {released_master} became {master}")
            continue
        for pin in sorted(set(pins) | set(released_pins)):
            net = pins.get(pin)
            if name in targets and pin == "D":
                if not (net or "").startswith(arguments.prefix):
                    faults.append(f"{name}/D: on {net}, not on a new cone")
            elif net != released_pins.get(pin):
                faults.append(f"{name}/{pin}: on {net}, released on {released_pins.get(pin)}")

    # what went must have been part of the changed registers' released cones
    removed = sorted(name for name in released if name not in reference)
    for name in removed:
        if name not in cone:
            faults.append(f"{name}: removed outside the released cones")

    print(f"reference check: {len(reference)} cells, {new} in the new cones, {len(removed)} released cells "
          f"removed, {len(cone)} in the released cones of the {len(targets)} changed registers")
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"reference check: {len(faults)} differences outside the new cones")
        sys.exit(1)
    print("reference check: no cell outside the new cones differs from the released netlist")


if __name__ == "__main__":
    main()
