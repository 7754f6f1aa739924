# Gibbsite-LCP

Gibbsite-LCP is the ECC data path of one lockstep pair of DDR5 RDIMM channels
in a server memory controller. It takes read bursts from two DFI 1:4 PHYs,
aligns the two halves of each lockstep burst, corrects them with a
Reed-Solomon code of twenty 8-bit symbols (one symbol, or a failed device and
one symbol, or one symbol of a mirrored half), and returns 64-byte lines to
the host in tag order. Host writes are encoded and driven to both PHYs. The
block is one flat level, `lcp`, in ASAP7 at 1.05 GHz (SS, 0.63 V, 100 C), with
about 53,000 cells and 19 SRAM macros, and runs in four modes on one layout:
ddr8400 (1.05 GHz, the DDR5-8400 grade), ddr8000 (1.0 GHz), ddr6400 (800 MHz)
and scan shift.

![release 2.4, routed, run 028, commit adade3b](runs/pictures/028-release-2-4-routed.png)

Release 2.4 is the shipping layout. It mends two faults of release 2.3's RTL
and times the typical-only SRAM macros at each corner. A lockstep read to a
failed-device region whose tag is out of sequence is now decoded in
failed-device mode, and an AXI4-Lite write that `cfg_rst_n` stopped before its
handshake no longer restarts a counter or writes a region entry. The
constraints scale the macros' delays and checks by the kit register's
clock-to-output ratio of each corner to typical, with the 5% variation on top,
so the 64x64 macros' read access is timed as 377 ps at SS, where release 2.3
charged 240 ps. With that derate release 2.3's layout misses setup at SS by
78.4 ps at ddr8400 (run 026). Release 2.4's layout meets it (runs 026 and 027).

Release 2.4 is signed off by the requirements' definition. The clean-checkout
`make signoff` of commit b87abff (run 027) gave SIGNOFF PASS, 28 checks
passed, with frozen, antenna, rebuilt, levels, faults and record not
applicable, and every own check of the routed layout passed, the 24 rate
switch runs among them. It misses sign-off's release bar for mutants: the
design's bench alone catches 24 of the 30 drawn mutants (80.0% against 85%).
Two of the misses hold a register clock gate open and change no output, and
sign-off's analysis that would judge them did not run on a design of this
size, one shows only in scan mode, which the design's bench never enters, and
three are proven to change no output that the interface specifies. That miss
stands as a `tool:` row in `tb/pending`. The clean-checkout `make signoff` of
commit adade3b (run 028), whose testbench also checks in which cycle each
read is taken with the return buffer credits and the reorder room at their
limits, gave the same verdict and the same recorded figures on the same
layout.

Release 2.3 (run 025, commit fe4fe09) shipped before it and is not signed
off, because one of its 24 rate switch runs failed the test's timing-check
rule and `make signoff` ended with exit 2. Release 2.2 (run 022, commit
d304e03) shipped before that, release 2.1 (run 018, commit 68b83ba) before
that, and release 2.0 (run 015, commit d6582c5) before that. Each still
rebuilds from its commit, as [doc/release.rst](doc/release.rst) gives, and so
do releases 1.0 to 1.2 from commit 21f7721. Releases 2.3 and older time the
macros with a flat derate of 1.10, and only release 2.3 was timed again with
release 2.4's. Against release 2.2's locked limits the lock check of release
2.1 and older fails, because those limits add the ddr8400 mode. Release 1.2 is
not signed off: its static drop on VDD is 3.19% at its reordered phase's
power (run 013).

The table gives the targets for release 2.3 (run 025, commit fe4fe09) and
release 2.4 (run 027, commit b87abff).

