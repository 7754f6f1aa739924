# Gibbsite-LCP

Gibbsite-LCP is the ECC data path of one lockstep pair of DDR5 RDIMM channels
in a server memory controller. It takes read bursts from two DFI 1:4 PHYs,
aligns the two halves of each lockstep burst, corrects them with a
Reed-Solomon code of twenty 8-bit symbols (one symbol, or a failed device and
one symbol, or one symbol of a mirrored half), and returns 64-byte lines to
the host in tag order. Host writes are encoded and driven to both PHYs. The
block is one flat level, `lcp`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with
about 53,000 cells and 19 SRAM macros, and runs in three modes on one layout:
ddr8000 (1.0 GHz), ddr6400 (800 MHz) and scan shift.

![release 2.1, routed, run 018, commit 68b83ba](runs/pictures/018-release-2-1-routed.png)

Release 2.1 is the shipping layout. It is signed off by a clean-checkout
`make signoff` of commit 68b83ba (run 018): SIGNOFF PASS, 28 checks passed,
with frozen, antenna, rebuilt, levels, faults and record not applicable. At
the release bars it is not signed off. A clean-checkout `make signoff` with
`--release` of commit 9e9681d (run 019), with release 2.1's RTL and the same
layout byte for byte, gave SIGNOFF FAIL on the mutants check alone (25 of 30
mutants caught, 83.3% against 85%), with the other 28 checks and every own check
of the routed layout passing. Two of the five surviving mutants hold a register
clock gate open and change no output. The monitor that catches them must look
inside the design, which sign-off forbids in the design's bench, and sign-off's
analysis that would set such mutants aside does not run on a design of this
size. The miss stands as a row of the command in `signoff/pending`, and the
three other survivors are proved to change no output that the interface
specifies. Release 2.1 has release 2.0's function with 42
register clock gates in the RTL (*Gibbsite-LCP specification*, section
Register clock gating), which take a third off the flip-flops' and clock
tree's power in every workload phase, and its RTL is proved equal to release
2.0's unit by unit (run 019). Its hold repair may use the kit's delay cells,
and the buffer that the tree builder puts behind each macro clock gate is
taken out. The goal of halving release 2.0's hold buffers was missed after
three attempts (run 017): release 2.1 has 5,339 of them against 5,297, in 22%
less area.

Release 2.0 (run 015, commit d6582c5) shipped before it and still rebuilds and
signs off from its commit, as [doc/release.rst](doc/release.rst) gives.
Releases 1.0, 1.1 and 1.2 rebuild and sign off from commit 21f7721. Release
1.2 is not signed off: its static drop on VDD is 3.19% at its reordered
phase's power (run 013).

The table gives the targets for release 2.0 (run 015, commit d6582c5) and
release 2.1 (run 018, commit 68b83ba). Run 019 (commit 9e9681d) gave the same
figures for release 2.1.

| target | limit | release 2.0 | release 2.1 | source |
|---|---|---|---|---|
| setup at SS, all modes, extracted | no negative slack | +50.4 ps | +55.4 ps | sign-off |
| hold at SS and FF, all modes | no negative slack | +11.8 ps | +10.2 ps | sign-off |
| core_clk insertion, both rates | at most 350 ps | 312.4 ps | 326.5 ps | project's clock check |
| core_clk skew, both rates | at most 80 ps | 42.7 ps | 30.6 ps | as above |
| cfg_clk insertion | at most 420 ps | 281.0 ps | 307.4 ps | as above |
| read latency, no contention | at most 13 cycles | 11, and 13 for a failed-device read | same | testbench workload |
| sustained lockstep reads: in tag order, shuffled, held | 2.0 cycles a read | 2.000, 2.000, 2.000 | same | testbench workload |
| rate switch, routed netlist: shortest phase, switch time | 450 ps, 8 cycles | 485.6 ps (SS), 494.7 ps (FF), 4.3 | 484.3 ps (SS), 495.6 ps (FF), 4.3 | `tests/switch/run.sh` |
| SLVT cells | at most 35% | 3.2% | 5.3% | project's check |
| workload power: first, reordered, held phase | none | 125.7, 161.9, 203.7 mW | 116.0, 152.2, 193.0 mW | sign-off |
| flip-flops and clock tree: first, reordered, held | release 2.1's goal: 25% lower in the first phase, lower in the others | 23.8, 26.5, 26.4 mW | 15.5, 18.5, 17.4 mW | sign-off, split by `flow/ir_split.py` |
| static IR drop | at most 3% per rail | 2.09% VDD, 1.95% VSS (held phase) | 2.09% VDD (14.65 mV), 1.95% VSS (13.63 mV) (held phase) | sign-off |
| DRC and LVS | clean | clean | clean | sign-off |
| hold buffers | release 2.1's goal: half of release 2.0's | 5,297, 460.1 um2 | 5,339, 357.2 um2 (goal missed) | `make hold-buffers` |
| cells after synthesis | about 50,000, ceiling 100,000 | 53,541 | 52,928 | synthesis report |
| standard cells and their area in the final layout, without fill, taps and decap | none | 67,318, 10,010.4 um2 | 67,604, 9,884.3 um2 | sign-off (placed_cells, cell_area_um2) |

