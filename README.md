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

![release 2.0, routed, run 015, commit d6582c5](runs/pictures/015-release-2-0-routed.png)

Release 2.0 is the shipping layout. It is signed off by a clean-checkout
`make signoff` of commit d6582c5 (run 015): SIGNOFF PASS, 28 checks passed,
with frozen, antenna, rebuilt, levels, faults and record not applicable, and
every own check of the routed layout passed. Release 2.0 is a new
implementation of release 1.2's function: the error log change of
release 1.1 (*Gibbsite-LCP interface*, section Error log timing) is in `rtl/`
and `tb/`, the track step puts every notch pin on its edge, the workload has a
third, held phase in which every reorder macro is clocked, and the grid has M5
straps over the return buffer macros. Sign-off takes its power and drop from
that held phase, the block's highest sustained activity.

Releases 1.0, 1.1 and 1.2 rebuild and sign off from commit 21f7721, as
[doc/release.rst](doc/release.rst) gives. Release 1.1 was signed off in
runs 012 and 013 and shipped until release 2.0. Release 1.2 is not signed
off: its static drop on VDD is 3.19% at its reordered phase's power (run 013).
Release 1.0's whole sign-off passed again alone on run 013's build at commit
21f7721 (SIGNOFF PASS, 29 checks, run 014).

The table gives the targets for release 1.1 (run 013, commit a9af92a) and
release 2.0 (run 015, commit d6582c5).

| target | limit | release 1.1 | release 2.0 | source |
|---|---|---|---|---|
| setup at SS, all modes, extracted | no negative slack | +33.8 ps (release 1.0 +42.0) | +50.4 ps | sign-off |
| hold at SS and FF, all modes | no negative slack | +14.0 ps | +11.8 ps | sign-off |
| core_clk insertion, both rates | at most 350 ps | 304.7 ps | 312.4 ps | project's clock check |
| core_clk skew, both rates | at most 80 ps | 29.3 ps | 42.7 ps | as above |
| cfg_clk insertion | at most 420 ps | 288.1 ps | 281.0 ps | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | same | testbench workload |
| sustained lockstep reads: in tag order, shuffled, held | 2.0 cycles a read | 2.000, 2.000, - | 2.000, 2.000, 2.000 | testbench workload |
| rate switch, routed netlist: shortest phase, switch time | 450 ps, 8 cycles | 487.4 ps (SS), 495.5 ps (FF), 4.3 | 485.6 ps (SS), 494.7 ps (FF), 4.3 | `tests/switch/run.sh` |
| SLVT cells | at most 35% | 4.5% | 3.2% | project's check |
| workload power | none | 125.7 mW (first phase) | 203.7 mW (held phase); 125.7 first, 161.9 reordered | sign-off |
| static IR drop | at most 3% per rail | 2.13% VDD, 1.86% VSS (first phase) | 2.09% VDD, 1.95% VSS (held phase) | sign-off |
| DRC and LVS | clean | clean | clean | sign-off |
| notch pins on their edges | every pin touches its edge | 132 stand 0.220 to 0.236 um inside | every pin on its edge, view check passes | project's check |
| cells after synthesis | about 50,000, ceiling 100,000 | 53,849 (release 1.0) | 53,541 | synthesis report |

Paths through the SRAM macros are timed with the kit's typical-only views and
a 10% derate, and the macros' power comes from the same views with the
specification's added macro power, so those figures and the drop are
estimates. The drop assumes the chip's M8 straps of each net every 21.6 um
(*Gibbsite-LCP integration notes*, section Supply and static drop).

## Status

Closed: the specification, the interface and the review table; both ordering
models; the reference model; the RTL with `CORRECTION_UNITS` = 2, frozen at
commit 9d0c9c3, with three changes since (clock gates on every macro port,
the error log change of release 1.1, and that change folded into trunk), all
in the specification's freeze table; the self-checking testbench with its
three workload phases, coverage, mutants and a random-start loop of every
reset run; the flow from RTL to GDS with an ECO stage on the routed wires;
release 2.0 signed off from a clean checkout with every own check passing
(run 015); releases 1.0 and 1.1 signed off, rebuildable from commit 21f7721.

Open: release 1.2's drop (3.19%) stays its open row at commit 21f7721. In
sign-off's own bench run the held phase's reorder macro count is not made,
because the counting monitors are bound in the project's bench files only.
The chip's cfg_clk constraint was tested with this project's timer only.
Sign-off's rtl check passes with 318 of 42,309 compare points, the encoder
and syndrome XOR trees, resting on 20,000 random cycles rather than proof
(run 015; 319 in release 1.0). The abstract's L outline needs an OVERLAP layer that the kit's technology
LEF does not define. The macro power and the drop rest on the kit's
typical-only views. The design is one flat level, so there is no hierarchy to
time flat.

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
routed netlist, the unit tests and both negative view checks), side by side
only when the free memory holds both (*Implementation flow*, section Sign-off
run). `make -n signoff` prints the steps only. `make model` runs the ordering models (outside CI). Stages are redone
only when the content of their inputs changes.

The project needs the installed sign-off command `signoff`, which judges it,
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout,
Python 3.11 with numpy and pytest, and rumur for `make model`. The tools that
synthesize, place and route, simulate and check equivalence, and the step
each one runs, are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `rtl/` | the RTL, one module per file, and models of the three macros |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the reference model, its vector generator and tests, the ordering models |
| `tests/` | unit tests, the project's own checks, vectors in `tests/cases/` |
| `constraints/` | timing constraints for the three modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | the tool commands and their settings |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `runs/` | the table of runs and a record of each run that decided something |