| target | limit | release 2.3 | release 2.4 | source |
|---|---|---|---|---|
| setup at SS, ddr8400 | no negative slack | +40.4 ps, macros at a flat 1.10 | +31.0 ps, macros at 1.73 | sign-off |
| setup at SS, ddr8000, ddr6400, scan shift | no negative slack | +64.4, +116.6, +64.4 ps | +71.1, +119.9, +71.1 ps | sign-off |
| hold at FF and at SS, every mode | no negative slack | +9.3, +25.3 ps | +9.5, +27.3 ps | sign-off |
| core_clk insertion, every rate | at most 350 ps | 343.3 ps | 332.1 ps | project's clock check |
| core_clk skew, every rate | at most 80 ps | 19.1 ps | 27.8 ps | as above |
| cfg_clk insertion | at most 420 ps | 334.9 ps | 314.9 ps | as above |
| port registers from the mean arrival | 5% of the period (47.6 ps at ddr8400) | 7.5 ps | 8.9 ps | as above |
| shortest core_clk phase at every clock pin, clk_a at 952 ps, SS and FF | release 2.3's goal: 465 ps | 469.5, 472.6 ps | 471.4, 472.7 ps | `make clock-phase` |
| the chip's allowance for clk_a's duty error and jitter at 1.05 and 1.0 GHz | none | 19.5, 43.5 ps at every clock pin | same | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read, at 952 ps | same | testbench workload |
| sustained lockstep reads: in tag order, shuffled, held | 2.0 cycles a read | 2.000, 2.000, 2.000 | same | testbench workload |
| rate switch, routed netlist: shortest phase at the far leaf at SS and FF | 450 ps | 475.9, 474.3 ps (ddr8400); 499.9, 498.3 ps (ddr8000); one of 24 runs failed its timing-check rule | 474.1, 474.8 ps (ddr8400); 498.1, 498.8 ps (ddr8000); 24 of 24 runs passed | `tests/switch/run.sh` |
| rate switch, longest switch | 8 cycles of the new clock | 4.4 | 4.6 | as above |
| SLVT cells | at most 35% | 6.4% | 9.4% | project's check |
| workload power at the held phase, ddr8400 | none | 199.3 mW | 199.3 mW | sign-off |
| static IR drop at the held phase | at most 3% per rail | 2.15% VDD (15.1 mV), 2.00% VSS (14.0 mV) | 2.15% VDD (15.1 mV), 2.00% VSS (14.0 mV) | sign-off |
| DRC and LVS | clean | clean | clean | sign-off |
| utilization of the L's core, final layout | 52% within 4 points | 55.97% | 55.89% | project's floorplan check |
| hold buffers | none since release 2.1's goal (at most 2,648) was missed | 5,274, 363.3 um2 | 5,057, 350.0 um2 | `make hold-buffers` |
| cells after synthesis | about 50,000, ceiling 100,000 | 53,239 | 53,226 | sign-off (synth_cells) |
| standard cells and their area in the final layout, without fill, taps and decap | none | 69,094, 10,034.9 um2 | 68,333, 10,014.8 um2 | sign-off (placed_cells, cell_area_um2) |

Paths through the SRAM macros are timed with the kit's typical-only views,
scaled to each corner by the derates of the flow notes (*Implementation
flow*, section Macro derates), and the macros' power comes from the same
views with the specification's added macro power, so those figures and the
drop are estimates. The drop assumes the chip's M8 straps of each net every
21.6 um (*Gibbsite-LCP integration notes*, section Supply and static drop).
Sign-off takes the held phase at ddr8400. The phase figures come from the
flow's timer with the layout's extraction and nominal delays; the switch
simulation reads its far leaf from the same timer's delays.

## Status

The figures above come from run 027 at commit b87abff for release 2.4 (hold
buffers from `make hold-buffers` on the same layout, rebuilt byte for byte),
which run 028 at commit adade3b repeated with equal recorded figures, and from
run 025 at commit fe4fe09 for release 2.3.

Closed: the specification with its section Speed grades, the interface and
the review table; both ordering models; the reference model; the RTL with
`CORRECTION_UNITS` = 2, frozen at commit 9d0c9c3, with seven changes since, all
in the specification's freeze table, the last two release 2.4's fixes of the
tag-sequence decoding and of the AXI write under `cfg_rst_n`; the
self-checking testbench with its three workload phases, the directed cases
of both faults, and the return buffer credits and reorder room at their
limits, coverage, mutants and a random-start loop of every reset run;
the own test of the register gates (`tests/gating`) with three negative cases;
the proofs of the mutant survivors (`make proofs-mutants`), run on the release
2.4 RTL; the flow from RTL to GDS with an ECO stage on the routed wires; the
macros' corner derates with their derivation (`flow/macro_derate.py`) and the
hand-off constraints' lookup by `::lcp_corner`; release 2.4 in all four modes
on one layout, signed off by a clean-checkout `make signoff` (run 027); the
clock phase report at every clock pin (`make clock-phase`) with its negative;
the rate switch in both grades at SS and FF; hand-off views of four modes with
the view check; releases 2.2, 2.1 and 2.0 signed off under their own
constraints and rebuildable from their commits, and releases 1.0 and 1.1 from
commit 21f7721.

