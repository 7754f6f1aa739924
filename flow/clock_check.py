#!/usr/bin/env python3
"""Judge the clock tree's figures of every mode and corner against the specification's targets."""

import argparse
import sys
from pathlib import Path

# core_clk period of each mode in ps
PERIODS = {"ddr8400": 952.0, "ddr8000": 1000.0, "ddr6400": 1250.0}

# Port registers may lie 5% of the core_clk period from the mean arrival, which is sign-off's bar.
PORT_SHARE = 0.05


def limits(mode):
    """Figure, limit in ps and what it stands for, in one mode."""
    port_offset = PORT_SHARE * PERIODS[mode]
    return [
        ("core_clk_insertion_ps", 350.0, "core_clk insertion from the PLL pins"),
        ("core_clk_skew_ps", 80.0, "core_clk skew, registers and macros"),
        ("cfg_clk_insertion_ps", 420.0, "cfg_clk insertion from the PLL pins"),
        ("core_clk_port_offset_ps", port_offset, "core_clk port registers from the mean arrival"),
        ("cfg_clk_port_offset_ps", port_offset, "cfg_clk port registers from the mean arrival"),
    ]

SHOWN = [
    "core_clk_registers", "core_clk_macro_pins", "core_clk_register_skew_ps", "core_clk_mean_arrival_ps",
    "core_clk_macro_offset_ps", "core_clk_port_registers", "core_clk_port_offset_over_25ps",
    "core_clk_port_offset_worst", "cfg_clk_registers", "cfg_clk_skew_ps", "cfg_clk_mean_arrival_ps",
    "cfg_clk_port_registers", "cfg_clk_port_offset_over_25ps", "cfg_clk_port_offset_worst",
]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value.strip()
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of clocks_MODE_CORNER.txt")
    parser.add_argument("--modes", nargs="+", default=["ddr8400", "ddr8000", "ddr6400"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    passed = 0
    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            path = args.dir / f"clocks_{mode}_{corner}.txt"
            print(f"{mode} {corner}")
            figures = read_figures(path) if path.exists() else {}
            if not figures:
                print(f"  missing: {path}")
            for name, limit, label in limits(mode):
                try:
                    value = float(figures[name])
                except (KeyError, ValueError):
                    print(f"  FAIL {label}: no figure {name}")
                    failed += 1
                    continue
                verdict = "pass" if value <= limit else "FAIL"
                if verdict == "pass":
                    passed += 1
                else:
                    failed += 1
                print(f"  {verdict} {label}: {value:.1f} ps (limit {limit:.1f})")
            for name in SHOWN:
                if name in figures:
                    print(f"       {name} {figures[name]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
