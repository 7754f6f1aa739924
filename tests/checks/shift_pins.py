#!/usr/bin/env python3
"""Copy an abstract with the shapes of chosen pins moved, as a bad input for the edge check."""

import argparse
import fnmatch
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", nargs=3, action="append", metavar=("PATTERN", "DX", "DY"), required=True,
                        help="pins whose name matches PATTERN move by DX, DY um")
    parser.add_argument("--moved", help="file that receives the names of the moved pins")
    args = parser.parse_args()

    moves = [(pattern, float(dx), float(dy)) for pattern, dx, dy in args.move]
    moved = []
    shift = None
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                shift = next(((dx, dy) for pattern, dx, dy in moves if fnmatch.fnmatchcase(words[1], pattern)), None)
                if shift:
                    moved.append(words[1])
            elif len(words) == 2 and words[0] == "END" and shift is not None:
                shift = None
            match = RECT.match(line.rstrip("\n"))
            if match and shift:
                x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
                dx, dy = shift
                line = f"{match.group(1)}{x0 + dx:.4f} {y0 + dy:.4f} {x1 + dx:.4f} {y1 + dy:.4f}{match.group(6)}\n"
            lines.append(line)
    if not moved:
        print("no pin matched", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    if args.moved:
        with open(args.moved, "w") as handle:
            handle.write("\n".join(moved) + "\n")
    print(f"{len(moved)} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
