Run 002: placement at 1.0 GHz with two correction units
=======================================================

The flow of commit 9897b2e was run from the RTL through synthesis,
floorplan, scan swap, global placement, chain stitching and detailed
placement (``make place equiv early checks``), with eight threads. Timing is at
the slow corner with placement's wire estimates, the 5% derates, 10% on the
macros and the specification's uncertainty.

.. image:: pictures/002-placed.png

The L outline was sized by the floorplan script from the synthesized area
with every flip-flop at its scan size, so it is larger than the plan's first
estimate of 230 by 144 um.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - run 002
   * - cells after synthesis
     - about 50,000
     - 53,866
   * - flip-flops
     - about 9,000
     - 12,676
   * - cell area, every flip-flop at scan size
     - 8,000 um2
     - 8,905 um2
   * - outline W by H
     - 230 by 144 um
     - 248.8 by 155.5 um
   * - core of the L
     - 24,900 um2
     - 26,869 um2
   * - utilization at sizing
     - 52%
     - 51.5%
   * - utilization after placement (cells, taps, macros)
     -
     - 54.1%
   * - worst setup slack at SS, ddr8000
     - no worse than -50 ps
     - +38.0 ps
   * - worst setup slack at SS, ddr6400
     - no worse than -50 ps
     - +108.0 ps
   * - SLVT share after placement
     - at most 35%
     - 5.7%

The tightest path in both modes is the request port's combinational ready
(``sch_req_chan`` to ``sch_req_ready``), followed by the host ready as the
load enable of the 512-bit output register. Both are in the outside budgets
of the specification (35% and 55% of the period at each end).

The flow's own checks found no unconstrained endpoint, no constraint that
matches nothing, no illegal macro and no unconnected supply. The placed and
stitched netlist was proved equal to the RTL with scan_en held at 0, and
sign-off's early run passed lock, placement (taps), sdc, constrained and
exceptions in all three modes. The floorplan and scan target check passed
all nine rules, and the 16 chains hold 792 or 793 flip-flops each.

An earlier placement with four correction units and the same outline missed
by 41 ps, on the write path's queue read into the DFI write registers. That
path is not among the worst twenty with two units.

Not checked here: anything after placement (see the trial clock tree of
run 003), and hold.
