#!/usr/bin/env python3
# workload power by kind and cells by threshold voltage, from a sign-off run's power report and
# the final DEF

import argparse
import csv
import gzip
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
THRESHOLD = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PIN = re.compile(r"^(clk|rclk|wclk)$")


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with opener(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def def_cells(path):
    cells = []
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    cells.append((words[1].replace("\\", ""), words[2]))
    return cells


def threshold(master):
    match = re.search(r"_ASAP7_75t(_[A-Z]+)$", master)
    if not match or match.group(1) not in THRESHOLD:
        return None
    return THRESHOLD[match.group(1)]


# energy per transition of each macro's clock pins, in pJ, the mean of rise and fall
def clock_pin_energy(paths):
    energy = {}
    for path in paths:
        text = opener(path).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
        for pin, body in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if not CLOCK_PIN.match(pin):
                continue
            values = [float(value) for group in re.findall(r"(?:rise|fall)_power.*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
                      for value in group.split(",")]
            if not values:
                sys.exit(f"power split: no internal power on {cell}/{pin}")
            energy[(cell, pin)] = sum(values) / len(values)
    return energy


def pin_densities(path):
    densities = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line)
            if match:
                densities[match.group(1).replace("\\", "")] = float(match.group(2))
    return densities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="+", required=True)
    parser.add_argument("--hold-prefix", default="hold")
    arguments = parser.parse_args()

    figures = json.load(open(f"{arguments.signoff}/report.json"))["figures"]
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            sys.exit(f"power split: no {name} in the sign-off report")
    rows = list(csv.DictReader(open(f"{arguments.signoff}/power/instances.tsv"), delimiter="\t"))
    if not rows:
        sys.exit("power split: no instance in the power report")
    densities = pin_densities(f"{arguments.signoff}/activity/activity.tcl")
    energy = clock_pin_energy(arguments.macro_lib)

    # macros: clock pins from their toggle rates and Liberty energy, data pins the rest
    macro = defaultdict(float)
    hold = defaultdict(float)
    for row in rows:
        watts = {kind: float(row[f"{kind}_w"]) * 1e3 for kind in ("internal", "switching", "leakage")}
        if row["cell"].startswith("fake"):
            clock = 0.0
            for (cell, pin), picojoules in energy.items():
                if cell == row["cell"]:
                    name = f"{row['instance']}.{pin}"
                    if name not in densities:
                        sys.exit(f"power split: no activity for {name}")
                    clock += densities[name] * picojoules * 1e-9
            macro["clock"] += clock
            macro["data"] += watts["internal"] + watts["switching"] - clock
            macro["leakage"] += watts["leakage"]
            macro["count"] += 1
            macro["idle"] += all(densities.get(f"{row['instance']}.{pin}", 0.0) == 0.0
                                 for (cell, pin) in energy if cell == row["cell"])
        elif row["instance"].startswith(arguments.hold_prefix):
            hold["power"] += sum(watts.values())
            hold["leakage"] += watts["leakage"]
            hold["count"] += 1
    added = figures["macro_power_mw"] - macro["clock"] - macro["data"] - macro["leakage"]

    total = figures["power_mw"]
    print(f"workload power by kind, {total:.2f} mW in {figures.get('workload_ns', 0):.0f} ns of workload")
    table = [
        ("macro clock pins", macro["clock"]),
        ("macro power added by the specification", added),
        ("macro data pins", macro["data"]),
        ("macro leakage", macro["leakage"]),
        ("flip-flops", figures["sequential_power_mw"]),
        ("clock tree", figures["clock_power_mw"]),
        ("combinational cells", figures["combinational_power_mw"]),
        (f"  of these {hold['count']:.0f} hold buffers", hold["power"]),
    ]
    for name, value in table:
        print(f"  {name:<44} {value:8.2f} mW {100 * value / total:5.1f}%")
    print(f"  {macro['idle']:.0f} of {macro['count']:.0f} macros have no clock toggle in the workload")

    print("power by type")
    for name, value in (("internal", figures["internal_power_mw"]), ("switching", figures["switching_power_mw"]),
                        ("leakage", figures["leakage_power_mw"]), ("macro power added by the specification", added)):
        print(f"  {name:<44} {value:8.2f} mW {100 * value / total:5.1f}%")

    # standard cells by threshold voltage
    sizes = lef_sizes(arguments.lef)
    leakage = {row["instance"]: float(row["leakage_w"]) * 1e3 for row in rows}
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name, master in def_cells(arguments.design):
        if master not in sizes:
            sys.exit(f"power split: no LEF size for {master}")
        if PHYSICAL.match(master):
            key = "fill, decap and tap"
        elif master.startswith("fake"):
            key = "macros"
        else:
            key = threshold(master)
            if key is None:
                sys.exit(f"power split: no threshold voltage in {master}")
            if name.startswith(arguments.hold_prefix):
                hold_key = f"{key} hold buffers"
                groups[hold_key][0] += 1
                groups[hold_key][1] += sizes[master]
                groups[hold_key][2] += leakage.get(name, 0.0)
        groups[key][0] += 1
        groups[key][1] += sizes[master]
        groups[key][2] += leakage.get(name, 0.0)
    logic = sum(groups[key][0] for key in THRESHOLD.values())
    logic_area = sum(groups[key][1] for key in THRESHOLD.values())
    print("cells by threshold voltage (leakage at the power report's corner)")
    for key in ("LVT", "RVT", "SLVT", "LVT hold buffers", "RVT hold buffers", "SLVT hold buffers", "macros",
                "fill, decap and tap"):
        if key not in groups:
            continue
        count, area, watts = groups[key]
        share = f"{100 * count / logic:5.1f}% {100 * area / logic_area:5.1f}%" if key in THRESHOLD.values() else " " * 13
        print(f"  {key:<22} {count:7d} cells {area:10.1f} um2 {share} {watts:7.3f} mW leakage")


if __name__ == "__main__":
    main()
