Run 013: release 1.2, notch pins on their edges, cfg_clk at the chip, power from reordered reads
================================================================================================

A clean checkout of commit a9af92a, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record``. It rebuilt releases 1.0, 1.1 and 1.2 from
the committed files, wrote the hand-off views of all three, started the three
sign-off runs side by side and ran every own check beside them.

The run took 121 minutes, and every own check of the three layouts passed
(random starts 32 of 32 on releases 1.0 and 1.1, rate switch 12 of 12 on all
three, both proofs and the negative proof of release 1.1, release 1.2's
netlist, order and negative view checks). The verdicts:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict in run 013
   * - ``signoff/lcp.toml``, release 1.0
     - SIGNOFF FAIL, 27 passed; routing could not run, since the router's checker on one tile was killed for memory (exit -9, the kernel's out-of-memory killer, while three sign-offs and other jobs shared the machine). The same check alone on the same layout then passed, 6 of 6 (``build/signoff/lcp_routing_again``). Its timing is run 009's to the picosecond (setup +42.0 ps, hold +14.0 ps), with a drop of 2.13% at 125.7 mW over its new window.
   * - ``signoff/lcp_eco1.toml``, release 1.1
     - SIGNOFF PASS, 29 checks; setup +33.8 ps, hold +14.0 ps, drop 2.13%, 125.7 mW
   * - ``signoff/lcp_eco2.toml``, release 1.2
     - SIGNOFF FAIL, 27 passed; ir failed (3.19% on VDD), and frozen open on its tool row. Setup +33.8 ps, hold +14.0 ps, DRC, LVS and routing clean. With the drop listed in ``signoff/pending`` after this run, a whole sign-off of release 1.2 on the same build (commit a9918b5, which differs from a9af92a in that list, the CI rule and documents) left frozen and ir open on their rows and passed every other check but record, which failed (``runs/signoff.csv has no row for lcp_eco2``) because that checkout predated the commit of this run's figures. It printed the same figures (161.88 mW, setup +33.8 ps, hold +14.0 ps, drop 3.19%), and a record check cannot run on its own (``--only record``: no figure).

``--record`` wrote the figures of all three configurations into
``runs/signoff.csv``. Release 1.0's power moved from 125.45 to 125.67 mW,
because its window now ends where the reordered phase starts instead of at
the end of the run.

Why the notch pins stood inside
-------------------------------

The floorplan puts every pin 0.2 um long with one end on its edge, the notch
pins too. They moved in the back end, before the clock tree, in
``flow/snap_tracks.tcl``. That step moves each port onto a free track and
then asks that the pin's box, grown on every side by the layer's wide-metal
spacing and one pitch, lie inside the L. Growth past the die's outer edges is
clipped to the die's box, but the notch's edges lie inside that box and were
not clipped. Every notch pin failed the test and took the first step that
passed, its half length plus the growth:

.. list-table::
   :header-rows: 1

   * - layers
     - wide spacing
     - pitch
     - pin moved in
     - pins
   * - M4, M5
     - 72 nm
     - 48 nm
     - 100 + 72 + 48 = 220 nm
     - 54 on M4 (wall), 14 on M5 (floor)
   * - M6, M7
     - 72 nm
     - 64 nm
     - 100 + 72 + 64 = 236 nm
     - 53 on M6 (wall), 11 on M7 (floor)

The script's comment gives the reason: the router was taken to treat the
notch as a wide obstruction. Sign-off's routing check, which runs the router's
checker afresh, passed on release 1.2 with every pin on its edge (6 of 6), and
so did its DRC and LVS, so the assumption does not hold. A re-spin can clip the
growth at the notch's edges as at the outer ones. Release 1.0's script stays
as it is, since make rebuilds release 1.0 from it.

The ECO
-------

``flow/eco_pins.tcl`` runs on release 1.1's final database, places each of
the 132 pins again at the same size on the same layer, shifted onto its edge,
and appends one wire on that layer and track to its net, from the inner end of
the old shape to the edge::

    pins: 132 ports moved onto the notch's edges, 132 nets joined

The goals were set in ``signoff/lcp_eco2.toml`` before the run: no cell
added, removed, resized or moved, and at most the 132 notch nets rerouted,
since each gains one wire on its own track, where no other net runs. Sign-off's
frozen check against release 1.1's DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - run 013
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 132
     - 132
   * - frozen items
     -
     - 22 of 23 passed: ports, netlist, placement, base layers, clock tree, outline and the 16 frozen layers; pin order open (below)

