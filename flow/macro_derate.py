#!/usr/bin/env python3
# Macro derates from the kit register's clock-to-output delay at each corner against typical.
# Usage: flow/macro_derate.py --lib-dir $FLOW_HOME/platforms/asap7/lib/NLDM
import argparse
import gzip
import re
from pathlib import Path

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
CELL = "DFFHQNx1_ASAP7_75t_"
ARCS = ("cell_rise", "cell_fall")
VARIATION = 0.05
# sign-off's least derate of a typical-only view, each way
VIEW_LATE = 1.10
VIEW_EARLY = 0.90


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_to_output(text, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        raise SystemExit(f"no cell {cell}")
    body = text[start.end():]
    following = re.search(r"\n\s*cell\s*\(", body)
    body = body[:following.start()] if following else body

    tables = {}
    for group in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
        if not re.search(r"related_pin\s*:\s*\"?CLK\"?", group) or not re.search(r"timing_type\s*:\s*\"?rising_edge", group):
            continue
        for arc in ARCS:
            table = re.search(arc + r"\s*\(\s*\w+\s*\)\s*\{.*?index_1\s*\(\s*\"([^\"]*)\"\s*\).*?values\s*\((.*?)\)\s*;",
                              group, re.S)
            if table:
                rows = re.findall(r"\"([^\"]*)\"", table.group(2))
                tables[arc] = ([float(x) for x in table.group(1).split(",")],
                               [[float(x) for x in row.split(",")] for row in rows])
    if set(tables) != set(ARCS):
        raise SystemExit(f"{cell}: clock-to-output tables not found")
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--max-clock-slew", type=float, default=80.0, help="ps, the largest clock slew row taken")
    args = parser.parse_args()

    ratios = {"SS": [], "FF": []}
    print(f"{'flavour':8} {'corner':6} {'least':>6} {'most':>6}")
    for flavour, suffix in FLAVOURS.items():
        files = {corner: sorted(args.lib_dir.glob(f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib*"))
                 for corner in ("TT", "SS", "FF")}
        if any(len(found) != 1 for found in files.values()):
            raise SystemExit(f"{flavour}: expected one SEQ library each at TT, SS and FF, found {files}")
        typical = clock_to_output(read(files["TT"][0]), CELL + suffix)
        for corner in ("SS", "FF"):
            other = clock_to_output(read(files[corner][0]), CELL + suffix)
            found = []
            for arc in ARCS:
                slews, rows = typical[arc]
                if other[arc][0] != slews:
                    raise SystemExit(f"{flavour} {corner} {arc}: the clock slew index differs from typical")
                for slew, row, other_row in zip(slews, rows, other[arc][1]):
                    if slew <= args.max_clock_slew:
                        found += [value / base for base, value in zip(row, other_row)]
            ratios[corner] += found
            print(f"{flavour:8} {corner:6} {min(found):6.3f} {max(found):6.3f}")

    # late delays and both checks by the largest ratio, early delays by the smallest
    slow = (max(max(ratios["SS"]) * (1 + VARIATION), VIEW_LATE), min(min(ratios["SS"]) * (1 - VARIATION), VIEW_EARLY))
    fast = (max(max(ratios["FF"]) * (1 + VARIATION), VIEW_LATE), min(min(ratios["FF"]) * (1 - VARIATION), VIEW_EARLY))
    roles = {
        "slow": (slow[0], slow[1], slow[0]),
        "fast": (fast[0], fast[1], fast[0]),
        "typical": (VIEW_LATE, VIEW_EARLY, VIEW_LATE),
        "both": (slow[0], fast[1], fast[0]),
    }
    print()
    print(f"{'role':8} {'late':>5} {'early':>5} {'hold':>5}")
    for role, (late, early, hold) in roles.items():
        print(f"{role:8} {late:5.2f} {early:5.2f} {hold:5.2f}")


if __name__ == "__main__":
    main()
