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

![release 1.1, routed, run 011 (run 012 drew the same picture)](runs/pictures/011-routed.png)

Release 1.1 is the shipping layout (doc/release.rst), and it is signed off.
It changes the error log so that no event is lost to a clear (*Gibbsite-LCP
interface*, section Error log timing), and it was made as an ECO on release
1.0's routed database: the patch in `eco/` goes on a copy of the sources, and
the changed registers' cones are taken from the copy's synthesis into the
database, with 414 cells added, 386 removed and none moved. Sign-off proves
the ECO's netlist against release 1.0's synthesis with the same cones
replaced, the netlist that the ECO implements (`make eco1-reference`). A
clean-checkout `make signoff` of commit b9c2d57 (run 012) rebuilt both
layouts from the committed files and gave SIGNOFF PASS on release 1.0 and on
release 1.1, in all three modes, with every own check of the project
passing on both layouts. The table gives the specification's targets against
release 1.1's figures from run 012.

| target | limit | release 1.1 | source in run 012 |
|---|---|---|---|
| setup at SS, all modes, extracted | no negative slack | +33.8 ps (ddr8000, the new `CORRECTED` path; release 1.0 +42.0) | sign-off |
| hold at SS and FF, all modes | no negative slack | +14.0 ps | sign-off |
| hold at the inputs, ideal driver, FF | no negative slack | +11.9 ps (ddr8000), +12.4 ps (ddr6400) | ECO stage report |
| core_clk insertion from the PLL pins, both rates | at most 350 ps | 304.7 ps (tree held equal to release 1.0's) | project's clock check on release 1.0, sign-off's frozen check |
| core_clk skew, both rates | at most 80 ps | 29.3 ps | as above |
| cfg_clk insertion | at most 420 ps | 288.1 ps | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | testbench workload |
| sustained lockstep reads | 2.0 cycles a read | 2.000 | testbench workload |
| rate switch, routed netlist, SS and FF: shortest phase at a register leaf | at least 450 ps | 487.4 ps (SS), 495.5 ps (FF) | `tests/switch/run.sh` |
| rate switch, routed netlist: time in cycles of the new clock | at most 8 | 4.3 | `tests/switch/run.sh` |
| starting utilization of the L | 52% | 51.5% at sizing, 55.9% routed | project's floorplan check |
| SLVT cells | at most 35% | 4.5% | project's check |
| static IR drop | at most 3% per rail | 2.12% VDD, 1.86% VSS | sign-off |
| workload power | none | 125.5 mW | sign-off |
| DRC and LVS | clean | clean | sign-off |
| cells | about 50,000, ceiling 100,000 | 53,896 in the reference netlist (release 1.0 53,849) | sign-off |
| ECO: cells added, removed, moved, nets rerouted | 450, 520, 0, 1,200 | 414, 386, 0, 1,059 | sign-off's frozen check |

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
specification's freeze table; the self-checking testbench with both figures,
coverage, mutants and a random-start loop of every reset run, and its release
1.1 cases in the patch; the flow from RTL to GDS with an ECO stage on the
routed wires, and the functional ECO of release 1.1 on the final database;
the hand-off views of both releases and their check; the rate switch on both
routed netlists at SS and FF; release 1.1's reference netlist and its proof;
SIGNOFF PASS on both releases and every own check of both layouts in run 012.

Open: sign-off's rtl check passes on both releases with 318 (release 1.1)
and 319 (release 1.0) of 42,299 compare points, the encoder and syndrome XOR
trees, resting on random runs rather than proof (its note, run 012). The
wrong reference of `make eco1-reference-negative` makes the equivalence proof
fail with no answer, not with a reported difference (run 012). Release 1.1's
setup slack is 8 ps below release 1.0's, on the new `CORRECTED` counter path.
The static drop meets its limit only with the chip's M8 straps of each net
every 21.6 um; with 43.2 um it was 3.49% (run 007), and denser M5 over the
macros, which would lower it, left router markers at one macro's pin edge.
The abstract's L outline needs an OVERLAP layer that the kit's technology LEF
does not define, and the notch pins stand 0.22 um inside the notch edges
(*Gibbsite-LCP integration notes*, section Views). The design is one flat
level, so there is no hierarchy to time flat. Both releases are described in
[doc/release.rst](doc/release.rst).

## Use

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on release 1.0 and on
release 1.1's patched copy (which fails when a patch does not apply), the error log unit test, the unit tests of
the clock unit, the decoder and the reference model, the flow through
placement, the equivalence check of the placed netlist and of release 1.1's
reference netlist, sign-off's early run
on the placed DEF, and the project's own checks of the floorplan, scan, SLVT
share, reset values and scan shift. `make` builds every result from the
committed files into `build/`, the GDS and the hand-off views included,
`make signoff` rebuilds both releases and runs the project's own checks of
each routed layout (floorplan and scan targets, SLVT share, reset values, scan
shift, the feed points, the random-start loop of every reset run and the rate
switch on the routed netlist; the clock checks on release 1.0; the error log
unit test and the equivalence proofs of the ECO netlist and of the reference
netlist on release 1.1) and the whole sign-off of
each (`signoff/lcp.toml` and `signoff/lcp_eco1.toml`),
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
| `doc/` | specification, interface, design review, integration notes, release notes |
| `eco/` | the patch of release 1.1, applied to a copy of `rtl/` and `tb/` in the build folder |
| `rtl/` | the RTL, one module per file, and models of the three macros |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the reference model, its vector generator and tests, the ordering models |
| `tests/` | unit tests, the project's own checks, vectors in `tests/cases/` |
| `constraints/` | timing constraints for the three modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | the tool commands and their settings |
| `signoff/` | sign-off configurations of both releases, locked limits, pending misses |
| `runs/` | the table of runs and a record of each run that decided something |
