#!/usr/bin/env python3
"""Holds the shortest core_clk phase at every clock pin to 450 ps plus the allowance that the
integration notes give the chip for each mode."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PS = 450.0


def allowances(notes):
    """Rows of the notes' table of phase allowances: mode, period, shortest phase, allowance."""
    text = Path(notes).read_text()
    found = {}
    for match in re.finditer(
        r"^\s+\* - ``(ddr\d+)``\n\s+- ([\d.]+) ps\n\s+- ([\d.]+) ps\n\s+- ([\d.]+) ps\n\s+- ([\d.]+) ps\n",
        text,
        re.MULTILINE,
    ):
        mode, period, slow, fast, allowance = match.groups()
        found[mode] = float(allowance)
    return found


def figures(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] in ("period_ps", "pins", "pins_without_arrival"):
            values[fields[0]] = float(fields[1])
        if len(fields) >= 3 and fields[0] in ("shortest_high_ps", "shortest_low_ps"):
            values[fields[0]] = float(fields[1])
            values[fields[0] + "_pin"] = fields[2]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--raise", dest="extra", type=float, default=0.0,
                        help="ps added to every allowance of the notes, for the negative check")
    args = parser.parse_args()

    given = {mode: value + args.extra for mode, value in allowances(args.notes).items()}
    passed = 0
    failed = 0
    for mode in args.modes:
        if mode not in given:
            print(f"FAIL {mode}: the integration notes give no phase allowance")
            failed += 1
            continue
        floor = LIMIT_PS + given[mode]
        for corner in args.corners:
            path = Path(args.dir) / f"phase_{mode}_{corner}.txt"
            if not path.is_file():
                print(f"FAIL {mode} {corner}: no report {path}")
                failed += 1
                continue
            values = figures(path)
            missing = [key for key in ("period_ps", "pins", "pins_without_arrival", "shortest_high_ps",
                                       "shortest_low_ps") if key not in values]
            if missing:
                print(f"FAIL {mode} {corner}: the report lacks {' '.join(missing)}")
                failed += 1
                continue
            if values["pins"] < 1 or values["pins_without_arrival"] > 0:
                print(f"FAIL {mode} {corner}: {values['pins']:.0f} pins timed, "
                      f"{values['pins_without_arrival']:.0f} without an arrival")
                failed += 1
                continue
            for phase in ("high", "low"):
                value = values[f"shortest_{phase}_ps"]
                pin = values[f"shortest_{phase}_ps_pin"]
                verdict = "pass" if value >= floor else "FAIL"
                print(f"{verdict} {mode} {corner} {phase} {value:.1f} ps at {pin}, "
                      f"against {floor:.1f} ps (450 ps and {given[mode]:.1f} ps for the chip)")
                if value >= floor:
                    passed += 1
                else:
                    failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
