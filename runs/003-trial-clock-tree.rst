Run 003: trial clock tree and a first route
===========================================

A trial clock tree was built on a placement of the whole RTL before the
floorplan was frozen, to confirm the insertion that the plan budgets from
the inner corner (review rows R10 and R11). The placement was the four-unit
RTL of the same outline (53,804 cells, 12,556 flip-flops, 248.8 by 155.5 um),
the only one at hand at the time, with the constraints of commit 9897b2e.
The tree and its figures come from ``flow/backend.mk`` (targets ``cts`` and
``clock-tree``) and the project's clock check.

.. image:: pictures/003-clock-tree.png

One tree below the test mux drives core_clk in both rates and cfg_clk behind
its clock gate. It is built of SLVT BUFx12 from the mux at the inner corner,
with the trunk on M6 and M7. The 37 SRAM clock pins were taken off the net
before the tree and hung on the register tree afterwards, each through its own
buffer from the nearest leaf.

::

    [INFO CTS-0018]     Created 225 clock buffers.
    [INFO CTS-0901]  Latency 248.8 - 272.9 ps, skew 24.1 ps, largest slew at a register 59.7 ps

The check takes each arrival midway between its early and late values with
the 5% derates, and insertion as the latest late arrival from the PLL pin.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - corner
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - cfg_clk insertion (ps)
     - worst port register (ps)
   * - after the tree, placement wires
     - ddr8000
     - slow
     - 344.3
     - 64.1
     - 277.9
     - 36.8
   * - after the tree, placement wires
     - ddr8000
     - fast
     - 230.4
     - 59.8
     - 169.5
     - 35.3
   * - after the tree, placement wires
     - ddr6400
     - slow
     - 342.6
     - 64.1
     - 276.2
     - 36.8
   * - after the tree, placement wires
     - ddr6400
     - fast
     - 229.4
     - 59.8
     - 168.5
     - 35.3
   * - routed, extracted
     - ddr8000
     - slow
     - 302.3
     - 42.8
     - 267.8
     - 20.5
   * - routed, extracted
     - ddr6400
     - slow
     - 300.2
     - 42.8
     - 265.7
     - 20.5

Every figure is within its limit (350, 80 and 420 ps, and sign-off's 50 ps
for port registers), so the inner-corner root stands and the floorplan was
kept. After the tree, 329 of the 4,528 core_clk port registers lay more than
the planned 25 ps from the mean, the worst in the host skid buffer at the
north-west corner, the far end from the root. After routing none did. The
trial prices every clock wire as M5, where the trunk is on M6 and M7, so it
reads high. The check was seen to fail on the placed DEF without a tree
(4 passed, 16 failed).

The same placement was taken on through timing repair, global and detailed
routing to a first GDS. Global routing left no overflow against the real
capacity, detailed routing ended with no marker, and the flow's timing met
setup and hold in all three modes at both corners (worst setup +43.2 ps in
ddr8000 at SS, worst hold +12.6 ps at FF), after 4,269 hold buffers, mostly
on scan shift paths. Three floorplan faults were met on the way and are
mended in a hook before the tree: macros off the M4 track grid, ports off
their tracks and touching the notch, and one reorder macro whose pins left
too little space to its own obstruction.

This run is a trial. Its figures are not sign-off's, and it was made on the
four-unit RTL.
