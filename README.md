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

![release 2.3, routed, run 025, commit fe4fe09](runs/pictures/025-release-2-3-routed.png)

Release 2.3 is the shipping layout. It removes most of core_clk's duty
distortion at its cause: the glitch-free mux's OR2 and the test mux's AO22
became a NOR2 with an inverter and three NAND2 cells, and the tree's BUFx12
became BUFx12f, with BUFx6f at the leaves (runs 023 and 024). The function
does not change. The shortest core_clk phase at every register and macro clock
pin is 469.5 ps at SS and 472.6 ps at FF with clk_a at 952 ps, against 444.2
and 464.2 ps on release 2.2, so the chip's clk_a may have 19.5 ps of duty
error and half-period jitter together at 1.05 GHz, where release 2.2 left 2.9
ps by the switch simulation and none by the timer.

Release 2.3 is not signed off. The clean-checkout `make signoff` of commit
fe4fe09 (run 025) gave SIGNOFF PASS, 28 checks passed, with frozen, antenna,
rebuilt, levels, faults and record not applicable, but ended with exit 2,
because one of the 24 runs of the rate switch simulation, an own check,
failed. Every other own check of the routed layout passed, the new clock phase
check among them. At ddr8400 and SS, with clk_b started 1047 ps after clk_a,
the release of `clk_rst_n` fell in the reset removal window of the second
stage of clk_b's synchronizer, which the test allows only at first stages.
That stage's D equals its reset value there, every run kept its phases over
450 ps and its switches within 8 cycles, and the miss is listed in
`tb/pending`. Release 2.3 also misses sign-off's release bar for mutants: the
RTL change moved the mutant draw, and the design's bench alone catches 24 of
its 30 mutants (80.0% against 85%). Two of the misses hold a register clock
gate open and change no output, one shows only in scan mode, which the locked
bench never enters, and three are proven to change no output that the
interface specifies. That miss stands as a row of the command in
`tb/pending`.

Release 2.2 (run 022, commit d304e03) shipped before it, release 2.1 (run
018, commit 68b83ba) before that, and release 2.0 (run 015, commit d6582c5)
before that. Each still rebuilds from its commit, as
[doc/release.rst](doc/release.rst) gives, and so do releases 1.0 to 1.2 from
commit 21f7721. Against release 2.2's locked limits the lock check of release
2.1 and older fails, because those limits add the ddr8400 mode. Release 1.2 is
not signed off: its static drop on VDD is 3.19% at its reordered phase's
power (run 013).

The table gives the targets for release 2.2 (run 022, commit d304e03) and
release 2.3 (run 025, commit fe4fe09).

| target | limit | release 2.2 | release 2.3 | source |
|---|---|---|---|---|
| setup at SS, ddr8400 | no negative slack | +41.0 ps | +40.4 ps | sign-off |
| setup at SS, ddr8000, ddr6400, scan shift | no negative slack | +65.0, +113.9, +65.0 ps | +64.4, +116.6, +64.4 ps | sign-off |
| hold at FF and at SS, every mode | no negative slack | +11.0, +28.9 ps | +9.3, +25.3 ps | sign-off |
| core_clk insertion, every rate | at most 350 ps | 331.1 ps | 343.3 ps | project's clock check |
| core_clk skew, every rate | at most 80 ps | 28.1 ps | 19.1 ps | as above |
| cfg_clk insertion | at most 420 ps | 317.1 ps | 334.9 ps | as above |
| port registers from the mean arrival | 5% of the period (47.6 ps at ddr8400) | 9.5 ps | 7.5 ps | as above |
| shortest core_clk phase at every clock pin, clk_a at 952 ps, SS and FF | release 2.3's goal: 465 ps | 444.2, 464.2 ps (low phase) | 469.5, 472.6 ps | `make clock-phase` |
| the chip's allowance for clk_a's duty error and jitter at 1.05 and 1.0 GHz | none | 2.9 ps by the switch simulation | 19.5, 43.5 ps at every clock pin | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read, at 952 ps | same | testbench workload |
| sustained lockstep reads: in tag order, shuffled, held | 2.0 cycles a read | 2.000, 2.000, 2.000 | same | testbench workload |
| rate switch, routed netlist: shortest phase at the far leaf at SS and FF | 450 ps | 452.9, 469.0 ps (ddr8400); 476.9, 493.0 ps (ddr8000) | 475.9, 474.3 ps (ddr8400); 499.9, 498.3 ps (ddr8000); one of 24 runs fails its timing-check rule (see Status) | `tests/switch/run.sh` |
| rate switch, longest switch | 8 cycles of the new clock | 4.4 | 4.4 | as above |
| SLVT cells | at most 35% | 4.0% | 6.4% | project's check |
| workload power at the held phase, ddr8400 | none | 199.9 mW | 199.3 mW | sign-off |
| static IR drop at the held phase | at most 3% per rail | 2.15% VDD, 2.00% VSS | 2.15% VDD (15.1 mV), 2.00% VSS (14.0 mV) | sign-off |
| DRC and LVS | clean | clean | clean | sign-off |
| utilization of the L's core, final layout | 52% within 4 points | 55.92% | 55.97% | project's floorplan check |
| hold buffers | none since release 2.1's goal (at most 2,648) was missed | 5,518, 378.9 um2 | 5,274, 363.3 um2 | `make hold-buffers` |
| cells after synthesis | about 50,000, ceiling 100,000 | 53,007 | 53,239 | synthesis report |
| standard cells and their area in the final layout, without fill, taps and decap | none | 68,165, 10,023.0 um2 | 69,094, 10,034.9 um2 | sign-off (placed_cells, cell_area_um2) |

