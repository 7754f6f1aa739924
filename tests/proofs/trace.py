#!/usr/bin/env python3

import re
import sys


def read_vcd(path):
    text = open(path).read()
    head, body = text.split("$enddefinitions", 1)
    names = {}
    scope = []
    for line in head.splitlines():
        words = line.split()
        if line.startswith("$scope"):
            scope.append(words[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
    changes = {}
    time = 0
    for token in body.split("\n"):
        token = token.strip()
        if not token or token.startswith("$"):
            continue
        if token[0] == "#":
            time = int(token[1:])
            continue
        value, ident = token[1:].split() if token[0] == "b" else (token[0], token[1:])
        for name in names.get(ident, []):
            changes.setdefault(name, []).append((time, value))
    return changes


def at(history, time):
    value = None
    for when, seen in history:
        if when > time:
            break
        value = seen
    return value


def hexadecimal(bits):
    if bits is None:
        return "?"
    if re.search("[xz]", bits):
        return bits
    return "%x" % int(bits, 2) if len(bits) > 4 else bits


def main():
    changes = read_vcd(sys.argv[1])
    clock = [t for t, v in changes.get("miter.clk", []) if v == "1"]
    times = sorted({t for t, v in changes.get("miter.clk", [])}) or [0]
    inputs = sorted(n for n in changes if n.count(".") == 1 and not re.match(r"miter\.(left|right|state|reset|first|clk)", n))
    outputs = sorted(n[len("miter.left_"):] for n in changes
                     if n.startswith("miter.left_") and not re.match(r"miter\.left_(next|reg|net|macro)_", n))
    steps = sorted(set(clock)) or times
    for step, time in enumerate(steps):
        print("cycle %d" % step)
        for name in inputs:
            print("  in  %s = %s" % (name[len("miter."):], hexadecimal(at(changes[name], time))))
        for name in outputs:
            left = at(changes.get("miter.left_" + name, []), time)
            right = at(changes.get("miter.right_" + name, []), time)
            if left != right:
                print("  out %s differs: %s against %s" % (name, hexadecimal(left), hexadecimal(right)))
            elif left is not None and len(left) == 1:
                print("  out %s = %s" % (name, left))


if __name__ == "__main__":
    main()
