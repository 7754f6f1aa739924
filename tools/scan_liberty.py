#!/usr/bin/env python3
"""Copy the kit's sequential Liberty with the state of each SDFH cell stored true, for eqcheck."""

import argparse
import itertools
import re
import sys
from pathlib import Path

# The kit states SDFH by its inverted state IQN, with a next state of sums of products, and
# eqcheck then pairs the scan flip-flops with the RTL's registers by the complement and finds
# no relation on the whole block. The copy states the same cell by IQ, and QN stays IQN.
KIT_STATE = "ff (IQN,IQNN)"
KIT_NEXT = "(!D * !SE) + (!D * !SI) + (SE * !SI)"
TRUE_STATE = "ff (IQ,IQN)"
TRUE_NEXT = "(D * !SE) + (SI * SE)"


def kit_next(d, se, si):
    return (not d and not se) or (not d and not si) or (se and not si)


def true_next(d, se, si):
    return (d and not se) or (si and se)


def rewrite(text):
    lines = []
    cell = None
    states = 0
    nexts = 0
    for line in text.splitlines(keepends=True):
        found = re.match(r"\s*cell \((\w+)\)", line)
        if found:
            cell = found.group(1)
        if cell and cell.startswith("SDFH"):
            if line.strip().startswith("ff ("):
                if KIT_STATE not in line:
                    raise ValueError("%s: unexpected state %s" % (cell, line.strip()))
                line = line.replace(KIT_STATE, TRUE_STATE)
                states += 1
            elif "next_state" in line:
                if KIT_NEXT not in line:
                    raise ValueError("%s: unexpected next state %s" % (cell, line.strip()))
                line = line.replace(KIT_NEXT, TRUE_NEXT)
                nexts += 1
        lines.append(line)
    if states == 0 or states != nexts:
        raise ValueError("%d SDFH states and %d next states rewritten" % (states, nexts))
    return "".join(lines), states


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("libraries", nargs="+", type=Path)
    args = parser.parse_args()

    for d, se, si in itertools.product((False, True), repeat=3):
        if kit_next(d, se, si) != (not true_next(d, se, si)):
            sys.exit("scan liberty: the two forms differ at D=%d SE=%d SI=%d" % (d, se, si))

    args.out.mkdir(parents=True, exist_ok=True)
    for library in args.libraries:
        try:
            text, cells = rewrite(library.read_text())
        except ValueError as error:
            sys.exit("scan liberty: %s: %s" % (library, error))
        (args.out / library.name).write_text(text)
        print("scan liberty: %s, %d SDFH cells" % (library.name, cells))


if __name__ == "__main__":
    main()
