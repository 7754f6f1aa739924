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

![release 2.2, routed, run 022, commit d304e03](runs/pictures/022-release-2-2-routed.png)

Release 2.2 is the shipping layout. It is signed off by a clean-checkout
`make signoff` of commit d304e03 (run 022): SIGNOFF PASS, 28 checks passed, with frozen, antenna, rebuilt, levels, faults and record not applicable. Every own check of the
routed layout passed in that run, the rate switch simulation among them:
ddr8400 to ddr6400 and back, and ddr8000 to ddr6400 and back, at SS and FF.
Release 2.2 has release 2.1's RTL and function. Its flow synthesizes, places
and repairs against 952 ps, and repairs setup after the tree before the kit's
delay cells are freed for hold, which gave the `axi_` outputs back the slack
that release 2.1 lost to delay cells on port buffers (runs 020 and 021). At
sign-off's release bars it is not signed off: the design's bench alone catches
25 of 30 mutants (83.3% against 85%), the same five survivors as release 2.1
(run 019), two of which hold a register clock gate open and change no output.
That miss stands as a row of the command in `tb/pending`.

Release 2.1 (run 018, commit 68b83ba) shipped before it, and release 2.0 (run
015, commit d6582c5) before that. Both still rebuild from their commits, as
[doc/release.rst](doc/release.rst) gives, and so do releases 1.0 to 1.2 from
commit 21f7721. Against release 2.2's locked limits their lock check fails,
because those limits add the ddr8400 mode. Release 1.2 is not signed off: its
static drop on VDD is 3.19% at its reordered phase's power (run 013).

The table gives the targets for release 2.1 (run 018, commit 68b83ba) and
release 2.2 (run 022, commit d304e03).

| target | limit | release 2.1 | release 2.2 | source |
|---|---|---|---|---|
| setup at SS, ddr8400 | no negative slack | +12.7 ps (its layout timed at 952 ps, run 020) | +41.0 ps | sign-off |
| setup at SS, ddr8000, ddr6400, scan shift | no negative slack | +55.4, +122.5, +62.8 ps | +65.0, +113.9, +65.0 ps | sign-off |
| hold at FF and at SS, every mode | no negative slack | +10.2, +28.5 ps | +11.0, +28.9 ps | sign-off |
| core_clk insertion, every rate | at most 350 ps | 326.5 ps | 331.1 ps | project's clock check |
| core_clk skew, every rate | at most 80 ps | 30.6 ps | 28.1 ps | as above |
| cfg_clk insertion | at most 420 ps | 307.4 ps | 317.1 ps | as above |
| port registers from the mean arrival | 5% of the period (47.6 ps at ddr8400) | 10.7 ps | 9.5 ps | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | same, at 952 ps | testbench workload |
| sustained lockstep reads: in tag order, shuffled, held | 2.0 cycles a read | 2.000, 2.000, 2.000 | same, at 952 ps | testbench workload |
| rate switch, routed netlist: shortest phase at SS and FF | 450 ps | 484.3, 495.6 ps (1.0 GHz) | 452.9, 469.0 ps (ddr8400); 476.9, 493.0 ps (ddr8000) | `tests/switch/run.sh` |
| rate switch, longest switch | 8 cycles of the new clock | 4.3 | 4.4 | as above |
| SLVT cells | at most 35% | 5.3% | 4.0% | project's check |
| workload power: first, reordered, held phase | none | 116.0, 152.2, 193.0 mW (1.0 GHz) | 119.1, 157.2, 199.9 mW (ddr8400); 116.6, 152.8, 193.5 mW (ddr8000) | sign-off |
| static IR drop at the held phase | at most 3% per rail | 2.09% VDD, 1.95% VSS | 2.15% VDD (15.1 mV), 2.00% VSS (14.0 mV) (ddr8400) | sign-off |
| DRC and LVS | clean | clean | clean | sign-off |
| utilization of the L's core, final layout | 52% within 4 points | 55.4% | 55.9% | project's floorplan check |
| hold buffers | release 2.1's goal: half of release 2.0's | 5,339, 357.2 um2 (goal missed) | 5,518, 378.9 um2 | `make hold-buffers` |
| cells after synthesis | about 50,000, ceiling 100,000 | 52,928 | 53,007 | synthesis report |
| standard cells and their area in the final layout, without fill, taps and decap | none | 67,604, 9,884.3 um2 | 68,165, 10,023.0 um2 | sign-off (placed_cells, cell_area_um2) |