The frozen table keeps ports, netlist, placement, base layers, clock tree,
pin order and outline. Its ``layers`` key holds the named layers unchanged, so
it names every layer but M4 to M7 (a first trial that named M4 to M7 failed on
exactly the 132 new wires). The GDS agrees: ``make eco2-layers`` finds 8 of 41
layer and datatype pairs changed, the drawn and pin shapes of M4 to M7 alone,
and the drawn metal grows by 0.285 um2 on M4, 0.074 on M5, 0.399 on M6 and
0.083 on M7, the 0.22 or 0.24 um of wire between each old pin and its edge.

Pin order is the one item left open. The command reads the die as its box, so
it counts the 107 pins on the notch's wall (x = 124.416 um) as top-edge pins
and orders them by x. Before the ECO the M6 pins stood at x = 124.08 and the
M4 pins at 124.096, and now all stand at 124.316, so the command reports 88 of
them as reordered although none moved along the wall. The row in
``signoff/pending`` starts with 'tool:'. ``tests/checks/pin_edges.py
--start-def`` stands in for it in ``make eco2-final-checks``: it orders the
pins along each edge of the L by the pin table's groups and compares release
1.1's DEF with release 1.2's::

    order along the edges of the L stands: north 1037, notch_floor 25, notch_wall 107, south 642, south_notch 642, west 37

It failed on a copy of the DEF with two wall pins swapped (``notch_wall: 2
pins change place along the edge``).

View check
----------

The view check now asks that every signal pin of the abstract touch the edge
that the pin table gives its group. On release 1.1's abstract it fails, as
``make eco2-pin-edges-negative`` requires, on exactly the 132 pins that the
ECO moved and on no others::

    off edge: axi_araddr[0] on M6 stands 0.236 um off the notch's vertical edge
    off edge: axi_araddr[10] on M6 stands 0.236 um off the notch's vertical edge
    off edge: axi_araddr[11] on M4 stands 0.220 um off the notch's vertical edge
    2358 of 2490 signal pins touch the edge that the pin table gives them, 132 do not

Releases 1.0 and 1.1 keep it as a listed miss (``16 passed, 0 failed, 1
listed misses``), and a listed miss that passed would fail. On release 1.2
it passes with no miss listed (``16 passed, 0 failed``).

The notch's inner corner before and after, drawn from this run's DEFs
(``make eco2-pictures``):

.. image:: pictures/013-notch-corner-1-1.png

.. image:: pictures/013-notch-corner-1-2.png

cfg_clk in the models
---------------------

The model writer puts out no generated clock, and the ``axi_`` arcs of every
model relate to the root clock pin. A Liberty ``generated_clock`` group added
to a copy of a model by hand (``divided_by : 2``, and ``edges (1, 2, 5)``) was
read without a warning by the flow's timer and by OpenSTA, and neither made
the clock from it. The models therefore stay as written, and the integration
notes give the chip one command for each functional mode, a generated clock
on the instance's root clock pin. The view check now reads that block from
the notes and times every model with it, and cfg_clk must then have the
block's period:

.. list-table::
   :header-rows: 1

   * - model, release 1.2
     - ``axi_`` setup, block / model (ps)
     - ``axi_`` hold, block / model (ps)
   * - ddr8000 slow
     - 175.9 / 175.6
     - 43.2 / 43.2
   * - ddr8000 typical
     - 273.9 / 273.7
     - 22.8 / 22.8
   * - ddr8000 fast
     - 328.8 / 328.6
     - 11.9 / 11.9
   * - ddr6400 slow
     - 296.8 / 296.5
     - 44.1 / 44.1
   * - ddr6400 typical
     - 394.5 / 394.3
     - 23.4 / 23.4
   * - ddr6400 fast
     - 449.3 / 449.2
     - 12.4 / 12.4

Without the notes' block (``make eco2-notes-negative``) the ddr8000 slow
model fails on ``axi_`` alone::

    cfg_clk has a period of 1000.0 ps in the context and 2000.0 ps in the block
    axi_ setup: the model gives -456.3 ps against the block's 175.9 ps, 632.2 ps apart

The constraint was tried with this project's timer only, not with another
chip-level timer.

Reordered workload and power
----------------------------

The workload run's second phase issues 1,000 lockstep reads at the full rate,
shuffled in windows of 16, with the first phase's error rate and PHY delays.
The tags follow the issue order, because the specification's Tags section
places a read whose tag is out of sequence on the expected lines and returns
it as a mismatch. The phase prints::

    FIGURE cycles_per_read_reordered 2.000
    FIGURE reorder_start_ns 4712.601
    FIGURE reorder_end_ns 6750.501

The first phase and its figures are unchanged (``cycles_per_read`` 2.000,
``read_latency`` 13), and the bench's twelve runs took 1.9 s together.

Releases 1.0 and 1.1 take their power from the run's start to the reordered
phase (``to_ns = "reorder_start_ns"``), the first phase and the latency reads,
which is the window of their recorded figures. Release 1.2 takes the
reordered phase alone (``from_ns = "reorder_start_ns"``, ``to_ns =
"reorder_end_ns"``), as the release asks. That window streams reads in every
cycle, while the first holds the latency reads' idle gaps too, so its power is
higher:

