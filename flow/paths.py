#!/usr/bin/env python3
"""Summarize placed timing reports: WNS and TNS per mode, the 20 worst paths and the units they pass."""

import re
import sys
from collections import Counter
from pathlib import Path

WORST = 20
STEP = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(")


def unit(name):
    name = name.split("/")[0].lstrip("\\")
    return name.split(".")[0] if "." in name else None


def parse(path):
    text = path.read_text()
    wns = re.search(r"^wns max (\S+)", text, re.MULTILINE)
    tns = re.search(r"^tns max (\S+)", text, re.MULTILINE)
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.MULTILINE)
        group = re.search(r"Path Group: (\S+)", block)
        units = []
        for line in block.splitlines():
            found = STEP.match(line)
            if found:
                name = unit(found.group(1))
                if name and name not in units:
                    units.append(name)
        paths.append((float(slack.group(1)) if slack else float("inf"), start, end,
                      group.group(1) if group else "-", units))
    paths.sort(key=lambda path: path[0])
    return (wns.group(1) if wns else "?"), (tns.group(1) if tns else "?"), paths


def main():
    for name in sys.argv[1:]:
        path = Path(name)
        mode = path.stem.replace("timing_", "")
        wns, tns, paths = parse(path)
        print("%s at SS: WNS %s ps, TNS %s ps" % (mode, wns, tns))
        print("  %8s  %-10s  %-44s  %-44s  %s" % ("slack", "group", "startpoint", "endpoint", "units"))
        worst = paths[:WORST]
        for slack, start, end, group, units in worst:
            print("  %8.1f  %-10s  %-44s  %-44s  %s" % (slack, group, start, end, " ".join(units) or "(top)"))
        count = Counter(name for path in worst for name in path[4])
        print("  units on the %d worst paths: %s" % (len(worst), ", ".join(
            "%s %d" % (name, number) for name, number in count.most_common()) or "none"))
        print()


if __name__ == "__main__":
    main()
