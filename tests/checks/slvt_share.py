#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF, held to at most 35%.

A standard cell is an instance of an ASAP7 cell (master name with _ASAP7_75t_). Fill, tap and
decap cells (masters that begin with FILLER, TAPCELL or DECAP) carry no logic and are left out,
as are macros. An SLVT cell is one whose master name contains _SL.
"""

import argparse
import gzip
import re
import sys

LIMIT_PCT = 35.0
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class ReadError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReadError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ReadError(f"COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return masters


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\s", text, re.M):
        raise ReadError("no module")
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [master for master in instances if master not in KEYWORDS]


def share(path):
    text = read_text(path)
    if path.endswith((".def", ".def.gz")) or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        masters = def_masters(text)
    else:
        masters = verilog_masters(text)
    cells = [master for master in masters if STANDARD.search(master) and not PHYSICAL.match(master)]
    if not cells:
        raise ReadError("no standard cells")
    slvt = sum(1 for master in cells if "_SL" in master)
    return slvt, len(cells), len(masters) - len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="*", default=["build/flow/placed.def"],
                        help="Verilog netlists or DEF files (default: the placed DEF)")
    arguments = parser.parse_args()

    passed = failed = 0
    for path in arguments.layouts:
        try:
            slvt, cells, others = share(path)
        except (ReadError, OSError, UnicodeDecodeError, ValueError) as error:
            print(f"fail {path}: {error}")
            failed += 1
            continue
        percent = 100.0 * slvt / cells
        verdict = "pass" if percent <= LIMIT_PCT else "fail"
        print(f"{verdict} {path}: SLVT share {percent:.1f}% ({slvt} of {cells} standard cells, "
              f"{others} fill, tap, decap and macro instances left out), limit {LIMIT_PCT:.0f}%")
        if verdict == "pass":
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
