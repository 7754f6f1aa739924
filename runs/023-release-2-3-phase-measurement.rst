Run 023: release 2.3, core_clk's duty distortion on release 2.2's layout
========================================================================

Release 2.2's routed database (the clean run 022 of d304e03, build folder
``release30_build``) was timed by ``flow/clock_phase.tcl``, the new script
behind ``make clock-phase``, with the flow's timer, the flow's extraction
(``6_final.spef``) and the constraints of each mode, at SS and FF, with the
constraints' derates set to 1.0 so that the delays are nominal, as in the switch
simulation. The high phase at a pin is its fall arrival less its rise arrival,
since the fall arrival counts from the source's falling edge at half the
period. The script covers every register and macro clock pin below the test
mux: 12,716 pins, none without an arrival. The four falling-edge flip-flops of
the mux's own synchronizers are clocked ahead of the test mux and are left out.

The low phase is the short one
------------------------------

Every stage delays the falling edge more than the rising one, so the high
phase grows towards the leaves and the low phase shrinks. Release 2.2's
documents and run 022 called the lost phase the high one. The switch
simulation now reports both phases apart, and on release 2.2's netlist it
agrees with the timer (``tests/switch``, ddr8400, 12 of 12 passed):

.. list-table::
   :header-rows: 1

   * - clk_a at 952 ps
     - shortest high
     - shortest low
   * - timer, every pin, SS
     - 497.4 ps (a 64x64 macro's ``rclk``)
     - 444.2 ps (``u_reorder.g_status[2]`` line status)
   * - timer, every pin, FF
     - 481.6 ps
     - 464.2 ps (``u_decode.line_data[285]``)
   * - switch simulation, far leaf ``host_rd_valid``, SS
     - 499.1 ps
     - 452.9 ps
   * - the timer at that leaf, SS
     - 503.4 ps
     - 448.6 ps
   * - switch simulation, tree root (test mux output), SS
     - 482.0 ps
     - 470.0 ps
   * - switch simulation, far leaf, FF
     - 483.0 ps
     - 469.0 ps

The timer reads 4.3 ps more loss at the leaf than the simulation of the same
netlist, which takes its delays from an SDF written by the same timer. At
ddr6400 (clk_b at 1.25 ns) the shortest phase is 593.9 ps at SS and 613.8 ps
at FF, a loss of 31.1 and 11.2 ps, so clk_b's path loses as much as clk_a's.

By kind of sink, the shortest low phase at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - shortest low phase
   * - reorder line status gates
     - 256
     - 444.2 ps
   * - request queue gates
     - 1,472
     - 447.4 ps
   * - correction unit gates
     - 596
     - 447.8 ps
   * - ungated registers
     - 6,252
     - 447.9 ps
   * - reorder bypass gates
     - 512
     - 448.1 ps
   * - channel lane gates
     - 296
     - 448.7 ps
   * - write queue gates
     - 2,048
     - 448.8 ps
   * - DFI write data gate
     - 640
     - 449.3 ps
   * - macros (behind their ICGx4 gates)
     - 37
     - 453.3 ps
   * - copied write line gate
     - 512
     - 453.5 ps

The 95 cfg_clk pins see one core_clk high phase each, at least 504.5 ps. The
high phase at SS spreads from 497 to 508 ps over the pins: 549 pins below 500 ps (the 37
macro clock pins and the 512 registers of the copied write line),
12,135 between 500 and 505 ps, and the 32 status registers of one reorder
line status gate at 507 to 508 ps.

Loss by stage
-------------

The paths to the pins with the shortest low phase, at SS a line status
register behind its gate (``u_reorder.g_status[2]``) and at FF an ungated
register (``u_decode.line_data[285]``), as the change of the high phase across
each stage (positive lengthens the high phase and shortens the low one):

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - SS
     - FF
   * - buffer on the clk_a net
     - BUFx12 (SLVT)
     - +1.7 ps
     - +0.2 ps
   * - clk_a's gate in the glitch-free mux
     - ICGx2 (LVT)
     - +1.0 ps
     - +0.2 ps
   * - the mux's OR, resized by repair from the RTL's OR2x2 (LVT)
     - OR2x6 (SLVT)
     - +4.2 ps
     - +1.4 ps
   * - test mux
     - AO22x2 (SLVT, resized from LVT)
     - +4.4 ps
     - +1.4 ps
   * - tree, six levels
     - BUFx12 (SLVT)
     - +2.5, +2.4, +2.8, +2.8, +2.8, +2.9 ps
     - +0.7, +0.3, +4.6, +0.8, +0.2, +2.2 ps
   * - register gate
     - ICGx2 (LVT)
     - +1.0 ps
     - none on this path
   * - subtree below the gate, two levels
     - BUFx12 (SLVT)
     - +1.7, +2.7 ps
     - none on this path
   * - wires between the stages
     -
     - under 0.3 ps each
     - under 0.3 ps each

The loss at SS is therefore about a third in the two mux cells and two thirds
in the tree, where each BUFx12 level adds 2.3 to 2.9 ps and a level that drives
a long or heavily loaded net up to 5.9 ps (``clkbuf_3_5_0``, 4.6 ps at FF).
The macro gates (ICGx4, SLVT) take 3.2 to 4.2 ps back, which is why the macros
lose least.

Cells
-----

Chains of eight equal cells on the kit's SS and FF Liberty (one cell driving
the next and a fixed load), timed by the same timer, give each cell's
distortion per stage:

