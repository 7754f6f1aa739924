Run 014: release 2.0, trunk at release 1.2's function, held phase and grid
=========================================================================

Trunk now holds release 1.1's error log change in ``rtl/`` and ``tb/``
(commit f369664), so release 2.0 is a new implementation of release 1.2's
function, with the notch pins on their edges from the track step and no ECO.
Two development layouts were routed to GDS from the same synthesis, one with
release 1.2's grid (commit 483562f) and one with the grid change below (commit
63daaf0), and sign-off's power and ir checks were run on both with the
workload's new held phase (``--only power,ir``). No whole sign-off of trunk,
no clean-checkout ``make signoff``, no hand-off views and no own check of the
routed layouts were run in this run, so release 2.0 is not signed off.

Fold
----

The patch of release 1.1 applied to ``rtl/`` and ``tb/`` without fuzz, and
the result is byte for byte the patched copy that release 1.1 and 1.2 were
built from. Synthesis gave 53,541 cells (release 1.0: 53,849 in sign-off's count). The flow's own timing of both layouts
at the end of the back end:

.. list-table::
   :header-rows: 1

   * - layout
     - setup, ddr8000 SS
     - hold, FF
     - router markers
   * - release 1.2's grid (483562f)
     - +33.8 ps
     - +13.5 ps
     - 0, and 264 between a port and the notch
   * - return buffer straps (63daaf0)
     - +31.2 ps
     - +12.6 ps
     - 0, and 264 between a port and the notch

The re-spin keeps the setup of release 1.1 (+33.8 ps in the flow's report of
the first layout) and does not regain release 1.0's +42.0 ps. These are the
flow's figures, not sign-off's.

Notch pins
----------

With the track step's clip at the notch's edges every notch pin stands on its
edge, and the router then reported two markers for each of the 132 notch
pins, a short and an end-of-line spacing against the notch, which it takes as
an obstruction::

    violation type: Short
        srcs: net:axi_phase obstruction:
        bbox = (124.4150, 80.1120) - (124.4170, 80.1360) on Layer M4

The pin ends exactly on the notch's edge (124.416 um), so nothing is drawn
in the notch. Release 1.2 had the same pins on the same edges and passed
sign-off's routing, DRC and LVS. ``flow/route_markers.tcl`` counts such
markers apart: a marker counts as one only when its sources are a port net
and an obstruction of no name and its box lies within one database unit of
the notch's edge line. Every other marker still stops the route and ECO
stages. The count was seen to take in a marker of run 007 and a short widened
to 6 nm as markers that count.

Held phase
----------

The workload run's third phase drops ``host_rd_ready`` for one cycle at its
start. From then on each of the eight reorder macros is written and read
1,995 times, for 2,000 lines, which the bench counts through monitors bound to
the macro models. In sign-off's bench run the phase gave
``cycles_per_read_held`` 2.000 with the stall cycle taken out,
``held_start_ns`` 6751.6 and ``held_end_ns`` 8790.5. The first two phases
print the figures of run 013, and coverage (99.04% of lines, 98.78% of
branches) and mutants (27 of 30, 20 of 20) did not change. Sign-off's bench
check runs the phase too, but without the bound monitors, so there only the
host's lines and the rate are checked.

Power of the held phase on the first layout, from sign-off's instance report,
split by ``flow/ir_split.py``:

.. list-table::
   :header-rows: 1

   * - kind
     - mW
   * - macro clock pins, the kit's views
     - 95.78
   * - macro power added by the specification for the analysis
     - 64.00
   * - flip-flops
     - 19.55
   * - combinational cells
     - 13.11
   * - clock tree
     - 6.92
   * - macro data pins and leakage
     - 4.18
   * - total
     - 203.55

The macro clock pins took 53.9 mW in release 1.2's reordered phase, so the
reorder macros' clocked internal power is about 42 mW of this total. The
instance report's macro lines were not quoted here, and the power of the
first and reordered phases was not run on trunk's layout in this run (run 015
gives both).

Drop before the change
----------------------

With release 1.2's grid the held phase gave 3.21% on VDD (22.5 mV) against
3%, worst at ``u_return_buffer1.g_bank[0]`` (241.936, 32.64 um). The worst
terminal of each group, from the check's voltage files:

.. list-table::
   :header-rows: 1

   * - group
     - VDD, release 1.2's grid
     - VSS, release 1.2's grid
     - VDD, return buffer straps
     - VSS, return buffer straps
   * - return buffer macros
     - 22.5 mV (3.21%)
     - 19.6 mV (2.79%)
     - 10.9 mV (1.56%)
     - 9.6 mV (1.36%)
   * - reorder macros
     - 14.7 mV (2.10%)
     - 13.6 mV (1.95%)
     - 14.7 mV (2.09%)
     - 13.7 mV (1.95%)
   * - region table macro
     - 3.9 mV
     - 4.1 mV
     - 3.9 mV
     - 3.9 mV
   * - standard cells
     - 8.0 mV
     - 9.1 mV
     - 6.3 mV
     - 7.9 mV

The split of the worst paths by layer and cut (mV):

.. list-table::
   :header-rows: 1

   * - part
     - VDD, ``u_return_buffer1.g_bank[0]``
     - VSS, ``u_return_buffer1.g_bank[1]``
     - VDD, ``u_reorder.g_low[2]``
   * - macro pin (M4)
     - 5.99
     - 5.45
     - 2.00
   * - V4
     - 6.09
     - 7.84
     - 2.02
   * - M5
     - 0.00
     - 0.26
     - 3.07
   * - V5
     - 2.04
     - 0.47
     - 1.26
   * - M6
     - 1.64
     - 0.92
     - 3.79
   * - V6
     - 0.85
     - 0.79
     - 0.20
   * - M7
     - 5.16
     - 2.88
     - 1.03
   * - path sum, against the check
     - 21.78 of 22.46
     - 18.61 of 19.56
     - 13.37 of 14.67

At the return buffers the macro's own M4 pins and their V4 cuts carry 55% of
the VDD drop and 71% of the VSS drop, while the nearest feed point lies 0.5 um
from the path's end on M7. More M7 or M8 would act on the smallest part, so
the change adds V4 cuts and shortens the M4 paths.

Grid change
-----------

Six pairs of M5 straps at 1.08 um pitch now cross each of the ten return
buffer macros, 1.3 um clear of both edges, as run 007 tried over every macro.
The reorder macros keep the core straps alone. In run 007 every marker of the
denser straps lay at one reorder macro's pin edge. That macro's LEF runs its
M4 supply pins out to x = 0.048 um, 24 nm from the signal pin column (which
ends at 0.024 um), while the return buffer macro's stop at 0.096 um. The
cause of run 007's markers was not proven beyond this, so the straps go only
where the split shows them needed, and the reason stands in
``flow/pdn.tcl``.

The changed layout routed with no router marker. Sign-off's ir check passed
on both rails at 203.66 mW: 2.09% on VDD (14.7 mV) and 1.95% on VSS, both now
worst at the reorder macros, whose paths run 11 um on M5 and 8 um on M6 to a
strap. This is the first attempt. The chip's feed is unchanged (M8 straps of
each net every 21.6 um).

Release 1.0's sign-off again
----------------------------

Release 1.0's whole sign-off ran alone on run 013's build. At a checkout of
a9af92a it failed only the record check, because that commit's
``runs/signoff.csv`` predates the figures that run 013 recorded (new reordered
figures and ``bench_cycles`` 6782 against 4744). At a checkout of 21f7721,
whose build inputs are those of a9af92a and whose record holds run 013's
figures, it gave::

    SIGNOFF PASS lcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +42.0 ps, hold +14.0 ps and 125.67 mW. Its peak resident memory,
summed over the whole process tree by ``flow/peak_memory.py``, was 16.7 GiB
(17.4 GiB in the first attempt), and its largest process was the routing
check's tile checker at 9.6 GiB.

Not run
-------

A whole sign-off of trunk's layout, the clean-checkout ``make signoff``, the
hand-off views and their check, the own checks of the routed layout (clock
tree, scan shift, four-state reset, random starts, rate switch) and the
memory figure of the own checks. A clean-checkout run was started at c4fefde
and stopped in synthesis, because it could not end within the session. Run
015 ran all of these from a clean checkout of d6582c5.

.. image:: pictures/014-trunk-routed.png
   :width: 600

The routed layout of commit 63daaf0, from the flow's picture step.