Paths through the SRAM macros are timed with the kit's typical-only views and
a 10% derate, and the macros' power comes from the same views with the
specification's added macro power, so those figures and the drop are
estimates. The drop assumes the chip's M8 straps of each net every 21.6 um
(*Gibbsite-LCP integration notes*, section Supply and static drop). Sign-off
takes the held phase at ddr8400. The other phases and rates come from
`signoff run --only power` on run 022's build, with the window and, for
ddr8000, the bench's clock and the power mode changed in a copy of the
configuration.

## Status

The figures above come from run 022 at commit d304e03, and release 2.1's from
run 018 at commit 68b83ba.

Closed: the specification with its section Speed grades, the interface and the
review table (rows D1 to D10 for the ddr8400 grade); both ordering models; the
reference model; the RTL with `CORRECTION_UNITS` = 2, frozen at commit
9d0c9c3, with four changes since, all in the specification's freeze table and
none in release 2.2; the locked self-checking testbench with its three
workload phases, coverage, mutants and a random-start loop of every reset run;
the own test of the register gates (`tests/gating`), whose bounds cite the
specification's table, with three negative cases; the proofs of release 2.1's
RTL against release 2.0's (`make proofs-release20`, run 019); the flow from
RTL to GDS with an ECO stage on the routed wires; release 2.2 in all four
modes on one layout, signed off from a clean checkout with every own check
passing in that run (run 022); the rate switch in both grades at SS and FF;
the `axi_` loss of release 2.1, whose cause (delay cells on port buffers in
the tree step's setup repair) is mended; hand-off views of four modes with
the view check; releases 2.1 and 2.0 signed off and rebuildable from their
commits, and releases 1.0 and 1.1 from commit 21f7721.

Open: release 2.2 fails sign-off's release bar for mutants, 25 of 30 caught by
the design's bench alone (83.3% against 85%), on the five survivors of release
2.1. Two hold a register clock gate open, which changes no output, and the
design's bench may not look inside the design (`tb/pending`, a row of the
command). Sign-off refuses `--only` with `--release`, so that bar was read
from a run without `--release` (*Gibbsite-LCP releases*, section Release 2.2
at the release bars). At 952 ps the switch simulation's shortest core_clk
phase is 452.9 ps at SS, so the chip's clk_a may have at most 2.9 ps of duty
error and half-period jitter together at 1.05 GHz. The final layout's
utilization is 55.92%, 0.08 point inside the band of the floorplan check.
Release 2.1's hold buffer goal (at most 2,648 cells and 230.1 um2) is still
missed, at 5,518 cells and 378.9 um2. Against release 2.2's locked limits and
testbench, a rebuild of release 2.1 or older from its commit fails the lock
check and passes every other check of its own time. The port budgets at 952
ps assume that the PHY, scheduler and host close their sides at the scaled
shares (review row D3). The proofs against release 2.0 assume that each gated
register loads exactly when its gate's enable is high, which the gating test
checks in the workload only. Release 1.2's drop (3.19%) stays its open row at
commit 21f7721. The chip's cfg_clk constraint was tested with this project's
timer only. Sign-off's rtl check rests on random cycles for the encoder and
syndrome XOR trees (316 of 41,936 compare points, run 022). The abstract's L
outline needs an OVERLAP layer that the kit's technology LEF does not define.
The macro power and the drop rest on the kit's typical-only views. The design
is one flat level, so there is no hierarchy to time flat.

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
routed netlist, the unit tests with the gating test's and the held phase's
negative cases, and both negative view checks), side by side
only when the free memory holds both (*Implementation flow*, section Sign-off
run). `make -n signoff` prints the steps only. `make timing-groups` times the
routed layout in every mode and corner split by path group. `make model` runs the ordering models, and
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