Paths through the SRAM macros are timed with the kit's typical-only views and
a 10% derate, and the macros' power comes from the same views with the
specification's added macro power, so those figures and the drop are
estimates. The drop assumes the chip's M8 straps of each net every 21.6 um
(*Gibbsite-LCP integration notes*, section Supply and static drop). The first
and reordered phases' power comes from `signoff run --only power` on run 018's
build folder with the window moved, since the whole sign-off takes the held
phase alone.

## Status

Closed: the specification, the interface and the review table; both ordering
models; the reference model; the RTL with `CORRECTION_UNITS` = 2, frozen at
commit 9d0c9c3, with four changes since (clock gates on every macro port, the
error log change of release 1.1, that change folded into trunk, and the
register clock gates of release 2.1), all in the specification's freeze
table; the self-checking testbench with its three workload phases, coverage,
mutants and a random-start loop of every reset run, whose held phase counts
the lines through the reorder macros from the pins in sign-off's own run; the
own test of the register gates (`tests/gating`), with its bounds in the
specification, a check of every gate's edges against its enable and three
negative cases, also an extra bench of sign-off's mutants check; proofs of
release 2.1's RTL against release 2.0's and of the three older survivors
(`make proofs-release20`, `make proofs-mutants`, run 019); the flow from RTL to
GDS with an ECO stage on the routed wires; release 2.1 signed off from a clean
checkout (run 018), and every own check passing in one clean run (run 019);
release 2.0 signed off (run 015) and rebuildable from commit d6582c5; releases
1.0 and 1.1 signed off, rebuildable from commit 21f7721; `flow/ir_split.py`'s
path sums equal to the drop check's; report targets that leave a build's stage
keys alone.

Open: release 2.1 fails sign-off's release bar for mutants, 25 of 30 caught
by the design's bench (83.3% against 85%, run 019), because two drawn mutants
hold a register clock gate open, which changes no output, and the design's
bench may not look inside the design (`signoff/pending`, a row of the
command). Release 2.1's hold buffer goal (at most 2,648 cells and 230.1 um2) is
missed after three attempts, at 5,339 cells and 357.2 um2, limited by the DFI
inputs' constraints, the gated write queue's late subtree and the macro clock
after the mean (run 017). The tree step's setup repair takes the kit's delay
cells for port buffers, which cost the `axi_` group 101.5 ps of its setup
slack in release 2.1's views (now 76.3 ps), and is left for a later release
(*Implementation flow*, section Back end). The proofs against release 2.0
assume that each gated register loads exactly when its gate's enable is high,
which the gating test checks in the workload only. Release 1.2's drop (3.19%)
stays its open row at commit 21f7721. The chip's cfg_clk constraint was
tested with this project's timer only. Sign-off's rtl check rests on random
cycles for the encoder and syndrome XOR trees (319 of 41,936 compare points
rest on 20,000 random cycles, runs 018 and 019). The abstract's L outline
needs an OVERLAP layer that the kit's technology LEF does not define. The
macro power and the drop rest on the kit's typical-only views. The design is
one flat level, so there is no hierarchy to time flat.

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
run). `make -n signoff` prints the steps only. `make model` runs the ordering models, and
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
| `tb/` | the top-level testbench and its test plan |
| `model/` | the reference model, its vector generator and tests, the ordering models |
| `tests/` | unit tests, the project's own checks, vectors in `tests/cases/` |
| `constraints/` | timing constraints for the three modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | the tool commands and their settings |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `runs/` | the table of runs and a record of each run that decided something |
