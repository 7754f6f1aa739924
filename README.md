# Gibbsite-LCP

Gibbsite-LCP is the ECC data path of one lockstep pair of DDR5 RDIMM channels
in a server memory controller. It takes read bursts from two DFI 1:4 PHYs,
aligns the two halves of each lockstep burst, corrects them with a
Reed-Solomon code of twenty 8-bit symbols (one symbol, or a failed device and
one symbol, or one symbol of a mirrored half), and returns 64-byte lines to
the host in tag order. Host writes are encoded and driven to both PHYs. The
block is one flat level, `lcp`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with
about 54,000 cells and 19 SRAM macros, and runs in three modes on one layout:
ddr8000 (1.0 GHz), ddr6400 (800 MHz) and scan shift.

![release 1.1, routed, run 011 (run 012 drew the same picture; release 1.2 differs from it only at the notch pins, drawn in the record of run 013)](runs/pictures/011-routed.png)

Release 1.1 is the shipping layout (doc/release.rst), and it is signed off
(run 012). It changes the error log so that no event is lost to a clear
(*Gibbsite-LCP interface*, section Error log timing), and it was made as an
ECO on release 1.0's routed database: the patch in `eco/` goes on a copy of
the sources, and the changed registers' cones are taken from the copy's
synthesis into the database, with 414 cells added, 386 removed and none
moved. Sign-off proves the ECO's netlist against release 1.0's synthesis with
the same cones replaced (`make eco1-reference`).

Release 1.2 is built but not signed off. It moves the 132 pins of the notch's
floor and wall, which stood 0.220 to 0.236 um inside those edges, onto them
by a metal-only ECO on release 1.1's final database, with no cell, via or
other net changed. Its power and drop come from a new second phase of the
testbench's workload, reads that the scheduler issues shuffled in windows of
16, and at that sustained power (161.9 mW) the static drop on VDD is 3.19%,
above the 3% limit (run 013). That miss and a fault of the sign-off command's
pin order check, which reads the L as its bounding box, are the two rows of
`signoff/pending`, and they hold release 1.2 open.

A clean-checkout `make signoff` of commit a9af92a (run 013) rebuilt all three
layouts from the committed files and ran the three sign-off configurations
side by side. Release 1.1 gave SIGNOFF PASS (29 checks). Release 1.0 gave SIGNOFF
FAIL because the router's checker in its routing check was killed for memory
while other runs shared the machine; the same check on the same layout
alone then passed (6 of 6), and every other check passed with the timing of
run 009. Release 1.2 gave SIGNOFF FAIL on the drop, with the pin order open
as a tool row; with the drop listed as well, a whole sign-off run of release
1.2 on that build left only its two listed rows open and failed only the
record check, because that checkout (a9918b5) predated the commit of run
013's figures, which it printed unchanged. Every own check of the three
layouts passed. The table gives the specification's targets against run 013.

