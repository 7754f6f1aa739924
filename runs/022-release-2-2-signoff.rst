Run 022: release 2.2, clean-checkout make signoff
=================================================

A fresh clone of commit d304e03, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--record`` in 124 min (05:44 to 08:00). Its
``rtl/`` and ``tb/`` are release 2.1's. The final DEF is byte for byte layout
C's of run 021.

.. image:: pictures/022-release-2-2-routed.png

Verdict
-------

::

    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of sign-off's report::

    PASS  equiv        6 of 6 items passed, 526 s
    PASS  bench        17 of 17 items passed, 2043 s
    PASS  coverage     3 of 3 items passed, 2217 s
    PASS  power        5 of 5 items passed, 2235 s
    PASS  slack        84 of 84 items passed, 2533 s
    PASS  ir           2 of 2 items passed, 2544 s
    PASS  gatesim      24 of 24 items passed, 3710 s
    PASS  drc          3 of 3 items passed, 4458 s
    PASS  mutants      2 of 2 items passed, 4864 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Every own check of the routed layout passed in the run, beside sign-off: the
floorplan and scan targets (9 of 9, utilization 55.9%), the SLVT share
(4.0%), reset values (130 of 130), scan shift (49 of 49), the clock unit test
at 1000 and 952 ps (504 of 504), the clock check (30 of 30), the feed points,
the random-start loop (32 of 32), the rate switch on the routed netlist (24 of
24), the unit tests (40,176 decoder cases, the error log, the reference
model, the gating test and its three negatives, the held phase's negative)
and both negative view checks. The hand-off views passed the view check, 21
of 21.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - ddr8400
     - +41.0
     - +151.3
     - +28.9
     - +11.0
   * - ddr8000
     - +65.0
     - +165.7
     - +28.9
     - +11.0
   * - ddr6400
     - +113.9
     - +236.4
     - +28.9
     - +11.0
   * - scan_shift
     - +65.0
     - +238.1
     - +28.9
     - +11.0

Release 2.1's layout had +12.7 ps of setup at ddr8400 (run 020). Sign-off's
clock figures: latency 314.3 ps, skew 21.7 ps, port registers within 10.5 ps
of the mean. The project's clock check: core_clk insertion 330.4 ps (clk_a)
and 331.1 ps (clk_b) at SS, skew 28.1 ps, cfg_clk insertion 316.4 and 317.1
ps, port registers within 9.5 ps of the mean.

Rate switch on the routed netlist, the shortest core_clk phase at the far leaf
and the longest switch in cycles of the new clock:

.. list-table::
   :header-rows: 1

   * - switch
     - SS
     - FF
     - longest switch
   * - ddr8400 to ddr6400, and back
     - 452.9 ps, 452.9 ps
     - 469.0 ps, 469.0 ps
     - 3.62, 4.42 cycles
   * - ddr8000 to ddr6400, and back
     - 476.9 ps, 476.9 ps
     - 493.0 ps, 493.0 ps
     - 3.76, 4.30 cycles

The shortest phase is the same in every window with and without a switch, so
the switch itself makes no phase shorter than clk_a's own high phase after the
tree. At 952 ps that leaves 2.9 ps for the PLL's duty error at SS
(*Gibbsite-LCP specification*, section Speed grades).

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - phase (mW)
     - ddr8400
     - ddr8000
     - goal at ddr8400
   * - first
     - 119.12
     - 116.60
     - at most 121.8
   * - reordered
     - 157.17
     - 152.82
     - at most 159.8
   * - held
     - 199.87
     - 193.48
     - at most 202.6

The held phase at ddr8400 is this run's. The other five come from ``signoff
run --only power`` on this run's build, each in a copy of the configuration
with the window moved and, for ddr8000, the bench's clk_a at 1.0 ns and the
power mode ddr8000. The static drop at the held phase is 15.1 mV on VDD
(2.15%) at ``u_reorder.g_low[2]`` and 14.0 mV on VSS (2.00%) at
``u_reorder.g_high[2]``, against the 2.16% and 2.02% predicted in the
specification.

Function and logic
------------------

Coverage of the design's bench alone: lines 99.06%, branches 97.56%. Mutants:
27 of 30 with the gate monitor as extra bench, 25 of 30 (83.3%) by the
design's bench alone, 20 of 20 in control logic. The rtl check proved every
output and 12,414 of 12,730 next states, with 316 of 41,936 compare points
resting on 20,000 random cycles. Cells after synthesis: 53,007; standard cells
in the final layout: 68,165, 10,023.0 um2.

Goals of release 2.2
--------------------

.. list-table::
   :header-rows: 1

   * - goal (*Implementation flow*, section Release 2.2 goals)
     - result
   * - setup at least +20 ps
     - +41.0 ps, met
   * - ``axi_`` setup at least +120 ps
     - +186.3 ps in the flow's view (run 021), met
   * - ``sch_`` setup at least +20 ps
     - +41.1 ps in the flow's view (run 021), met
   * - hold at least +5 ps
     - +11.0 ps, met
   * - power of the three phases within 1.05 times release 2.1's
     - 119.1, 157.2 and 199.9 mW, met
   * - drop at most 3% per rail
     - 2.15% and 2.00%, met

CI
--

A local ``.ci/run`` on a clean clone of c871ff1 with an empty HOME passed:
``make ci`` took 681 s, of which sign-off's early run of the placed layout
took 575 s for twelve timing runs (four modes at three corners) and the
function step 516 s.

Not run
-------

A whole run with ``--release`` was not made, and sign-off refuses ``--only``
with ``--release``, so the release bar of the mutants check was read from the
non-release run (83.3% for the design's bench alone). Peak memory was not
measured in this run. The hold buffer count of release 2.1's goal was not
improved: 5,518 buffers, 378.9 um2 (``make hold-buffers`` on layout C).
