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

![routed layout, run 004](runs/pictures/layout.png)

The design is **not signed off**. The whole sign-off run on the routed layout
(run 004, commit 859613c) passed 27 checks in all three modes and failed one,
the static IR drop. The table gives the specification's targets against the
latest figures, each with the run that measured it.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, all modes, extracted | no negative slack | +58 ps (ddr8000) | 004, sign-off |
| hold at SS and FF, all modes | no negative slack | +11 ps (scan_shift at FF) | 004, sign-off |
| core_clk insertion from the PLL pins, both rates | at most 350 ps | 313 ps | 004, project's clock check |
| core_clk skew, both rates | at most 80 ps | 32 ps | 004, project's clock check |
| cfg_clk insertion | at most 420 ps | 286 ps | 004, project's clock check |
| port registers from the mean arrival | 25 ps planned, 50 ps bar | 17.0 ps | 004, project's clock check |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | testbench workload |
| sustained lockstep reads | 2.0 cycles a read | 2.000 | testbench workload |
| rate switch: shortest core_clk phase | at least 450 ps | 500 ps | `tests/clocks/run.sh` |
| rate switch: time in cycles of the new clock | at most 8 | 4.37 (to clk_a), 3.69 (to clk_b) | `tests/clocks/run.sh` |
| starting utilization of the L | 52% | 51.5% at sizing, 55.9% routed | 002, 004 |
| SLVT cells | at most 35% | 4.9% | 004 |
| static IR drop | at most 3% per rail | **7.4% VDD, 5.1% VSS** | 004, sign-off (open) |
| DRC and LVS | clean | clean (sign-off) | 004 |
| cells | about 50,000, ceiling 100,000 | 53,866 after synthesis | 002 |

Paths through the SRAM macros are timed with the kit's typical-only views and
a 10% derate, and the macros' power comes from the same views, so those
figures are estimates.

## Status

Closed: the specification, the interface and the review table; both ordering
models; the reference model; the whole RTL with `CORRECTION_UNITS` = 2, frozen
at commit 9d0c9c3; the self-checking testbench with both figures, coverage and
mutants; the clock unit test; the flow from RTL to GDS with timing met in all
three modes at every corner; equivalence, gate simulation, crossings, DRC and
LVS at sign-off; the hand-off views.

Open: the static IR drop (7.4% against 3%, at the SRAM macros). Denser M5
straps over the macros brought it to 6.1% in run 005, which is not yet in the
flow. The random-start run of the testbench fails for one seed on an assertion
that fires before the first reset. Both are listed in `signoff/pending`. The
design is one flat level, so there is no hierarchy to time flat.

## Use

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, the unit tests of
the clock unit, the decoder and the reference model, the flow through
placement, the equivalence check of the placed netlist, sign-off's early run
on the placed DEF, and the project's own checks of the floorplan, scan, SLVT
share, reset values and scan shift. `make` builds every result from the
committed files into `build/`, the GDS and the hand-off views included,
`make signoff` rebuilds everything and runs the whole sign-off with the
project's own checks of the routed layout, and `make model` runs the ordering
models (outside CI).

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