.. list-table::
   :header-rows: 1

   * - cell (SLVT)
     - SS, 10 fF
     - SS, 25 fF
     - FF, 25 fF
     - delay, SS, 25 fF
   * - BUFx12
     - +2.28 ps
     - +1.46 ps
     - +0.48 ps
     - 35.1 ps
   * - BUFx12f
     - +0.67 ps
     - 0.00 ps
     - +0.29 ps
     - 27.5 ps
   * - BUFx16f
     - +1.44 ps
     - +0.90 ps
     - +0.43 ps
     - 27.5 ps
   * - BUFx24
     - +2.74 ps
     - +2.25 ps
     - +0.57 ps
     - 29.7 ps
   * - INVx13, CKINVDCx12 (per pair of stages)
     - +0.16 ps
     - +0.16 ps
     - about 0.1 ps
     - 19 to 21 ps a stage

Single gates between inverter drivers (SS, 5 to 30 fF): OR2x6 +5.0 to +6.1
ps; a separate NOR2x2 and INVx8 -0.2 to -1.0 ps; AO22x2 -1.8 to -7.9 ps with an
inverter ahead of it, but +4.4 ps behind the OR2x6 in the layout, because the
OR2's unequal edges reach it. The ICG cells shorten the high phase at SS (ICGx2
LVT -2.9 to -11.0 ps, ICGx4 SLVT -0.3 to -3.6 ps), more with more load.

Swapping cells in release 2.2's routed database (same placement and wires,
new nets without parasitics) gave the shortest phase at SS and FF with clk_a
at 952 ps:

.. list-table::
   :header-rows: 1

   * - cells in the swap
     - SS, shortest high / low
     - FF, shortest high / low
   * - release 2.2 as built
     - 497.4 / 444.2 ps
     - 481.6 / 464.2 ps
   * - tree of BUFx12f
     - 486.3 / 456.8 ps
     - 480.6 / 462.6 ps
   * - and the OR as NOR2x2 and INVx6
     - 476.3 / 466.8 ps
     - 475.6 / 467.6 ps
   * - and the test mux as three NAND2x2
     - 468.9 / 474.3 ps
     - 472.2 / 471.0 ps
   * - tree of BUFx12f and the test mux as three NAND2x2, the OR2x6 kept
     - 479.2 / 463.9 ps
     - 477.4 / 465.8 ps
   * - the OR as NOR2x2 and the test mux as one AOI22x1
     - 474.9 / 468.3 ps
     - 475.1 / 468.1 ps

The tree of BUFx12f, the NOR2 and inverter, and the NAND2 test mux were taken
into release 2.3 (run 024). The inverter tree (every inverting stage in a
pair) was not tried: with the buffer cell changed, the tree's levels no longer
set the figure.

Growth from release 2.1
-----------------------

Release 2.1 was built again from its commit 68b83ba in this run (build folder
``r21_build``) and timed the same way at ddr8400. Its shortest low phase is
451.5 ps at SS, against 444.2 ps on release 2.2. The mux cells are the same
(OR2x6 and AO22x2, +4.2 and +4.4 ps), and so is the loss of each BUFx12 level.
Release 2.2's register tree is two levels deeper at the top: above the
leaves it has 1, 2, 6, 12 and 6 buffers on levels 0, 2, 3, 4 and 5, where
release 2.1 has 1, 2 and 4 on levels 0, 2 and 3, so the worst paths pass six
BUFx12 above the register gate instead of four. Two more levels at 2.5 to 2.8
ps each make up the growth, which the switch simulation saw as the tree's share
rising from 10.1 to 17.1 ps (run 021). The number of levels follows the
placement: release 2.3's layouts had from three to seven levels above the
leaves (run 024).

The AXI slave's write enable
----------------------------

The enable of the AXI slave's write data registers (``u_axi.write_data``) is
decoded next to ``u_axi.state`` in the inner corner and reaches the registers
near the ``axi_wdata`` pins, about 20 um west and 25 um north. On release
2.2's layout it runs through a daisy chain of 11 ``rebuffer`` inverters
(INVx1, RVT) with four to eight loads at each, one BUFx2 and two inverters of
the netlist, 990 ps in all (run 021). The same chain is on release 2.3's first
layout. It is made by the setup repair after the tree, which, by the layout
tool's own note, sizes and buffers every net for slack and area before
detailed routing, including paths that meet. The path has 840 ps of slack at
cfg_clk's 1.904 ns, so the repair chose the cheapest buffering, 0.6 um2 in
all. Its length matters only under the power-on reset, when cfg_clk runs at
the core_clk rate and no cfg register is read (*Gibbsite-LCP specification*,
section cfg_clk and axi_phase). The chain was left as it is: rebuilding it as a
tree would cost area, which release 2.3 must find back, and gain nothing
outside the power-on reset.

Not run
-------

Sign-off's checks were not run on release 2.2's layout again in this run.
