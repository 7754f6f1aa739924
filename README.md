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

![routed layout, run 008](runs/pictures/layout.png)

The design is **signed off** (release 1.0, doc/release.rst). A clean-checkout
`make signoff` of commit 56b016f (run 009) rebuilt the layout from the RTL,
gave SIGNOFF PASS with 28 checks in all three modes on one routed layout, and
every check of the project's own beside it passed. Its layout and figures are
those of run 008, whose layout also passed `signoff run --release`. The table
gives the specification's targets against those figures.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, extracted | no negative slack | +42.0 ps (ddr8000) | 008, sign-off |
| hold at SS and FF, all modes | no negative slack | +14.0 ps | 008, sign-off |
| hold at the inputs, ideal driver, FF | no negative slack | +11.9 ps (ddr8000), +12.4 ps (ddr6400) | 008, flow's report |
| core_clk insertion from the PLL pins, both rates | at most 350 ps | 304.7 ps | 008, project's clock check |
| core_clk skew, both rates | at most 80 ps | 29.3 ps (18.9 ps sign-off) | 008 |
| cfg_clk insertion | at most 420 ps | 288.1 ps | 008, project's clock check |
| port registers from the mean arrival | 25 ps planned, 50 ps bar | 9.6 ps | 008, project's clock check |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | 008, testbench workload |
| sustained lockstep reads | 2.0 cycles a read | 2.000 | 008, testbench workload |
| rate switch, RTL: shortest core_clk phase | at least 450 ps | 500 ps | 008, `tests/clocks/run.sh` |
| rate switch, routed netlist, SS and FF: shortest phase at a register leaf | at least 450 ps | 487.4 ps (SS), 495.5 ps (FF) | 009, `tests/switch/run.sh` |
| rate switch, routed netlist: time in cycles of the new clock | at most 8 | 4.3 | 009, `tests/switch/run.sh` |
| starting utilization of the L | 52% | 51.5% at sizing, 55.9% routed | 002, 008 |
| SLVT cells | at most 35% | 4.5% | 008, project's check |
| static IR drop | at most 3% per rail | 2.12% VDD, 1.86% VSS | 008, sign-off |
| workload power | none | 125.4 mW | 008, sign-off |
| DRC and LVS | clean | clean | 008, sign-off |
| cells | about 50,000, ceiling 100,000 | 53,849 after synthesis | 008 |

Paths through the SRAM macros are timed with the kit's typical-only views and
a 10% derate, and the macros' power comes from the same views with the
specification's added macro power, so those figures and the drop are
estimates. The drop assumes the chip's M8 straps of each net every 21.6 um
(*Gibbsite-LCP integration notes*, section Supply and static drop).

## Status

Closed: the specification, the interface and the review table; both ordering
models; the reference model; the whole RTL with `CORRECTION_UNITS` = 2, frozen
at commit 9d0c9c3 with one change since (clock gates on every macro port,
listed in the specification's freeze table); the self-checking testbench with
both figures, coverage, mutants and a random-start loop of every reset run;
the flow from RTL to GDS with an ECO stage on the routed wires, hold met at the
inputs with an ideal driver, and stages keyed by the content of their inputs;
the hand-off views and their check; the rate switch on the routed netlist at
SS and FF; SIGNOFF PASS and every own check in run 009.

Open: nothing in `signoff/pending`. The static drop meets its limit only
with the chip's M8 straps of each net every 21.6 um; with 43.2 um it was
3.49% (run 007), and denser M5 over the macros, which would lower it, left
router markers at one macro's pin edge. The abstract's L outline needs an
OVERLAP layer that the kit's technology LEF does not define, and the notch
pins stand 0.22 um inside the notch edges (*Gibbsite-LCP integration notes*,
section Views). The design is one flat level, so there is no hierarchy to time
flat. Release 1.0 is described in [doc/release.rst](doc/release.rst).

## Use

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, the unit tests of
the clock unit, the decoder and the reference model, the flow through
placement, the equivalence check of the placed netlist, sign-off's early run
on the placed DEF, and the project's own checks of the floorplan, scan, SLVT
share, reset values and scan shift. `make` builds every result from the
committed files into `build/`, the GDS and the hand-off views included,
`make signoff` rebuilds everything and runs the project's own checks of the
routed layout (floorplan and scan targets, SLVT share, reset values, scan
shift, the clock checks, the feed points, the random-start loop of every reset
run and the rate switch on the routed netlist) and then the whole sign-off,
and `make model` runs the ordering models (outside CI). Stages are redone only
when the content of their inputs changes.

The project needs the installed sign-off command `signoff`, which judges it,
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout,
Python 3.11 with numpy and pytest, and rumur for `make model`. The tools that
synthesize, place and route, simulate and check equivalence, and the step
each one runs, are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file, and models of the three macros |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the reference model, its vector generator and tests, the ordering models |
| `tests/` | unit tests, the project's own checks, vectors in `tests/cases/` |
| `constraints/` | timing constraints for the three modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | the tool commands and their settings |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `runs/` | the table of runs and a record of each run that decided something |
