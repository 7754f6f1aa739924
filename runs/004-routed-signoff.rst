Run 004: routed layout and the first whole sign-off
===================================================

The layout of commit 859613c was built from the RTL to GDS by ``make
backend handoff`` on eight threads (5 minutes after placement), and the whole
sign-off was run on it in all three modes with ``signoff run signoff/lcp.toml
--record`` (25 minutes on eight cores). Every check passed but the static IR
drop.

.. image:: pictures/004-routed.png

Two faults of the first full run on this flow, on the layout before 859613c,
were found by sign-off and mended in the back-end scripts before this run.
Both came from the step that hangs the SRAM clock pins on the register tree.
The region table's clock pin was hung on a leaf of cfg_clk, which the timer
counts among core_clk's registers, so the table ran at half rate::

    FAIL  equiv        5 of 6 items passed
            fail macros: 1 of 2651 macro inputs differ from the synthesised netlist: u_region_table.u_sram.u_macro/clk
    FAIL  gatesim      11 of 22 items passed
            fail final/test=workload,seed=1: ... region setup: region 1 reads 0xb6588446, expected 0xbe9a034d

The same run showed core_rst_n reaching logic with no input buffer, and the
16 scan output nets losing their parasitics because their names held
brackets. The moves of the ports onto their routing tracks also let two DFI
bits swap places, which the project's floorplan check caught. Each is fixed in
``flow/cts.tcl``, ``flow/scan_stitch.tcl`` or ``flow/snap_tracks.tcl``.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - run 004
   * - setup slack, worst of three modes and three corners
     - 0
     - +58 ps (ddr8000 at SS)
   * - hold slack, worst
     - 0
     - +11 ps (scan_shift at FF)
   * - core_clk insertion from the PLL pins, SS
     - 350 ps
     - 313 ps (project's check), 292 ps (sign-off)
   * - core_clk skew
     - 80 ps
     - 27 ps (sign-off), 32 ps (project's check, macros included)
   * - cfg_clk insertion, SS
     - 420 ps
     - 286 ps
   * - port registers from the mean arrival
     - 50 ps (25 ps planned)
     - 18.5 ps (sign-off), 17.0 ps (project's check)
   * - clock slew at the registers, TT
     - 60 ps
     - 39.6 ps
   * - router markers, overflow
     - 0
     - 0, 0 (131 gcell edges over the router's derated capacity, all with free tracks)
   * - SLVT share
     - 35%
     - 4.9%
   * - utilization of the L's core (cells, taps, macros)
     - 
     - 55.9%
   * - power at TT, workload
     -
     - 199.7 mW, 166.7 mW of it in the macros
   * - static IR drop
     - 3%
     - VDD 7.4%, VSS 5.1%

::

    FAIL  ir           0 of 2 items passed, 936 s
            fail drop/VDD: 7.426 % (at most 3), 52 mV at u_return_buffer1.g_bank[1].u_sram.u_macro (223.592, 32.64)
            fail drop/VSS: 5.1136 % (at most 3), 35.8 mV at u_return_buffer1.g_bank[1].u_sram.u_macro (223.592, 32.64)
    SIGNOFF FAIL lcp (not signed off): 27 passed; failed: ir

The drop is worst at the return buffer macros, all of which lie 40 to 52 mV
below the supply, and the reorder macros 31 to 39 mV. The worst standard cell
is 22 mV below it. Most of the current is the macros', because the macros'
own power views add 103 mW to the 64 mW that the specification states for
them, and each macro's M4 supply pins meet only one or two M5 straps of each
net at the grid's 5.4 um pitch. The next step is a denser M5 grid over the
macros, tried in run 005.

Also run on this layout, by ``make final-checks``: the project's clock-tree
check (20 passed), floorplan and scan target check (9 passed), SLVT share,
the four-state reset check on the final netlist (130 passed), the scan shift
through all 16 chains of 792 or 793 flip-flops (49 passed), and the clock
unit test. ``make handoff`` wrote every view and its check passed (12
passed).
