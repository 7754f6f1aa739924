Run 024: release 2.3, seven layouts of the clock mux and tree change
====================================================================

Each layout was built from synthesis, or from layout A's placement where only
the tree step changed, to GDS on 7 or 8 pinned threads, with the mux cells of
commit f8216c2 (a NOR2x2 and an INVx6 for the mux's OR, three NAND2x2 for the
test mux, kept as built from the floorplan on) and a tree of BUFx12f (SLVT)
from the test mux, with the release 2.2 constraints. Run 023 gives the
measurement that chose these cells. Each was judged on the utilization first,
since release 2.2 stood 0.08 point inside the floorplan check's band. The goal
of 465 ps was fixed before layout A was built, but its derivation went into
the specification and the flow notes only after A had run (commit a8d6113).

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - utilization
     - setup, ddr8400 SS (flow)
     - hold, FF (flow)
     - shortest phase, ddr8400 SS / FF
     - verdict
   * - A
     - mux cells and BUFx12f at every level
     - 56.004%, fails
     - +26.4 ps
     - +11.0 ps
     - 467.4 / 473.2 ps
     - phase goal met, area over
   * - B
     - A, setup repair after the tree on failing paths alone
     - not reached
     - -37.6 ps left after the tree
     -
     -
     - stopped at global routing
   * - C
     - A, and spare setup slack given back as area (half of the paths) before hold repair
     - 56.18%, fails
     - not read
     -
     -
     - area grew
   * - D
     - A, the same for every path
     - not reached
     -
     -
     -
     - stopped once C's area was known
   * - E
     - A, BUFx6f at the leaves
     - 55.72%, passes
     - +22.4 ps
     - +12.9 ps
     - 468.6 / 473.4 ps
     - taken
   * - F
     - A, BUFx4f at the leaves
     - 56.39%, fails
     - +25.5 ps
     - +10.9 ps
     - not read
     - area over
   * - G
     - E with the mux cells in LVT (8ad8ddf), from synthesis
     - 55.966%, passes
     - +37.1 ps
     - +9.5 ps
     - 469.5 / 472.6 ps
     - release layout

Setup and hold are the flow's report on its own extraction, every mode at SS
and FF (``backend/reports/timing``). The phases are ``make clock-phase``.

Layout E was taken, and then found to break the locked testbench's own runs:
the random-start loop and the held phase's negative model the kit cells that
the RTL instantiates from the kit's RVT models renamed to LVT, so an SLVT cell
in the RTL has no model there. The mux cells were therefore moved to LVT. On
E's database the swap gave 471.0 ps (high) and 474.6 ps (low) at SS and 472.7
ps at FF, and layout G was built with them from synthesis. The structure is
the one that the review of rows F1 to F4 read.

Area
----

Layout A's cells, taps and macros cover 15,047.6 um2, 56.004% of the L's core,
against 15,025.7 um2 for release 2.2. By kind of cell against release 2.2:

.. list-table::
   :header-rows: 1

   * - cells
     - release 2.2
     - A
     - C
     - E
     - F
   * - tree buffers above the leaves
     - 26.1 um2 (112)
     - 30.4 (116)
     - 30.4 (116)
     - 23.4 (89)
     - 36.7 (140)
   * - leaf buffers
     - 94.5 (405)
     - 107.6 (410)
     - 107.6 (410)
     - 73.7 (483)
     - 88.4 (722)
   * - hold buffers
     - 378.9 (5,518)
     - 351.3 (5,141)
     - 347.8 (5,072)
     - 297.4 (4,205)
     - 348.5 (5,098)
   * - setup repair's ``rebuffer`` cells
     - 424.7 (5,492)
     - 434.7 (5,726)
     - 483.5 (6,692)
     - 444.0 (5,944)
     - 510.8 (7,392)
   * - logic of the netlist, as sized
     - 8,907.7
     - 8,941.1
     - 8,943.3
     - 8,951.0
     - 8,984.9
   * - all, with taps and macros
     - 15,025.7
     - 15,047.6
     - 15,094.6
     - 14,971.4
     - 15,151.0

Layout G has 37.0 um2 (141) above the leaves, 81.5 um2 (539) of leaf
buffers, 363.3 um2 (5,274) of hold buffers, 431.2 um2 (6,332) of ``rebuffer``
cells and 8,936.5 um2 of netlist logic, 15,037.6 um2 in all, 11.9 um2 more than
release 2.2 and 0.034 point inside the band. Its tree and hold buffers are 17.7
um2 smaller than release 2.2's, and the netlist logic, sized by the setup
repair after the tree, 28.8 um2 larger.

