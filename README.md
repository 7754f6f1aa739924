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

![trunk (release 2.0), routed, run 014, commit 63daaf0](runs/pictures/014-trunk-routed.png)

Release 1.1 is the shipping layout and is signed off (runs 012 and 013). Its
error log change (*Gibbsite-LCP interface*, section Error log timing) was
made as an ECO on release 1.0's database. Release 1.2, which moved the notch
pins onto the notch's edges by a metal-only ECO, is not signed off: its
static drop on VDD is 3.19% at the workload's sustained power (run 013).
Releases 1.0 to 1.2 rebuild and sign off from commit 21f7721, as
[doc/release.rst](doc/release.rst) gives. Release 1.0's whole sign-off
passed again alone on run 013's build at that commit (SIGNOFF PASS, 29
checks, run 014).

Trunk is release 2.0, a new implementation of release 1.2's function: the
error log change is in `rtl/` and `tb/`, the track step puts every notch pin
on its edge, the workload has a third, held phase in which every reorder
macro is clocked, and the grid has M5 straps over the return buffer macros.
Release 2.0 is not signed off. Its layout has been routed, and only
sign-off's power and ir checks have run on it (run 014). No whole sign-off,
clean-checkout `make signoff`, hand-off view check or own check of the routed
layout has been run on trunk yet. The table gives the targets against
release 1.1 (run 013, commit a9af92a) and against trunk's development layout
(run 014, commit 63daaf0).

| target | limit | release 1.1 | trunk, release 2.0 | source |
|---|---|---|---|---|
| setup at SS, all modes, extracted | no negative slack | +33.8 ps (release 1.0 +42.0) | +31.2 ps, flow's report | sign-off (1.1), flow (trunk) |
| hold at SS and FF, all modes | no negative slack | +14.0 ps | +12.6 ps, flow's report | as above |
| core_clk insertion, both rates | at most 350 ps | 304.7 ps | not run | project's clock check |
| core_clk skew, both rates | at most 80 ps | 29.3 ps | not run | as above |
| cfg_clk insertion | at most 420 ps | 288.1 ps | not run | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | same | testbench workload |
| sustained lockstep reads: in tag order, shuffled, held | 2.0 cycles a read | 2.000, 2.000, - | 2.000, 2.000, 2.000 | testbench workload |
| rate switch, routed netlist: shortest phase, switch time | 450 ps, 8 cycles | 487.4 ps (SS), 495.5 ps (FF), 4.3 | not run | `tests/switch/run.sh` |
| SLVT cells | at most 35% | 4.5% | not run | project's check |
| workload power | none | 125.7 mW (first phase) | 203.7 mW (held phase) | sign-off |
| static IR drop | at most 3% per rail | 2.13% VDD, 1.86% VSS (first phase) | 2.09% VDD, 1.95% VSS (held phase) | sign-off |
| DRC and LVS | clean | clean | not run | sign-off |
| notch pins on their edges | every pin touches its edge | 132 stand 0.220 to 0.236 um inside | on their edges in the DEF; view check not run | project's check |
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
releases 1.0 and 1.1 signed off, rebuildable from commit 21f7721; the held
phase's drop under 3% on both rails on trunk's development layout (run 014).

Open: release 2.0 is not signed off. Its whole sign-off, the clean-checkout
`make signoff` that the release needs, its hand-off views and their check,
and the own checks of its routed layout have not been run. The memory that
the own checks need beside sign-off (`CHECKS_MEMORY_GIB`, 8 GiB) is an
estimate, not a measurement. The router takes the notch as an obstruction
and reports two markers for each notch pin; the flow counts them apart
(run 014), and sign-off's routing check has not yet been run on such a
layout of trunk. Release 1.2's drop (3.19%) stays its open row at commit
21f7721. In sign-off's own bench run the held phase's reorder macro count is
not made, because the counting monitors are bound in the project's bench
files only. The chip's cfg_clk constraint was tested with this project's
timer only. Sign-off's rtl check passes with about 319 of 42,300 compare
points, the encoder and syndrome XOR trees, resting on random runs rather
than proof. Setup slack stays about 8 ps below release 1.0's on the
`CORRECTED` counter path. The abstract's L outline needs an OVERLAP layer
that the kit's technology LEF does not define. The design is one flat level,
so there is no hierarchy to time flat.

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
only when the free memory holds both. `make -n signoff` prints the steps
only. `make model` runs the ordering models (outside CI). Stages are redone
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
