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

![placed layout, run 002](runs/pictures/002-placed.png)

The design is **not signed off**. The table gives the specification's targets
against the latest figures, each with the run that measured it. Figures are
from commit fa57801 unless the run says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| read latency, no contention | at most 13 cycles | 11 (13 for a failed-device read, which waits for a correction unit) | testbench workload, `make ci` |
| sustained lockstep reads | 2.0 cycles a read | 2.000 | testbench workload, `make ci` |
| rate switch: shortest core_clk phase | at least 450 ps | 500 ps | `tests/clocks/run.sh` |
| rate switch: time in cycles of the new clock | at most 8 | 4.37 (to clk_a), 3.69 (to clk_b) | `tests/clocks/run.sh` |
| cells | about 50,000, ceiling 100,000 | 53,866 | run 002 |
| starting utilization of the L | 52% | 51.5% at sizing, 54.1% placed | run 002 |
| setup at SS, placed, ddr8000 | no negative slack | +38.0 ps | run 002 |
| setup at SS, placed, ddr6400 | no negative slack | +108.0 ps | run 002 |
| SLVT cells | at most 35% | 5.7% placed | run 002 |
| core_clk insertion from the PLL pins | at most 350 ps | 344 ps (trial tree) | run 003 |
| core_clk skew | at most 80 ps | 64.5 ps (trial tree) | run 003 |
| cfg_clk insertion | at most 420 ps | 277 ps (trial tree) | run 003 |
| port registers from the mean arrival | 25 ps planned, 50 ps bar | 36.8 ps (trial tree) | run 003 |
| setup and hold after routing, SS and FF, all modes | no negative slack | not yet measured | open |
| static IR drop | at most 3% per rail | not yet measured | open |
| DRC and LVS | clean | not yet run | open |

## Status

Closed: the specification, the interface and the review table; both ordering
models; the reference model; the whole RTL with `CORRECTION_UNITS` = 2; the
self-checking testbench with both figures; mutants; the clock unit test; the
flow through placement at 1.0 GHz with setup met in both rates; equivalence
of the placed netlist with the RTL; sign-off's early run.

Open: routing, the full sign-off run in all three modes, power and IR drop,
DRC and LVS, the hand-off views, and RTL freeze. Every known miss stands in
`signoff/pending` with its figure and cause.

## Use

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs sign-off's lock, design, bench and mutants checks, the unit tests of
the clock unit, the decoder and the reference model, the flow through
placement, the equivalence check of the placed netlist, sign-off's early run
on the placed DEF, and the project's own checks of the floorplan, scan, SLVT
share, reset values and scan shift. `make` builds every result from the
committed files into `build/`, and `make model` runs the ordering models
(outside CI).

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