.. list-table::
   :header-rows: 1

   * - power by kind (mW, TT)
     - release 1.1, first phase and latency reads, 4,452 ns
     - release 1.2, reordered phase, 2,047 ns
   * - macro clock pins
     - 25.73
     - 53.88
   * - macro power added by the specification
     - 64.00
     - 64.00
   * - macro data pins
     - 0.65
     - 1.38
   * - macro leakage
     - 2.45
     - 2.45
   * - flip-flops
     - 17.52
     - 20.00
   * - clock tree
     - 6.31
     - 6.54
   * - combinational cells (hold buffers)
     - 9.01 (1.96)
     - 13.64 (2.38)
   * - total
     - 125.68
     - 161.88
   * - internal, switching, leakage
     - 47.48, 11.68, 2.52
     - 78.90, 16.46, 2.52

Sign-off counts the window on the netlist's own run of the workload, from
4,451.6 to 6,498.5 ns for release 1.2, since the gate-level run's reset and
clock start differ from the RTL bench's by some cycles. Both columns say ``8
of 19 macros have no clock toggle in the workload``: the reorder macros.

The eight reorder macros still get no clock edge in the reordered phase: each
draws 0 W of internal power in sign-off's instance report, as in run 012. The
shuffle cannot change that, because with the tags in issue order and each
PHY returning in acceptance order every line arrives as the head of the
reorder buffer and passes through the bypass register. A line goes into the
macros only when it arrives before the line ahead of it has left, as when the
host stalls or a mirrored read on one channel overtakes one on the other, and
a phase of lockstep reads at the full rate with fixed PHY delays has no such
case. The power that the chip budgets for release 1.2 therefore still leaves
out the reorder macros' clocked power, beyond the specification's 4 mW each.

Static drop
-----------

At release 1.2's power the static drop on VDD is 3.19% (22.3 mV), above the
3% limit, and on VSS 2.79% (19.5 mV)::

    fail drop/VDD: 3.1909 % (at most 3), 22.3 mV at u_return_buffer1.g_bank[0].u_sram.u_macro (241.936, 32.64)

The drop accrues at the return buffer macros, which take a read and a write
in every cycle of the phase: 22.3 mV at the east end of channel 1's row in
the south-east corner, 19.5 mV at channel 0's row in the west, against
6.5 mV at the reorder macros and 3.8 mV at the region table. Release 1.1's
2.13% (14.9 mV) at the same place is an average over a window that includes
the idle gaps of the latency reads, so the sustained drop of releases 1.0 and
1.1 is the same as release 1.2's.

The grid is release 1.1's and was not changed in this release. The row stands
in ``signoff/pending`` with its figure and place, for the next job.

Other checks
------------

``make eco2-final-checks`` passed: the floorplan and SLVT checks of the
final DEF (4.5% SLVT), release 1.2's netlist byte for byte equal to release
1.1's, the feed points, and the pin order above. The rate switch ran on
release 1.2's routed netlist and SPEF at SS and FF and passed 12 of 12 (487.4
ps and 495.5 ps shortest phase, 4.3 cycles). ``make eco2-notes-negative`` and
``make eco2-pin-edges-negative`` passed as described.

CI
--

CI took 1,528 s at 3451eae. Measured step by step on a clean clone (pinned to
8 cores, on a machine loaded by other runs), the two function runs took 445 s
and 441 s, mostly mutants, and the early run 361 s, while the unit tests,
placement, both proofs and the placed checks took 13 to 106 s each. The growth
from 1,037 s came from the release 1.1 function run (about 440 s) and the
reference proof (about 105 s). ``make ci`` now runs the steps side by side on
cores of their own with as many threads: the two function runs on four cores
each, placement on seven and then the early run on five beside the proofs and
the placed checks on two. A clean-clone CI with an empty HOME passed in 691 s
against 1,584 s for the old order, on the same loaded machine, with every
check and its outputs unchanged. ``.ci/run`` on a clean clone of 737b15c,
with a sign-off run of release 1.2 beside it, passed in 887 s (function 536 s,
function-eco1 531 s, place 122 s, then early 761 s on five cores).

``make eco1-reference-negative`` now passes only on the checker's own
not-proved verdict whose diagnosis names ``u_error_log.corrected_count[0]``.
In this run::

    proof outcome: not proved (exit 2), the diagnosis names u_error_log.corrected_count[0]

Not run
-------

Release 1.2's netlist is release 1.1's, compared byte for byte by ``make
eco2-final-checks``, so its random-start loop, error log unit test and
equivalence proofs were not run again on it. Sign-off's own comparisons of
that netlist ran in full.
