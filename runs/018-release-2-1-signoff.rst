Run 018: release 2.1, clean-checkout make signoff
=================================================

A fresh clone of commit 68b83ba, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--record``. Its layout is run 017's layout C:
the final DEF, netlist and SPEF are byte for byte those of C.

Verdict
-------

::

    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check counts as not applicable because ``--record`` writes the
figures (runs/signoff.csv) instead of comparing them. Lines of sign-off's
report::

    PASS  slack        63 of 63 items passed, 2035 s
    PASS  ir           2 of 2 items passed, 2315 s
    PASS  gatesim      24 of 24 items passed, 3352 s
    PASS  drc          3 of 3 items passed, 4211 s
    PASS  mutants      2 of 2 items passed, 4564 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  clocks       24 of 24 items passed, 6248 s
    PASS  sdc          31 of 31 items passed, 6256 s

The mutants check passes with the gating monitor's extra bench (27 of 30
caught). The locked testbench alone catches 25 of 30 (83.3%), under the 85%
bar that a ``--release`` run applies, because two of the drawn mutants are
enables of the new gates, which change no output (run 017).

The own checks of the routed layout passed, all but one. ``make units``
failed because the decoder unit test's source list lacked the gate wrapper
(``rtl/lcp_decode.sv:366: error: no module ... named lcp_icg``), a fault of
the test's script, not of the design. Commit 3dc9538 adds the wrapper and the
kit's gate model to the list and ties the test enable low. The clone was then
moved to 3dc9538, which changes no input of any stage (``make -n final-checks``
rebuilt nothing), and the whole list of own checks was run again on the same
build, one after the other as ``flow/signoff.sh`` runs them. All passed: the
floorplan and scan targets (9 of 9), the SLVT share, reset values (130 of
130), scan shift (49 of 49), the clock unit (252 of 252), the feed points, the
random-start loop (32 of 32), the rate switch (12 of 12), the unit tests
(40,176 decoder cases, the error log, the reference model's 34 tests, the
gating test and its negative) and both negative view checks.
The other own checks passed in the run: the clock check (20 of 20), the
floorplan and scan targets (9 of 9), the SLVT share (5.3%), reset values (130
of 130), scan shift (49 of 49), the feed points, the random-start loop (32 of
32 runs), the rate switch on the routed netlist (12 of 12) and both negative
view checks, each failing as it must.

The build was disturbed once. A ``make hold-buffers`` call from another
checkout, pointed at this run's build folder, rewrote the stage keys at
21:52:50, after the back end had ended and as sign-off started. The own
checks' ``make final-checks`` then took the keys as newer than the results and
built placement to GDS again while sign-off ran, and the hand-off views after
it. The final DEF, netlist and SPEF written again at 22:05 are byte for byte
those written first (and layout C's), so every check judged the same layout.
No such call is part of ``make signoff``.

Timing and clocks
-----------------

Sign-off's worst slacks: setup +55.4 ps (ddr8000, SS), +122.5 ps (ddr6400,
SS), +62.8 ps (scan shift, SS); hold +10.2 ps (FF, every mode) and +28.5 ps
(SS). Release 2.0 had +50.4 ps setup and +11.8 ps hold. Sign-off's clock
figures: latency 315.7 ps, skew 25.5 ps, port registers within 10.2 ps of the
mean. The project's clock check of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 015)
     - release 2.1
   * - core_clk insertion, SS, ddr8000 and ddr6400
     - 312.4 ps
     - 326.4 and 326.5 ps
   * - core_clk skew, registers and macros
     - 42.7 ps
     - 30.6 ps
   * - cfg_clk insertion, SS
     - 281.0 ps
     - 307.3 and 307.4 ps
   * - port registers from the mean arrival, SS
     - 13.5 ps
     - 10.7 ps
   * - rate switch, shortest core_clk phase, SS and FF
     - 485.6 and 494.7 ps
     - 484.3 and 495.6 ps
   * - rate switch, longest switch
     - 4.3 cycles
     - 4.3 cycles
   * - SLVT share
     - 3.2%
     - 5.3%

Power and drop
--------------

Power by kind in each phase, from sign-off's instance reports split by
``flow/ir_split.py``. The held phase is this run's. The first and reordered
phases come from ``signoff run --only power`` on this run's build folder with
the window moved (``to_ns = "reorder_start_ns"``, and ``from_ns =
"reorder_start_ns"``, ``to_ns = "reorder_end_ns"``), written to
``build/signoff_first`` and ``build/signoff_reordered``.

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - first
     - reordered
     - held
   * - macro clock pins, the kit's views
     - 25.73
     - 53.88
     - 95.78
   * - macro power added by the specification
     - 64.00
     - 64.00
     - 64.00
   * - flip-flops
     - 11.00
     - 13.65
     - 12.61
   * - combinational cells
     - 7.58
     - 11.82
     - 11.55
   * - clock tree
     - 4.54
     - 4.88
     - 4.78
   * - macro data pins and leakage
     - 3.17
     - 3.97
     - 4.23
   * - total
     - 116.03
     - 152.21
     - 192.95
   * - release 2.0 total (run 015)
     - 125.67
     - 161.86
     - 203.66

Flip-flops and tree together fell by 34.8%, 30.1% and 34.2% against release
2.0. The static drop at the held phase is 14.65 mV on VDD (2.09%) at
``u_reorder.g_low[2]`` and 13.63 mV on VSS (1.95%) at ``u_reorder.g_high[2]``.
``flow/ir_split.py`` now ends without error on this layout, its worst paths
equal to the check's drop within 0.01%::

    VDD u_reorder.g_low[2].u_sram.u_macro (fakeregfile_128x64) at (96.14, 118.18) um, load 9.400 mW
    path sum  14.65  100.0
    check     14.65  -0.01

Hold buffers
------------

``make hold-buffers`` on this run's layout: 5,339 hold buffers, 357.2 um2
(release 2.0: 5,297, 460.1 um2), by cell 3,094 HB1xp67, 535 HB2xp67, 328
HB3xp67, 184 HB4xp67, 1,097 BUFx2 and 100 BUFx4 (RVT) and one BUFx2 (SLVT).
The goal of at most 2,648 and 230.1 um2 is missed, as run 017 gives.

Views
-----

The abstract ``lcp.lef`` is byte for byte release 2.0's. Against release
2.0's views, the worst slack of each port group moved by -101.5 to +14.5 ps in
setup and -10.1 to +25.6 ps in hold, all positive; the worst are 41.5 ps setup
(``sch_``, ddr8000, slow) and 9.7 ps hold (``axi_``, ddr8000, fast).

Equivalence with release 2.0's RTL
----------------------------------

Release 2.0's synthesized netlist was compared with release 2.1's RTL by the
equivalence checker, outside the project's make files. ``lcp_request`` and
``lcp_reorder`` were proved equal (10 s and 6 s). ``lcp_write_path`` and
``lcp_decode`` ended with no answer after about 280 s each, twice, at the
registers that the specification names as holding other values while their
gates are closed (the DFI write data and its enable register, the correction
unit stages). The whole block ended with no answer when it was stopped at
300 s. These are no pass. What shows the function equal is the locked
testbench, every run of it, on the RTL and on both netlists (sign-off's bench
and gatesim checks), the two unit proofs, and the own gating test, whose run
with the gates forced open passes the locked checks too.

Not run
-------

A whole run with ``--release`` was not made. The held phase's reorder macro
count is still made only in the project's bench files, not in sign-off's
bench run. The equivalence proofs of the undecided units were not given a
longer budget.
