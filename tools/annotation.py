#!/usr/bin/env python3
"""Delay annotation and timing-check counts of one simulator run, as plain key-value lines."""
import argparse
import re
import sys

SDF_LINE = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<delays>\w+), scope (?P<scope>[^)]*)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells_total>\d+) matched "
    r"\((?P<cells_not_found>\d+) not found, (?P<cells_wrong_type>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths_total>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires_total>\d+) \((?P<wires_applied>\d+) applied, (?P<wires_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks_total>\d+) \((?P<checks_applied>\d+) applied\); "
    r".*?parse errors (?P<parse_errors>\d+)"
    r"(?:.*?macro shells: (?P<macros_matched>\d+)/(?P<macros_total>\d+) matched)?")
CHECK_LINE = re.compile(r"^\[tchk\] timing checks \([^)]*\): (?P<violations>\d+) violation\(s\) on (?P<instances>\d+) instance\(s\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the simulator's output")
    parser.add_argument("report", help="the timing-check report of the run")
    arguments = parser.parse_args()

    with open(arguments.log, errors="replace") as log:
        lines = log.read().splitlines()
    annotations = [SDF_LINE.match(line) for line in lines if line.startswith("[sdf]")]
    checks = [CHECK_LINE.match(line) for line in lines if line.startswith("[tchk]")]
    if not annotations or None in annotations:
        print("no delay annotation found in the simulator's output", file=sys.stderr)
        return 1
    if len(checks) != 1 or checks[0] is None:
        print("no timing-check summary found in the simulator's output", file=sys.stderr)
        return 1

    for match in annotations:
        for key, value in match.groupdict().items():
            print(key, 0 if value is None else value)
    print("violations", checks[0]["violations"])

    with open(arguments.report) as report:
        rows = report.read().splitlines()
    if not rows or rows[0].split("\t")[:4] != ["t", "instance", "cell", "check"]:
        print(f"{arguments.report} has no header", file=sys.stderr)
        return 1
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) < 4:
            print(f"unparsed timing-check row: {row}", file=sys.stderr)
            return 1
        print("violation", fields[1], fields[3])
    if len(rows) - 1 != int(checks[0]["violations"]):
        print("the timing-check report and the summary disagree", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