Paths through the SRAM macros are timed with the kit's typical-only views and
a 10% derate, and the macros' power comes from the same views with the
specification's added macro power, so those figures and the drop are
estimates. The drop assumes the chip's M8 straps of each net every 21.6 um
(*Gibbsite-LCP integration notes*, section Supply and static drop). Sign-off
takes the held phase at ddr8400. The phase figures of release 2.3 come from
the flow's timer with the layout's extraction and nominal delays; the switch
simulation reads its far leaf from the same timer's delays.

## Status

The figures above come from run 025 at commit fe4fe09 for release 2.3, from
layout G of run 024 where the table names a project script (run 025 rebuilt
the same layout, byte for byte), and from run 022 at commit d304e03 for release
2.2.

Closed: the specification with its section Speed grades and release 2.3's
phase goal, the interface and the review table (rows F1 to F4 for release
2.3's clock cells); both ordering models; the reference model; the RTL with
`CORRECTION_UNITS` = 2, frozen at commit 9d0c9c3, with five changes since, all
in the specification's freeze table, the last the clock wrappers' cells of
release 2.3; the locked self-checking testbench with its three workload
phases, coverage, mutants and a random-start loop of every reset run; the own
test of the register gates (`tests/gating`) with three negative cases; the
proofs of the RTL against release 2.0's, now with the clock wrappers proven
from their cells' functions (`make proofs-release20`), and of the mutant
survivors (`make proofs-mutants`), both run on the release 2.3 RTL in this
session; the flow from RTL to GDS with an ECO stage on the routed wires;
release 2.3 in all four modes on one layout, built by a clean-checkout
`make signoff` (run 025); the clock phase report at
every clock pin (`make clock-phase`) with its negative; the rate switch in
both grades at SS and FF, now with the high and low phase apart; hand-off
views of four modes with the view check; releases 2.2, 2.1 and 2.0 signed off
and rebuildable from their commits, and releases 1.0 and 1.1 from commit
21f7721.

Open: release 2.3 is not signed off. One of the 24 rate switch runs of run
025 fails the test's rule that only a synchronizer's first stage may see a
timing violation: the release of `clk_rst_n` came 28 ps after a clk_b edge at
the second stage of clk_b's synchronizer, inside its 38.7 ps reset removal
window. The stage's D equals its reset value at that release, so it cannot
change state; the test stays as it is, the miss is listed in `tb/pending`, and
`make signoff` ended with exit 2 on it. Release 2.3 fails sign-off's release
bar for mutants, 24 of 30 caught by the design's bench alone (80.0% against 85%). Two survivors hold a register
clock gate open, which changes no output, and the design's bench may not look
inside the design; one (scan_mode stuck at 0 at the test mux) shows only in
scan mode, which the bench, locked at release 2.2's, never enters; three are
proven to change no output (`make proofs-mutants`). The gate monitor and the
new scan mode bench (`tests/scan_mode`) catch the first three as extra
benches, which do not count at a release (`tb/pending`, a row of the
command). Sign-off refuses `--only` with `--release`, so that bar was read
from a run without `--release` (*Gibbsite-LCP releases*, section Release 2.3
at the release bars). The final layout's utilization is 55.97%, 0.03 point
inside the band of the floorplan check: the tree and the hold buffers take
17.7 um2 less than release 2.2's, but the netlist logic, sized by the setup
repair after the tree, 28.8 um2 more. The core_clk insertion is 343.3 ps at
SS, 6.7 ps inside its limit, because the tree builder made more levels on this
placement than on layout E's (295.1 ps). The AXI slave's write enable still
runs through a chain of small inverters that the setup repair builds on a path
with 840 ps of slack; it matters only under the power-on reset (run 023).
Release 2.2's layout gives 444.2 ps as its shortest phase at 952 ps by the
timer, under the 450 ps rule, where its switch simulation read 452.9 ps at its
one far leaf, so its ddr8400 grade leaves the chip no allowance. Release 2.1's
hold buffer goal (at most 2,648 cells and 230.1 um2) is still missed, at 5,274
cells and 363.3 um2. Against release 2.2's locked limits and testbench, a
rebuild of release 2.1 or older from its commit fails the lock check and
passes every other check of its own time. The port budgets at 952 ps assume
that the PHY, scheduler and host close their sides at the scaled shares
(review row D3). The proofs against release 2.0 assume that each gated
register loads exactly when its gate's enable is high, which the gating test
checks in the workload only. Release 1.2's drop (3.19%) stays its open row at
commit 21f7721. The chip's cfg_clk constraint was tested with this project's
timer only. Sign-off's rtl check rests on random cycles for the encoder and
syndrome XOR trees (317 of 41,936 compare points, run 025). The abstract's L outline needs an OVERLAP
layer that the kit's technology LEF does not define. The macro power and the
drop rest on the kit's typical-only views. The design is one flat level, so
there is no hierarchy to time flat.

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
| `tb/` | the top-level testbench and its test plan, locked, and the list of open items (`tb/pending`) |
| `model/` | the reference model, its vector generator and tests, the ordering models |
| `tests/` | unit tests, the project's own checks, vectors in `tests/cases/` |
| `constraints/` | timing constraints for the four modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | the tool commands and their settings |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
