Run 005: denser M5 straps over the macros (IR drop, first attempt)
==================================================================

Run 004 missed the static drop limit of 3% at the SRAM macros (VDD 7.4%,
VSS 5.1%). Each macro's M4 supply pins met only one or two M5 straps of each
net at the core grid's 5.4 um pitch, so this run added M5 straps at a 1.08 um
pitch over every macro, in the macros' own grid, and joined them to M6:

::

    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

The layout was rebuilt from the floorplan to GDS in a separate checkout of
commit 39acb93 with only that change, and sign-off's power and ir checks were
run on it (``--only power,ir``). Nothing else of sign-off was run on this
layout, and the change is not in the main flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
   * - VDD drop, worst
     - 7.43% (52.0 mV, return buffer macro)
     - 6.09% (42.6 mV, return buffer macro)
   * - VSS drop, worst
     - 5.11% (35.8 mV, return buffer macro)
     - 3.71% (26.0 mV, clock buffer at the north edge)
   * - worst standard cell, VDD
     - 21.9 mV
     - 25.4 mV
   * - setup slack, flow's report, ddr8000 at SS
     - +43.5 ps
     - +49.8 ps

::

    fail drop/VDD: 6.0873 % (at most 3), 42.6 mV at u_return_buffer1.g_bank[2].u_sram.u_macro (215.232, 32.64)
    fail drop/VSS: 3.7096 % (at most 3), 26 mV at clkbuf_leaf_10__013867_ (44.118, 148.5)

The denser straps took a fifth off the macros' drop, but every macro still
lies 39 to 43 mV below the supply, so the rest of the drop is in the grid
between the macros and the feed points, not at the macros' pins. The worst
VSS point moved to the north edge of the west leg, which lies 36 um from the
nearest VSS feed row of the assumed chip grid (43.2 um pitch for each net).
The next attempts are wider M6 and M7 straps over the macro rows, and a chip
M8 pitch agreed with integration that puts a feed row of each net over every
macro row. Both need a whole sign-off run on the new layout.
