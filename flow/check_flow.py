#!/usr/bin/env python3
"""Check the placed flow's own reports and logs for faults of constraints, macros, pins and supplies."""

import argparse
import re
import sys
from pathlib import Path

MACROS = 19
UNMATCHED = re.compile(r"\[WARNING STA-0(363|366|367|368|473)\].*")


def read(path):
    if not path.is_file():
        raise FileNotFoundError(path)
    return path.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    args = parser.parse_args()
    faults = []

    # constraints
    setup = read(args.reports / "check_setup.txt")
    for line in setup.splitlines():
        if re.search(r"no clock|not clocked|loop|generated clock", line, re.IGNORECASE):
            faults.append("constraints: " + line.strip())
    for line in read(args.reports / "unconstrained.txt").splitlines():
        if line.startswith("unconstrained "):
            faults.append("constraints: unconstrained endpoint " + line.split(None, 1)[1])
    logs = sorted(args.logs.glob("*.log"))
    if not logs:
        faults.append("constraints: no flow logs in %s" % args.logs)
    for log in logs:
        for line in read(log).splitlines():
            found = UNMATCHED.search(line)
            if found:
                faults.append("constraints: %s: %s" % (log.name, found.group(0)))

    # macros
    macros = read(args.reports / "macros.txt").splitlines()
    count = int(macros[0].split()[1]) if macros and macros[0].startswith("macros ") else -1
    if count != MACROS:
        faults.append("macros: %d placed, %d expected" % (count, MACROS))
    faults += ["macros: " + line[len("fault "):] for line in macros if line.startswith("fault ")]
    placement = args.reports / "check_placement.txt"
    if placement.is_file() and placement.read_text().strip():
        faults.append("placement: check_placement reports faults, see %s" % placement)

    # pins
    pins = read(args.reports / "pins.txt").splitlines()
    found = re.match(r"pins outside the die (\d+)", pins[0]) if pins else None
    if not found:
        faults.append("pins: no count of pins outside the die")
    elif int(found.group(1)):
        faults.append("pins: %s pins reach outside the die, such as %s" % (
            found.group(1), ", ".join(line.split()[1] for line in pins[1:4])))

    # supplies
    supplies = read(args.reports / "supplies.txt").splitlines()
    found = re.match(r"unconnected supply pins (\d+)", supplies[0]) if supplies else None
    if not found:
        faults.append("supplies: no count of unconnected supply pins")
    elif int(found.group(1)):
        faults.append("supplies: %s unconnected supply pins" % found.group(1))
    grids = [line for line in supplies if line.startswith("grid ")]
    if len(grids) != 2:
        faults.append("supplies: %d of 2 grids checked" % len(grids))
    faults += ["supplies: " + line for line in grids if "fault" in line]

    for fault in faults:
        print(fault)
    print("%d faults in the placed flow" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FileNotFoundError, ValueError, IndexError) as error:
        print("check cannot run: %s" % error)
        sys.exit(2)
