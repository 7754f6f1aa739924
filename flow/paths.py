#!/usr/bin/env python3
"""Summarize placed timing reports: WNS and TNS per mode, the worst paths, and the units they run through."""

import re
import sys
from collections import Counter
from pathlib import Path


def unit(pin):
    name = pin.split("/")[0].lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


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
        paths.append((float(slack.group(1)) if slack else float("nan"), start, end, group.group(1) if group else "-"))
    paths.sort()
    return (wns.group(1) if wns else "?"), (tns.group(1) if tns else "?"), paths


def main():
    for name in sys.argv[1:]:
        path = Path(name)
        mode = path.stem.replace("timing_", "")
        wns, tns, paths = parse(path)
        print("mode %s at SS: WNS %s ps, TNS %s ps, %d paths reported" % (mode, wns, tns, len(paths)))
        print("  %8s  %-10s  %-50s  %s" % ("slack", "group", "startpoint", "endpoint"))
        for slack, start, end, group in paths[:10]:
            print("  %8.1f  %-10s  %-50s  %s" % (slack, group, start, end))
        units = Counter()
        for slack, start, end, group in paths[:20]:
            units[(unit(start), unit(end))] += 1
        print("  units of the 20 worst paths (start -> end):")
        for (first, last), count in units.most_common():
            print("    %2d  %s -> %s" % (count, first, last))
        print()


if __name__ == "__main__":
    main()
