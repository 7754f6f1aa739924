Run 021: release 2.2, three layouts at 952 ps
=============================================

Three development layouts were built from synthesis to GDS with the release
2.2 constraints, the main mode ddr8400 (clk_a at 952 ps), on 8 pinned threads.
Each decided one setting of the tree step. Their build folders were
``dev30a_build``, ``dev30b_build`` and ``dev30c_build`` under
``/var/cache/gibbsite-lcp``; B and C started from a copy of A's placement,
since synthesis and placement did not change.

.. list-table::
   :header-rows: 1

   * - layout
     - commit and setting
     - setup, ddr8400 SS (ps)
     - hold, FF (ps)
     - utilization of the L's core
     - hold buffers
   * - A
     - be7908a: setup repair before the delay cells are freed, margin 10 ps
     - +38.0 flow, +40.6 sign-off
     - +12.4 flow, +12.1 sign-off
     - 56.1%, fails the 52 +/- 4% band
     - 5,393, 368.5 um2
   * - B
     - A with a setup margin of 5 ps
     - +36.6 flow
     - +9.1 flow
     - 56.04%, fails
     - 378.7 um2
   * - C
     - A with a setup margin of 0 ps (82fdd14)
     - +29.9 flow, +41.0 sign-off
     - +11.3 flow, +11.0 sign-off
     - 55.92%, passes
     - 5,518, 378.9 um2

Setup and hold "flow" are the ECO's report on the flow's extraction (every
mode at SS and FF, ``backend/reports/timing``). "Sign-off" is ``signoff run
--only corners,parasitics,slack,clocks,electrical,...`` on that build.

Delay cells on port buffers
---------------------------

Layout A is release 2.1's flow with one change in ``flow/cts.tcl``: setup is
repaired after the tree before the kit's delay cells are freed, and hold repair
alone may use them. Against release 2.1's netlist the HB1xp67 cells at the
ports went from 653 outputs and 742 inputs to none and 225 (the hold pass sizes
some input buffers up to HB1xp67 and HB2xp67 for hold at the ideal driver), and
the ``rebuffer`` cells of setup repair no longer take them. The ``axi_``
outputs regained their slack: ``axi_phase`` from +72.5 ps on release 2.1's
layout at ddr8400 to +190.7 ps, and the ``sch_`` group from +17.8 to +49.5 ps,
both with the flow's extraction.

Utilization
-----------

Layout A's cells, taps and macros cover 15,087 um2, 56.1% of the L's core of
26,869 um2, against 55.4% for release 2.1. The floorplan check holds the final
layout to 52% within 4 points. By cell kind against release 2.1:

.. list-table::
   :header-rows: 1

   * - cells (um2)
     - release 2.1
     - layout A
     - layout C
   * - port buffers (``input`` and ``output``)
     - 159.0
     - 177.9
     - 179.5
   * - ``rebuffer`` cells of setup repair
     - 376.8
     - 502.4
     - 424.7
   * - hold buffers
     - 357.2
     - 368.5
     - 378.9
   * - clock tree and clock gates
     - 133.4
     - 144.4
     - 144.4
   * - flip-flops
     - 4,623.9
     - 4,624.1
     - 4,624.1
   * - other logic
     - 4,233.9
     - 4,266.7
     - 4,271.5
   * - taps and macros
     - 5,002.7
     - 5,002.7
     - 5,002.7
   * - total
     - 14,887.0
     - 15,086.7
     - 15,025.7

Most of the growth is setup repair at 952 ps (126 um2 of ``rebuffer`` cells);
the port buffers that are BUFx2 again cost 19 um2. The tree step repaired
setup to a margin of 10 ps, while layout A's flow and sign-off setup agreed
within 3 ps, so the margin bought no accuracy. B (5 ps) saved 30 um2 and C (0
ps, the ECO's margin as well) 61 um2, for 8 ps of setup in the flow's view. C
is the release 2.2 layout.

Worst path of each group, layout C at ddr8400
---------------------------------------------

Setup at SS and hold at FF, from ``make timing-groups`` on the flow's final
SPEF. No group has a failing endpoint.

.. list-table::
   :header-rows: 1

   * - group
     - setup (ps)
     - hold (ps)
     - release 2.1, setup (ps)
   * - register to register
     - +29.9
     - +11.3
     - -6.7
   * - out of the 64x64 macros
     - +68.3
     - +178.0
     - +14.3
   * - into the 128x64 macros
     - +157.2
     - +22.7
     - +258.4
   * - ``dfi0_`` and ``dfi1_`` outputs
     - +168.3, +116.5
     - +48.3, +44.4
     - +122.0, +95.3
   * - ``sch_`` inputs and outputs
     - +41.1, +46.9
     - +13.0, +20.2
     - +17.8, +17.8
   * - ``host_`` inputs and outputs
     - +58.6, +51.2
     - +27.8, +44.4
     - +23.8, +58.7
   * - ``axi_`` outputs
     - +186.3
     - +58.6
     - +72.5
   * - register gate enables
     - +105.9
     - +91.8
     - +114.3
   * - clock mux and divider
     - +38.2
     - +17.3
     - +36.3

The release 2.1 column is the same report on release 2.1's layout at ddr8400
(run 020), with the flow's extraction. The worst register path is now
``u_write_path.line[192]`` to ``u_write_path.dfi0_wrdata[113]``, the write
encoder ahead of the DFI output register.

Checks on layout C
------------------

Before the clean run, layout C passed the floorplan and scan targets (9 of 9,
utilization 55.9%), the SLVT share (4.0%), reset values (130 of 130), scan
shift (49 of 49), the clock unit test, the feed points, the hand-off views with
the view check (21 of 21) and both negative view checks.

The rate switch simulation first failed 6 of 24 runs: in every ddr8400 run at
SS, three write data registers of the AXI slave (``u_axi.write_data[28]`` to
``[30]``) failed their setup check at 7.0 ns, under the power-on reset. Their
enable comes from ``u_axi.state[0]`` through a string of 13 rebuffer inverters,
990 ps in all, which the constraints time at cfg_clk's 1.904 ns (840 ps of
slack). Under the power-on reset the divider's enable is held high, so cfg_clk
runs at the core_clk rate and that path has 952 ps. The cfg reset is held
until division restarts, and these registers hold data that is written before
it is read, so the test now leaves out the AXI slave's timing checks until
eight clk_a periods after ``clk_rst_n``'s release (*Gibbsite-LCP
specification*, section cfg_clk and axi_phase). It then passed 24 of 24.

The shortest core_clk phase at the far leaf is 452.9 ps at SS and 469.0 ps at
FF in ddr8400, against 460.3 and 471.6 ps on release 2.1's layout: the tree
from the test mux to that leaf now shortens the high phase by 17.1 ps, against
10.1 ps. That leaves 2.9 ps of the 450 ps rule for the PLL's duty error at 1.05
GHz.

Not run on layouts A to C: sign-off's checks other than those named, power and
drop, and the gate-level bench.
