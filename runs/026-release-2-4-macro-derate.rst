Run 026: release 2.4, the macro derate on release 2.3's layout and layouts A to C
=================================================================================

Release 2.3 timed the three typical-only macros with a flat derate of 1.10
late and 0.90 early on their delays, and none on their setup and hold checks.
The kit's own register is 1.34 to 1.65 times slower at SS than at typical, so
that margin covered on-chip variation but not the change of corner. The
constraints now scale the macros' delays and checks to each corner
(``flow/macro_derate.py``, flow notes, section Macro derates). At SS the
64x64 macros' read access of 218 ps is timed as 377 ps instead of 240 ps.

Release 2.3 under the new derates
---------------------------------

Release 2.3's layout was rebuilt from commit 23221f7 on this machine with 8
threads. Its utilization is 55.966%, as in run 025. ``make timing-groups``
timed it first with its own constraints and then with the constraints of
commit b87abff, which differ only in the macro derates. The worst path of the
group ``out_of_fakeregfile_64x64`` is the same in every case, from
``u_return_buffer1.g_bank[0].u_sram.u_macro/rdata_out[50]`` to
``u_decode.g_syndrome[0].u_syndrome.partial[1][10]``.

.. list-table::
   :header-rows: 1

   * - mode, SS
     - release 2.3 derate
     - new derate
   * - ddr8400
     - +58.9 ps
     - -78.4 ps, 126 endpoints failing
   * - ddr8000
     - +106.9 ps
     - -30.4 ps, 19 endpoints failing
   * - ddr6400
     - +351.9 ps
     - +214.6 ps

The fast corner keeps 1.10 late, so its figures did not move. Hold into the
64x64 macros at FF went from +22.3 to +17.3 ps with the hold check at 1.10.

Sign-off's rule for typical-only views
--------------------------------------

The first set of derates took the corner's ratio alone (slow early 1.27, fast
late 0.83, fast hold check 0.83). An early run of sign-off on release 2.3's
layout failed its sdc check in every mode::

   fail derate/ddr8400: ... -early -cell_delay: the derate helps, by 27%; ...
   derated -27%, with a typical view only (at least 10% each way); ...
   -early -cell_check, ... -late -cell_delay, ... -late -cell_check and 6 more:
   the derate helps, by 17%

Sign-off asks at least 10% each way against a typical-only view at every
corner. Where the corner's ratio is milder, 1.10 or 0.90 now stands, which is
the more pessimistic value for every check. The same early run then passed,
40 of 40 sdc items.

Layouts
-------

Each layout was built from synthesis to GDS on 8 pinned threads. Synthesis
reads the same constraints and gave 53,219 cells (12,767.8 um2) for A and
53,245 cells (12,815.8 um2) for B and C. Placement and the flow's repair
closed the rest of the macro paths.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup, ddr8400 SS (flow)
     - out of 64x64 macros, ddr8400 SS (timing groups)
     - utilization
     - instances after the ECO
   * - A
     - RTL of fdb8ad0, release 2.3's constraints
     - +28.3 ps
     - not timed with the new derates
     - 55.4%
     - 142,441
   * - B
     - A with the new derates, hold checks at 0.83 in the flow's sessions
     - +21.8 ps
     - +27.4 ps
     - 55.759%
     - 143,216
   * - C
     - B with hold checks at 1.10 in the flow's sessions (commit b87abff)
     - +26.2 ps
     - +26.2 ps
     - 55.891%
     - 144,435

C is the release. Its other figures from the flow's reports: core_clk
insertion 331.8 ps and skew 27.8 ps at ddr8400 SS, hold +9.7 ps at FF
(register to register), hold into the 64x64 macros +71.2 ps at SS against
their 86.5 ps check and +19.6 ps at FF, and the shortest core_clk phase 471.4
ps at SS and 472.7 ps at FF (``make clock-phase``, 12 of 12 passed, and its
negative). The floorplan check, the SLVT share (9.4%), the hand-off check (21
of 21) and the landing checks of a clean clone (``.ci/run``, 465 s) passed on
C. Run 027 is its clean-checkout sign-off.
