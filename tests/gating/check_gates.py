#!/usr/bin/env python3
import re
import sys

GATE_LINE = re.compile(r"GATE (\S+) clk (\d+) gated (\d+) share (\d+\.\d+)")
BENCH_LINE = re.compile(r"bench: (\d+) reads, (\d+) writes, (\d+) lines, (\d+) write bursts, (\d+) cycles")
DESIGN = "lcp_tb.dut."
UNCHECKED = re.compile(r"u_clocks\.|(^|\.)u_sram\.")

# the sustained phases alone take 6,000 cycles
LEAST_CLK_EDGES = 5000

# The bounds are the last column of the table of gated groups in Gibbsite-LCP specification,
# section Register clock gating. The workload reads only: 1,000 reads, 36 alone, then 2,000
# more, about 6,060 lines in about 8,700 cycles after the core reset, one codeword in 32 with
# an error.
# group, instance pattern, gates, bound, bound applies to (each gate or the group's sum), reason
GROUPS = [
    ("write queue entries", r"u_write_path\.g_queue\[\d\]\.u_gate", 4, 0.26, "group",
     "only the entry at the write pointer is open, the other three get no edge"),
    ("copied write line", r"u_write_path\.u_line_gate", 1, 0.01, "gate",
     "it loads only behind an accepted write, and no write is offered"),
    ("DFI write data", r"u_write_path\.u_wrdata_gate", 1, 0.01, "gate",
     "open only at the edge after the core reset, with no write pending or under way"),
    ("request queues", r"u_request\.g_block\[\d\]\.u_gate[01]", 16, 0.13, "gate",
     "a block of four entries takes every eighth push of its channel, at most one a cycle"),
    ("reorder bypass halves", r"u_reorder\.u_bypass_(low|high)_gate", 2, 0.60, "gate",
     "each half of a line enters once at most, and the held phase's 2,000 lines go through the macros"),
    ("reorder line status", r"u_reorder\.g_status\[\d\]\.u_gate", 8, 0.13, "gate",
     "tags walk round the 128 lines, so a block of 16 takes every eighth line from the decoder"),
    ("correction unit 0 stages", r"u_decode\.g_unit\[0\]\.u_correction\.u_gate_e[567]", 3, 0.15, "gate",
     "only codewords with errors are served, 750 in the sustained phases and 288 at most in the reads alone"),
    ("correction unit 1 stages", r"u_decode\.g_unit\[1\]\.u_correction\.u_gate_e[567]", 3, 0.02, "gate",
     "unit 1 serves a codeword only when two or more codewords of one slot need correcting"),
    ("channel lane stages", r"u_decode\.u_lane_gate_e[4-7]", 4, 0.15, "gate",
     "behind the 9 mirrored reads alone, whose mirror bit stays until the next read returns, 90 cycles at most"),
]


# Exit status 1 is kept for shares over a bound alone, which the run with forced gates
# expects, so every other fault ends with 2.
def fail(message):
    print(f"gating check failed: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_gates.py LOG")
    try:
        with open(sys.argv[1]) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error.strerror}")

    # bench result
    if not any(line == "BENCH PASS" for line in lines) or any(line.startswith("BENCH FAIL") for line in lines):
        fail("the testbench did not print BENCH PASS")
    summaries = [BENCH_LINE.fullmatch(line) for line in lines if line.startswith("bench: ") and " reads, " in line]
    if len(summaries) != 1 or summaries[0] is None:
        fail("no single bench summary line")
    reads, writes = int(summaries[0].group(1)), int(summaries[0].group(2))
    if reads < 3000 or writes != 0:
        fail(f"not the read-only workload: {reads} reads, {writes} writes")

    # gate lines
    gates = {}
    for line in lines:
        if not line.startswith("GATE"):
            continue
        match = GATE_LINE.fullmatch(line)
        if match is None or not match.group(1).startswith(DESIGN):
            fail(f"unparsed line: {line}")
        path = match.group(1)[len(DESIGN):]
        if path in gates:
            fail(f"gate {path} printed twice")
        gates[path] = (int(match.group(2)), int(match.group(3)))
    if not gates:
        fail("no gate lines in the log")

    members = {name: [] for name, *_ in GROUPS}
    for path in sorted(gates):
        found = [name for name, pattern, *_ in GROUPS if re.fullmatch(pattern, path)]
        if len(found) == 1:
            members[found[0]].append(path)
        elif not UNCHECKED.search(path):
            fail(f"gate {path} belongs to no register gate group")

    errors = []
    for name, _, count, *_ in GROUPS:
        if len(members[name]) != count:
            errors.append(f"{name}: {len(members[name])} gates found, {count} expected")
        for path in members[name]:
            clk_edges, gated_edges = gates[path]
            if clk_edges < LEAST_CLK_EDGES or gated_edges > clk_edges:
                errors.append(f"{path}: {gated_edges} gated of {clk_edges} clk edges")
    if errors:
        for error in errors:
            print(error)
        fail(f"{len(errors)} gate counts wrong")

    # shares
    over = []
    print(f"{'gate':58} {'clk':>6} {'gated':>6} {'share':>7}")
    for name, _, _, bound, scope, reason in GROUPS:
        shares = []
        for path in members[name]:
            clk_edges, gated_edges = gates[path]
            shares.append(gated_edges / clk_edges)
            print(f"{path:58} {clk_edges:6d} {gated_edges:6d} {shares[-1]:7.4f}")
        if scope == "group":
            share = sum(gates[path][1] for path in members[name]) / sum(gates[path][0] for path in members[name])
        else:
            share = max(shares)
        result = "over" if share > bound else "within"
        print(f"{result} {name}: {scope} share {share:.4f}, bound {bound:.2f} ({reason})")
        if share > bound:
            over.append(name)

    print(f"{len(GROUPS) - len(over)} groups within their bounds, {len(over)} over")
    if over:
        print("gating check failed: open edges over the bound in " + ", ".join(over))
        sys.exit(1)
    print("gating check passed")


if __name__ == "__main__":
    main()
