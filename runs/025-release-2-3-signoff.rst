Run 025: release 2.3, clean-checkout make signoff
=================================================

A fresh clone of commit fe4fe09, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--record`` under ``flow/peak_memory.py`` in
130 min (11:34 to 13:44). The final DEF and netlist are byte for
byte those of layout G of run 024.

.. image:: pictures/025-release-2-3-routed.png

Verdict
-------

::

    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of sign-off's report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  equiv        6 of 6 items passed, 719 s
    PASS  bench        17 of 17 items passed, 1851 s
    PASS  coverage     3 of 3 items passed, 1931 s
    PASS  slack        84 of 84 items passed, 1984 s
    PASS  power        5 of 5 items passed, 2053 s
    PASS  ir           2 of 2 items passed, 2306 s
    PASS  gatesim      24 of 24 items passed, 2908 s
    PASS  drc          3 of 3 items passed, 3919 s
    PASS  mutants      2 of 2 items passed, 4330 s
    PASS  clocks       32 of 32 items passed, 6500 s
    PASS  sdc          40 of 40 items passed, 6506 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared

Own checks
----------

Every own check of the routed layout passed beside sign-off but one: the
floorplan and scan targets (9 of 9, utilization 55.97%), the SLVT share
(6.4%), reset values (130 of 130), scan shift (49 of 49), the clock unit test
at 1000 and 952 ps (504 of 504), the clock phase check (12 of 12) and its
negative (7 of 12 failed with each allowance raised 5 ps, as they must), the
feed points, the random-start loop (32 of 32), the unit tests (40,176 decoder
cases, the error log, the reference model, the gating test and its three
negatives, the held phase's negative) and both negative view checks. The
hand-off views passed the view check, 21 of 21, and the flow's clock check 30
of 30.

The rate switch simulation passed 24 of 25 checks. Its run at ddr8400 and SS
with clk_b started 1047 ps after clk_a reported two timing violations at the
release of ``clk_rst_n``::

    t         instance                                   check   t_ref     t_event   limit
    20520046  u_clocks.u_sync_b.first_stage$_DFF_NN0_    $hold   20492016  20520046  38648
    20520074  u_clocks.u_sync_b.second_stage$_DFF_NN0_   $hold   20491889  20520074  38651

(times in fs). Both are the cell's reset removal check: ``clk_rst_n`` rose at
the flops 28 ps after a clk_b edge, inside the 38.7 ps window. The test lets
the synchronizers' first stages see a violation, because their inputs come
from the other clock or a reset pin, but not the second stages, which
``clk_rst_n`` resets in the same way. At that release the D input of both
stages is 0, their reset value, so neither flop can change state, and the run
kept every phase over 450 ps and its switches within 8 cycles. The test stays
as it is, and the miss is listed in ``tb/pending``. Release 2.2's netlist did
not put a clock edge in that window.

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
     - +40.4
     - +152.2
     - +25.3
     - +9.3
   * - ddr8000
     - +64.4
     - +166.6
     - +25.3
     - +9.3
   * - ddr6400
     - +116.6
     - +235.7
     - +25.3
     - +9.3
   * - scan_shift
     - +64.4
     - +229.5
     - +25.3
     - +9.3

Sign-off's clock figures: latency 314.8 ps, skew 19.2 ps, port registers
within 11.8 ps of the mean. The project's clock check: core_clk insertion
343.3 ps (clk_a) and 339.0 ps (clk_b) at SS, skew 19.1 ps, cfg_clk insertion
334.9 ps, port registers within 7.5 ps of the mean.

Clock phase
-----------

``make clock-phase`` in the run (flow's timer, the layout's extraction,
nominal delays):

.. list-table::
   :header-rows: 1

   * - mode
     - SS, shortest high / low
     - FF, shortest high / low
     - allowance in the integration notes
   * - ddr8400
     - 469.5 / 475.2 ps
     - 476.2 / 472.6 ps
     - 19.5 ps
   * - ddr8000
     - 493.5 / 499.2 ps
     - 500.2 / 496.6 ps
     - 43.5 ps
   * - ddr6400
     - 619.2 / 623.5 ps
     - 625.8 / 621.0 ps
     - 169.2 ps

Rate switch on the routed netlist, the shortest phase at the far leaf (high /
low) and the longest switch in cycles of the new clock:

.. list-table::
   :header-rows: 1

   * - switch
     - SS
     - FF
     - longest switch
   * - ddr8400 to ddr6400, and back
     - 475.9 / 476.1 ps
     - 477.7 / 474.3 ps
     - 3.62, 4.42 cycles
   * - ddr8000 to ddr6400, and back
     - 499.9 / 500.1 ps
     - 501.7 / 498.3 ps
     - 3.76, 4.30 cycles

The shortest phase at the tree root (the test mux output) is 469.3 ps high at
SS in ddr8400. The simulation's leaf reads a few ps more than the timer's worst
pin, which is a macro clock pin.

Power, drop and size
--------------------

Power at the held phase at ddr8400: 199.26 mW (release 2.2: 199.87 mW).
Static drop: 15.1 mV on VDD (2.15%) at ``u_reorder.g_low[2]`` and 14.0 mV on VSS (2.00%) at ``u_reorder.g_high[2]`` (release 2.2: 2.15% and 2.00%). Cells after synthesis:
53,239; standard cells in the final layout: 69,094, 10,034.9 um2.

Function and logic
------------------

Coverage of the design's bench alone: lines 99.06%, branches 97.56%. The run's mutants check,
with the configuration of fe4fe09, passed with the gate monitor as extra
bench; the scan mode bench of commit 25f4b3e was added after it (*Gibbsite-LCP
releases*, section Release 2.3 at the release bars). It gave 86.7% with the extra bench and 80.0% for the design's bench alone, 100% in control logic. The rtl check proved every output, with 317 of 41,936 compare points resting on 20,000 random cycles.

Peak memory
-----------

``flow/peak_memory.py`` read a peak of 17.7 GiB for the whole process tree, 1,517 s into the run, with 28.5 GiB still free. ``make signoff`` ended with exit 2 on the one failed own check.

CI
--

A local ``.ci/run`` on a clean clone of 25f4b3e with an empty HOME and ``env
-i`` passed in 790 s of ``make ci``, beside this run.

Not run
-------

A whole run with ``--release`` was not made, since sign-off refuses ``--only``
with it; the release bar of the mutants check was read from a run without it.
Power at the other phases and at ddr8000 was not measured for release 2.3.