BUFx12f is 0.262 um2 against BUFx12's 0.233, so A's tree grew by 17 um2. The
setup repair after the tree resized 30,354 cells in A (+0.9% of the cell area)
to take 190 failing endpoints (-37.6 ps) to +14.6 ps, and its log notes that
it sizes every path, including those that meet. Limiting it to failing paths
(B) repaired nothing: the tree step left the 190 endpoints failing, and B was
stopped. Giving spare slack back as area before hold repair (C) took 0.3% of
the cell area off at the tree step, but the routed design then needed 1,000
more ``rebuffer`` cells in the ECO, so the layout grew. D, the same for every
path, was stopped. BUFx6f (0.146 um2) drives the leaf clusters with less than
1 ps of distortion per level at SS (run 023's chains), and E's tree is 23.6
um2 smaller than release 2.2's. Its leaves have slower edges, and E needed
1,313 fewer hold buffers (81.5 um2) than release 2.2. BUFx4f (F) needed 722
leaf buffers and more repair, and lost area.

Phase by stage, before and after
--------------------------------

The change of the high phase across each stage to the pin with the shortest
phase at each corner, on release 2.2's layout (run 023) and on layout G
(positive lengthens the high phase and shortens the low one). Release 2.2's
pin at FF has no register gate, and G's pin at SS is a macro clock pin behind
its ICGx4 gate.

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.2, SS
     - release 2.2, FF
     - G, SS
     - G, FF
   * - buffer on the clk_a net
     - +1.7 ps
     - +0.2 ps
     - +1.3 ps
     - +0.7 ps
   * - clk_a's gate in the mux
     - +1.0 ps
     - +0.2 ps
     - 0.0 ps
     - -0.1 ps
   * - the mux's OR
     - +4.2 ps
     - +1.4 ps
     - -0.6 ps
     - -1.9 ps
   * - test mux
     - +4.4 ps
     - +1.4 ps
     - -4.7 ps
     - -2.5 ps
   * - tree levels to the gate
     - +16.2 ps (six levels)
     - +8.8 ps (six levels)
     - +3.4 ps (four levels)
     - +4.9 ps (four levels)
   * - register or macro gate
     - +1.0 ps
     - none
     - -3.1 ps
     - +2.6 ps
   * - levels below the gate
     - +4.4 ps
     - none
     - none
     - 0.0 ps
   * - shortest phase
     - 444.2 ps low
     - 464.2 ps low
     - 469.5 ps high
     - 472.6 ps low

In G the distortion changes sign at the test mux, and over every pin at SS
the high phase lies between 469.5 and 476.8 ps. The deepest register paths
pass six BUFx12f levels and a BUFx6f leaf, which add 7.7 ps to the high
phase, against 16.2 ps for six BUFx12 levels and 4.4 ps below a gate on
release 2.2.

Clocks and timing of E and G
----------------------------

On E the flow's clock check passed 30 of 30: core_clk insertion 295.1 ps at SS
from clk_a, skew 24.8 ps, cfg_clk insertion 280.8 ps. Sign-off's corners,
parasitics, slack, electrical and crossings checks passed on E's build
(``signoff run --only``, 84 of 84 slack items); its clocks check was stopped
unread when E was set aside.

On G the clock check passed 30 of 30: core_clk insertion 343.3 ps at SS from
clk_a and 339.0 ps from clk_b (release 2.2: 330.4 and 331.1 ps), skew 19.1 ps
(28.1), cfg_clk insertion 334.9 ps (317.1), port registers within 7.5 ps of
the mean (9.5). Its tree builder named levels up to 7 above the leaves
(1, 2, 13, 5, 16 and 1 buffers on levels 0, 2, 4, 5, 6 and 7), where E stopped
at level 4 (1, 2, 3 and 6 on levels 0, 2, 3 and 4), so the insertion is 6.7 ps
inside the 350 ps limit. The worst setup slack of the flow's report is +37.1 ps at ddr8400 and
SS, +53.3 ps at ddr8000, and the worst hold +9.5 ps at FF.

The rate switch simulation passed 24 of 24 on layout A's netlist and on E's.
On E the shortest phase at the far leaf is 472.4 ps at SS (high) and 474.6 ps
at FF (low) in ddr8400, 496.4 and 498.6 ps in ddr8000, and 469.9 ps high at
the tree root at SS. The longest switch takes 4.42 cycles of the new clock. On
A the leaf saw 473.8 ps at SS and FF in ddr8400.

Not run
-------

Sign-off's checks other than those named in the record of the clean run, the
gate-level bench and power were not run on layouts A to F. C's and F's
routed timing was read only where the table gives it.
