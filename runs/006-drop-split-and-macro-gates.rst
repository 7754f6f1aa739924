Run 006: drop split of run 004, and the macro clock gates
==========================================================

Run 004 missed the static drop limit of 3% on both rails. Before anything was
changed, its drop was split into parts with ``flow/ir_split.py``, which reads
the resistor network that the ir check solved (``ir/NET.current.csv``),
rebuilds each resistor from the signed-off DEF and the check's sheet and cut
resistances, and walks from a terminal to a feed point along the largest
current. Its path sums agree with the check's own figures within 2% at the
99th percentile of all terminals above 1 mV (51.98 mV against 51.98 mV at the
worst VDD macro, 35.70 against 35.80 at the worst VSS macro). Two features of
the solver had to be followed to get there. The kit's cut classes count a
24 x 288 nm V5 cut as 8 cuts, and a macro is tied to the centre node of each
pin stripe.

.. list-table:: drop of run 004 by part (mV)
   :header-rows: 1

   * - part
     - VDD, return buffer macro ``u_return_buffer1.g_bank[1]``
     - VSS, same macro
     - VSS, clock buffer ``clkbuf_3_1`` (north-west)
     - VDD, reorder macro ``u_reorder.g_high[2]``
   * - M1, M2 and V1
     - 0
     - 6.5
     - 2.3
     - 0
   * - macro pin (M4)
     - 8.1
     - 4.3
     - 0
     - 5.2
   * - V4
     - 9.4
     - 6.2
     - 0.1
     - 5.8
   * - M5
     - 0.0
     - 13.8
     - 0.8
     - 7.8
   * - M6, V5 and V6
     - 11.8
     - 0.5
     - 0.5
     - 7.2
   * - M7
     - 22.8
     - 4.4
     - 25.8
     - 12.2
   * - total
     - 52.0
     - 35.7
     - 29.6
     - 38.1
   * - nearest feed point
     - 21.5 um
     - 21.5 um
     - 34.2 um
     - 21.0 um

The power of run 004 split by kind from ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - kind
     - mW
   * - macro clock pins, the kit's views
     - 99.5
   * - macro power added by the specification for the analysis
     - 64.0
   * - flip-flops
     - 17.5
   * - combinational cells
     - 8.8
   * - clock tree
     - 6.7
   * - macro data pins and leakage, the kit's views
     - 3.2
   * - total
     - 199.7

The views charge 1.345 pJ on every edge of ``rclk`` and ``wclk``, about
5.4 mW a regfile at 1 GHz, whether or not a port is enabled. With both clocks
free-running, the macros drew 82% of the supply current. At the worst macro,
M7 gives 44% of the drop, the macro pin and its V4 cuts a third, and M6 a
sixth. V5 and V6 are under 2 mV each.

Fix at the power
----------------

Commits c8c5ec0 and 07a87eb put a clock gate on each macro port, enabled by
that port's read or write enable, and read the reorder macros only at the
release that makes a stored line the head (section Memories of the
specification). The ordering model of the pipeline follows the new read rule
and passes; a copy with the read condition inverted fails on "macro read data
missing at release".

A trial layout with only this change, on the grid of run 004, showed how the
clock tree must take the gates. Three ways were tried, each routed to GDS:

.. list-table::
   :header-rows: 1

   * - macro gate on the tree
     - insertion (limit 350 ps)
     - skew (limit 80 ps)
     - macros from the registers' mean
   * - ICGx2 hung on the net above the nearest leaf, as the macro buffers of run 004
     - 354.1 ps
     - 71.9 ps
     - +53.2 ps
   * - ICGx4 (SLVT) hung two levels above the leaf
     - 356.4 ps
     - 81.5 ps
     - -22.4 ps
   * - ICGx4 (SLVT) at the macro pin, a sink of the register tree
     - 281.4 ps
     - 27.9 ps
     - +12.0 ps

The last is in the flow (``flow/cts_pre.tcl``). The tree builder balances the
gate's clock input as one more register, so the macro pin follows the
registers by one gate delay, and the wiring of the upper tree is left alone.
On that layout the flow's routed timing met in every mode (ddr8000 at SS
+29.6 ps setup, worst hold +8.9 ps at FF), and sign-off's power and ir checks
gave::

    figures: power_mw=125.13
    fail drop/VDD: 4.9631 % (at most 3), 34.7 mV at u_return_buffer1.g_bank[1].u_sram.u_macro (223.592, 32.64)
    fail drop/VSS: 3.4699 % (at most 3), 24.3 mV at u_return_buffer1.g_bank[1].u_sram.u_macro (223.592, 32.64)

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 006 trial
   * - workload power, with the specification's 64 mW of macros
     - 199.7 mW
     - 125.1 mW
   * - return buffer macros, the views' own power
     - 55.8 mW
     - 26.7 mW
   * - reorder macros, the views' own power
     - 44.1 mW
     - 1.0 mW
   * - VDD drop
     - 7.43%
     - 4.96%
   * - VSS drop
     - 5.11%
     - 3.47%

The return buffers are written and read in every cycle of a sustained read
stream, so their gates save power only in the workload's idle cycles (reset,
the region table walk, setup over AXI and the drain). The reorder macros are
idle in the workload, since every line arrives in tag order and passes the
bypass register. Only the power and ir checks of sign-off were run on this
trial layout, and its layout was not kept.