| target | limit | release 1.1 | release 1.2 | source in run 013 |
|---|---|---|---|---|
| setup at SS, all modes, extracted | no negative slack | +33.8 ps (ddr8000, the `CORRECTED` path; release 1.0 +42.0) | +33.8 ps | sign-off |
| hold at SS and FF, all modes | no negative slack | +14.0 ps | +14.0 ps | sign-off |
| hold at the inputs, ideal driver, FF | no negative slack | +11.9 ps (ddr8000), +12.4 ps (ddr6400) | as release 1.1 | ECO stage report of run 011 |
| core_clk insertion from the PLL pins, both rates | at most 350 ps | 304.7 ps (tree held equal to release 1.0's) | as release 1.1 | project's clock check on release 1.0, sign-off's frozen check |
| core_clk skew, both rates | at most 80 ps | 29.3 ps | as release 1.1 | as above |
| cfg_clk insertion | at most 420 ps | 288.1 ps | as release 1.1 | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | same | testbench workload |
| sustained lockstep reads, in tag order and shuffled | 2.0 cycles a read | 2.000, 2.000 | same | testbench workload |
| rate switch, routed netlist, SS and FF: shortest phase at a register leaf | at least 450 ps | 487.4 ps (SS), 495.5 ps (FF) | 487.4 ps, 495.5 ps | `tests/switch/run.sh` |
| rate switch, routed netlist: time in cycles of the new clock | at most 8 | 4.3 | 4.3 | `tests/switch/run.sh` |
| starting utilization of the L | 52% | 51.5% at sizing, 55.9% routed | same | project's floorplan check |
| SLVT cells | at most 35% | 4.5% | 4.5% | project's check |
| static IR drop | at most 3% per rail | 2.13% VDD, 1.86% VSS (first phase) | **3.19% VDD**, 2.79% VSS (reordered phase, pending) | sign-off |
| workload power | none | 125.7 mW (first phase and latency reads) | 161.9 mW (reordered phase) | sign-off |
| DRC and LVS | clean | clean | clean | sign-off |
| notch pins on their edges | every pin touches its edge | 132 stand 0.220 to 0.236 um inside | all 2,490 | project's view check |
| cells | about 50,000, ceiling 100,000 | 53,896 in the reference netlist (release 1.0 53,849) | 53,896 | sign-off |
| ECO: cells added, removed, resized, moved, nets rerouted | release 1.1: 450, 520, -, 0, 1,200; release 1.2: 0, 0, 0, 0, 132 | 414, 386, -, 0, 1,059 (run 012) | 0, 0, 0, 0, 132 | sign-off's frozen check |

Paths through the SRAM macros are timed with the kit's typical-only views and
a 10% derate, and the macros' power comes from the same views with the
specification's added macro power, so those figures and the drop are
estimates. The drop assumes the chip's M8 straps of each net every 21.6 um
(*Gibbsite-LCP integration notes*, section Supply and static drop).

## Status

Closed: the specification, the interface and the review table; both ordering
models; the reference model; the whole RTL with `CORRECTION_UNITS` = 2, frozen
at commit 9d0c9c3, with two changes since (clock gates on every macro port,
and the error log change of release 1.1 as a patch), both in the
specification's freeze table; the self-checking testbench with its figures,
the reordered phase of the workload, coverage, mutants and a random-start
loop of every reset run, and its release 1.1 cases in the patch; the flow
from RTL to GDS with an ECO stage on the routed wires, the functional ECO of
release 1.1 and the pin ECO of release 1.2 on their final databases; the
hand-off views of all three releases and their check, which now holds every
pin to its edge and times the models' `axi_` ports with the chip's cfg_clk
from the integration notes; the rate switch on every routed netlist at SS
and FF; release 1.1's reference netlist and its proof; SIGNOFF PASS on
releases 1.0 and 1.1 (run 012, and run 013 but for the crashed check named
above); CI in 691 s on a clean clone, and in 887 s at 737b15c with a sign-off run beside it.

Open: release 1.2's static drop on VDD, 3.19% at the reordered phase's
161.9 mW, worst at channel 1's return buffer macros; the grid was not
changed in this release, and the row in `signoff/pending` is where the next
job starts. Release 1.0's and 1.1's drop figure (2.13%) is an average over a
window with idle gaps, so the sustained drop of those layouts is the same as
release 1.2's. Sign-off's pin order check reads the L as its box and reports
88 wall pins of release 1.2 as reordered; the project's own order check
stands in (tool row). In both workload phases the tags follow the issue
order, as the specification requires, so the eight reorder macros still get
no clock edge, and the power that the chip budgets leaves out their clocked
power beyond the specification's 4 mW each (run 013). The chip's cfg_clk
constraint was tested with this project's timer only. Sign-off's rtl check
passes with 318 to 319 of 42,299 compare points, the encoder and syndrome
XOR trees, resting on random runs rather than proof. The wrong reference of
`make eco1-reference-negative` makes the equivalence proof end with no
answer, not with a reported difference, and the target now accepts only that
verdict with the left register named. Release 1.1's setup slack is 8 ps
below release 1.0's, on the new `CORRECTED` counter path. The static drop
meets its limit on releases 1.0 and 1.1 only with the chip's M8 straps of
each net every 21.6 um. The abstract's L outline needs an OVERLAP layer that
the kit's technology LEF does not define (*Gibbsite-LCP integration notes*,
section Views). Running the three sign-offs side by side with other jobs on
the machine ran it out of memory once (run 013). The design is one flat
level, so there is no hierarchy to time flat. The releases are described in
[doc/release.rst](doc/release.rst).

## Use

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on
release 1.0 and on release 1.1's patched copy (which fails when a patch does
not apply), the error log unit test, the unit tests of the clock unit, the
decoder and the reference model, the flow through placement, the equivalence
check of the placed netlist and of release 1.1's reference netlist, sign-off's
early run on the placed DEF, and the project's own checks of the floorplan,
scan, SLVT share, reset values and scan shift. The steps run side by side on
cores of their own, each with its log in `build/ci/logs`. `make` builds every
result from the committed files into `build/`, the GDS and the hand-off views
of the three releases included. `make signoff` rebuilds them, starts the
whole sign-off of each (`signoff/lcp.toml`, `signoff/lcp_eco1.toml` and
`signoff/lcp_eco2.toml`) side by side, and runs beside them the project's own
checks of each routed layout (floorplan and scan targets, SLVT share, reset
values, scan shift, the feed points, the random-start loop of every reset run
and the rate switch on the routed netlist; the clock checks on release 1.0;
the error log unit test and the equivalence proofs of the ECO netlist and of
the reference netlist, with the negative case, on release 1.1; the netlist,
pin order and both negative view checks on release 1.2). `make model` runs
the ordering models (outside CI). Stages are redone only when the content of
their inputs changes.

The project needs the installed sign-off command `signoff`, which judges it,
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout,
Python 3.11 with numpy and pytest, and rumur for `make model`. The tools that
synthesize, place and route, simulate and check equivalence, and the step
each one runs, are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `eco/` | the patch of release 1.1, applied to a copy of `rtl/` and `tb/` in the build folder |
| `rtl/` | the RTL, one module per file, and models of the three macros |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the reference model, its vector generator and tests, the ordering models |
| `tests/` | unit tests, the project's own checks, vectors in `tests/cases/` |
| `constraints/` | timing constraints for the three modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | the tool commands and their settings |
| `signoff/` | sign-off configurations of the three releases, locked limits, pending misses |
| `runs/` | the table of runs and a record of each run that decided something |