Open: release 2.4 fails sign-off's release bar for mutants, 24 of 30 caught by
the design's bench alone (80.0% against 85%). Two survivors hold a register
clock gate open, which changes no output, the design's bench may not look
inside the design, and sign-off's analysis of differences that no output uses
did not run ("the design is too large"); one (scan_mode stuck at 0 at the test
mux) shows only in scan mode, which the design's bench never enters; three are
proven to change no output (`make proofs-mutants`). The gate monitor and the
scan mode bench (`tests/scan_mode`) catch the first three as extra benches,
which do not count at a release (`tb/pending`, a row of the command). A
whole `signoff run --release` on run 027's build gave SIGNOFF FAIL on the
mutants check alone, with every other check passing (run 027). `make proofs-release20` now fails on `lcp_request` and `lcp_axi`,
whose function release 2.4 changes on purpose; it still proves the reorder
buffer, the write path, the decoder and the clock wrappers equal to release
2.0's. Releases 2.2 and older were not timed with the corner derates, and
release 2.3's layout misses setup at SS with them (run 026). The final layout's
utilization is 55.89%, 0.11 point inside the band of the floorplan check. The
shortest core_clk phase leaves 1.9 ps above the ddr8400 allowance at SS. The
AXI slave's write enable runs through a chain of small inverters that the
setup repair builds on a path with 840 ps of slack; it matters only under the
power-on reset (run 023). Release 2.1's hold buffer goal (at most 2,648 cells
and 230.1 um2) is still missed, at 5,057 cells and 350.0 um2. Against release
2.2's locked limits and testbench, a rebuild of release 2.1 or older from its
commit fails the lock check and passes every other check of its own time. The
port budgets at 952 ps assume that the PHY, scheduler and host close their
sides at the scaled shares (review row D3). The proofs against release 2.0
assume that each gated register loads exactly when its gate's enable is high,
which the gating test checks in the workload only. Release 1.2's drop (3.19%)
stays its open row at commit 21f7721. The chip's cfg_clk constraint was
tested with this project's timer only. Sign-off's rtl check rests on random
cycles for the encoder and syndrome XOR trees (317 of 41,936 compare points,
run 027). The abstract's L outline needs
an OVERLAP layer that the kit's technology LEF does not define. The macro
power and the drop rest on the kit's typical-only views. The design is one
flat level, so there is no hierarchy to time flat.

## Use

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, the unit
tests of the clock unit, the decoder, the error log and the reference model,
the flow through placement, the equivalence check of the placed netlist,
sign-off's early run on the placed DEF, and the project's own checks of the
floorplan, scan, SLVT share, reset values and scan shift. The steps run side
by side on cores of their own, each with its log in `build/ci/logs`. `make`
builds every result from the committed files into `build/`, the GDS and the
hand-off views included. `make signoff` rebuilds them, runs the whole
sign-off of `signoff/lcp.toml` and the project's own checks of the routed
layout (floorplan and scan targets, SLVT share, reset values, scan shift, the
feed points, the random-start loop of every reset run, the rate switch on the
routed netlist, the shortest clock phase at every clock pin with its negative, the unit tests with the gating test's and the held phase's
negative cases, and both negative view checks), side by side
only when the free memory holds both (*Implementation flow*, section Sign-off
run). `make -n signoff` prints the steps only. `make timing-groups` times the
routed layout in every mode and corner split by path group, and `make
clock-phase` gives the shortest core_clk high and low phase at every clock pin. `make model` runs the ordering models, and
`make proofs-release20` and `make proofs-mutants` the equivalence proofs of
release 2.1 (all outside CI). Stages are redone
only when the content of their inputs changes.

The project needs the installed sign-off command `signoff`, which judges it,
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout,
Python 3.11 with numpy and pytest, rumur for `make model`, and Yosys with
SymbiYosys and ABC for the proofs. The tools that
synthesize, place and route, simulate and check equivalence, and the step
each one runs, are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `rtl/` | the RTL, one module per file, and models of the three macros |
| `tb/` | the top-level testbench and its test plan, and the list of open items (`tb/pending`) |
| `model/` | the reference model, its vector generator and tests, the ordering models |
| `tests/` | unit tests, the project's own checks, vectors in `tests/cases/` |
| `constraints/` | timing constraints for the four modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | the tool commands and their settings |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
