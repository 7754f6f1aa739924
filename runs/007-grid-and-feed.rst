Run 007: denser grid over the gated macros (IR drop, second attempt)
=====================================================================

With the macro clock gates of run 006 the drop was 4.96% on VDD and 3.47% on
VSS, still at the return buffer macros. The split of run 006 put 44% of that
drop in M7, a third in the macro pins and their V4 cuts, and a sixth in M6, so
this run changed all three at once: M7 straps at a 5.4 um pitch in place of
10.8 um, M6 straps at 0.544 um in place of 0.288 um (both the widest that the
kit's width table allows), and M5 straps at 1.08 um over each macro. Four
layouts were routed to GDS from the same synthesis, each in a separate
checkout, and sign-off's power and ir checks were run on them (``--only
power,ir``) with the feed points of the chip grid of run 004 (each net every
43.2 um) and, for two of them, every 21.6 um.

.. list-table::
   :header-rows: 1

   * - layout
     - router markers
     - VDD drop, 43.2 um feed
     - VDD drop, 21.6 um feed
     - VSS drop, 21.6 um feed
   * - M7 at 5.4 um, M6 at 0.544 um, M5 over the macros at 1.08 um
     - 317
     - not run
     - 1.25%
     - 0.98%
   * - as above, the macro M5 straps kept 1.3 um from the macro edges
     - 316
     - not run
     - not run
     - not run
   * - M7 at 5.4 um, M6 at 0.288 um, macro M5 straps kept from the edges
     - 319
     - 2.57% (VSS 1.91%)
     - not run
     - not run
   * - M7 at 5.4 um, M6 at 0.544 um, no macro M5 straps
     - 0
     - 3.49% (VSS 2.32%)
     - 2.12%
     - 1.86%

Every layout with the macro M5 straps left about 316 markers on M4 along the
pin edge of one reorder macro (``u_reorder.g_high[2]``, mirrored, its pins at
x = 40.81 um), for example::

    violation type: Corner Spacing
        srcs: net:_013101_ net:VDD
        bbox = (40.7660, 101.5920) - (40.7890, 101.6160) on Layer M4

The pin stubs that the router drops on the macro's M4 pins sit 23 nm from the
ends of the macro's M4 supply pins there. Keeping the straps 1.3 um from the
edge did not change it, and the cause was not found in the time of this run,
so the macro straps are left out of the grid. Without them, the drop meets the
limit only with the chip's straps of each net every 21.6 um, which the
integration notes now state as the chip's grid (2.0 um straps alternating
every 10.8 um, 18.5% of the M8 tracks). Power was 125.2 to 125.6 mW in every
layout. The routed timing of the clean layout in the flow's own reports was
+33.8 ps setup at SS and +29.6 ps hold (ddr8000), and its clock check passed
20 of 20.

This is the second attempt of the three that the limit allows. The grid of
the last row and the 21.6 um feed are in the flow at commit a69c951, and the
whole sign-off of that layout is run 008.
