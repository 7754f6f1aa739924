#!/usr/bin/env python3
"""Run a command and sample the resident memory of its whole process tree.

Writes the peak of the summed tree and, for each direct or deeper command line
seen, its own peak, so that the largest step of a long run can be named.
"""

import argparse
import json
import os
import subprocess
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def command_line(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            words = handle.read().split(b"\0")
    except OSError:
        return ""
    return " ".join(word.decode(errors="replace") for word in words if word)[:200]


def tree(root, parents):
    pending = [root]
    found = []
    while pending:
        pid = pending.pop()
        found.append(pid)
        pending.extend(parents.get(pid, []))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command")

    process = subprocess.Popen(args.command)
    peak_total = 0
    peak_time = 0.0
    peak_free = None
    per_command = {}
    start = time.time()
    while process.poll() is None:
        pids = tree(process.pid, children_map())
        total = 0
        for pid in pids:
            kib = resident_kib(pid)
            total += kib
            name = command_line(pid)
            if kib > per_command.get(name, 0):
                per_command[name] = kib
        if total > peak_total:
            peak_total = total
            peak_time = time.time() - start
            with open("/proc/meminfo") as handle:
                for line in handle:
                    if line.startswith("MemAvailable:"):
                        peak_free = int(line.split()[1])
        time.sleep(args.interval)

    largest = sorted(per_command.items(), key=lambda item: -item[1])[:15]
    result = {
        "command": " ".join(args.command),
        "exit": process.returncode,
        "seconds": round(time.time() - start, 1),
        "peak_tree_gib": round(peak_total / 1048576, 2),
        "peak_at_seconds": round(peak_time, 1),
        "available_at_peak_gib": None if peak_free is None else round(peak_free / 1048576, 2),
        "largest_processes_gib": [[name, round(kib / 1048576, 2)] for name, kib in largest],
    }
    with open(args.report, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"peak {result['peak_tree_gib']} GiB at {result['peak_at_seconds']} s", file=sys.stderr)
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
