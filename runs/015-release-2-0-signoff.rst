Run 015: release 2.0, clean-checkout make signoff
=================================================

A fresh clone of commit d6582c5 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` once, inside ``flow/peak_memory.py``.
Make built synthesis, the back end to GDS and the hand-off views, and then
``flow/signoff.sh`` started the whole sign-off of ``signoff/lcp.toml`` with
``-j 4`` and, since the machine had 46.3 GiB free, every own check of the
routed layout beside it.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis
     - about 1 minute
   * - back end, RTL netlist to GDS, eight threads
     - 12 minutes
   * - hand-off views and their check
     - 8 minutes
   * - own checks of the routed layout, beside sign-off
     - 7 minutes
   * - sign-off, -j 4
     - 123 minutes (15:25 to 17:29), the sdc check last at 7,380 s

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  lvs          7 of 7 items passed, 437 s
    PASS  crossings    8 of 8 items passed, 1109 s
    PASS  routing      6 of 6 items passed, 2156 s
    PASS  bench        17 of 17 items passed, 2200 s
    PASS  coverage     3 of 3 items passed, 2213 s
    PASS  parasitics   3 of 3 items passed, 2516 s
    PASS  electrical   19 of 19 items passed, 2517 s
    PASS  slack        63 of 63 items passed, 2521 s
    PASS  corners      14 of 14 items passed, 2521 s
    PASS  macros       15 of 15 items passed, 2526 s
    PASS  power        5 of 5 items passed, 2551 s
    PASS  ir           2 of 2 items passed, 3309 s
    PASS  gatesim      24 of 24 items passed, 3796 s
    PASS  drc          3 of 3 items passed, 4724 s
    PASS  mutants      2 of 2 items passed, 5139 s
    PASS  rtl          7 of 7 items passed, 5424 s
            note: not a full proof: 318 of 42309 compare points rest on 20000 random cycles (u_write_path.dfi0_wrdata[112], ...)
    PASS  exceptions   3 of 3 items passed, 7365 s
    PASS  clocks       24 of 24 items passed, 7367 s
    PASS  constrained  26 of 26 items passed, 7367 s
    PASS  sdc          31 of 31 items passed, 7380 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off and own checks passed

The record check writes the figures rather than comparing them when it runs
with ``--record``, so it counts as not applicable here; ``runs/signoff.csv``
holds the figures of this run (release 2.0's rows under ``lcp``; the
``lcp_eco1`` and ``lcp_eco2`` rows are run 013's, and their configurations
are at commit 21f7721). Release 2.0 is signed off and replaces release 1.1 as
the shipping release.

The flow rebuilt the development layout of run 014 exactly: the final DEF,
netlist and SPEF have the same MD5 sums as those of commit 63daaf0's build,
and the two GDS files differ only in the date fields of their BGNLIB and
BGNSTR records (244 of 10,340,671 records). The figures of run 014's
development layout therefore hold for this layout too.

Timing
------

Sign-off's worst slack in each mode, with extracted parasitics and 5% OCV
(``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ddr8000
     - +50.4
     - +130.3
     - +161.5
     - +34.7
     - +23.0
     - +11.8
   * - ddr6400
     - +144.5
     - +200.8
     - +231.9
     - +34.7
     - +23.0
     - +11.8
   * - scan_shift
     - +83.7
     - +197.0
     - +251.0
     - +34.7
     - +23.0
     - +11.8

The worst setup path runs from ``sch_req_write`` to
``u_return_buffer0.expected[6]`` (+50.4 ps at ddr8000 and SS). Release 1.0
gave +42.0 ps and release 1.1 +33.8 ps, where release 1.1's worst path ran
from ``u_error_log.corrected_count[0]`` to ``corrected_count[8]`` on the new
``CORRECTED`` counter. In this layout the worst path into that counter has
+172.4 ps (``corrected_count[0]`` to ``corrected_count[18]``), so the
re-spin gains 138.6 ps there: the counter, synthesized with the rest of the
block, no longer stands among the critical paths. Worst hold is +11.8 ps at
FF (release 1.0 and 1.1: +14.0 ps).

The flow's scripted ECO stage on the routed database
(``backend/reports/eco.txt``) ended with 52 more instances (140,968 to
141,020) and routed 146 nets again, to bring the input hold with the ideal
driver at FF from +0.6 to +11.8 ps (ddr8000) and from +1.0 to +12.2 ps
(ddr6400), with 0 router markers that count, the 264 port-to-notch markers,
and no antenna violation. Its slow-corner setup stayed at +31.2 ps
in the flow's timer, against sign-off's +50.4 ps.

The flow's own clock report of the routed layout
(``backend/reports/final/check.txt``), at the slow corner: core_clk insertion 312.4 ps (limit 350),
skew 42.7 ps (limit 80), cfg_clk insertion 281.0 ps (limit 420), port
registers within 13.5 ps of the mean arrival (limit 50).

Power and drop
--------------

The sign-off run counted the workload's activity from 6499.6 to 8547.5 ns,
the held phase in its own bench run. Power by kind for all three phases, from
sign-off's instance report split by ``flow/ir_split.py``. The held phase comes
from this run. The first and reordered phases come from ``--only power`` runs
of the same configuration with the window changed (``to_ns =
"reorder_start_ns"``, and ``from_ns = "reorder_start_ns"``, ``to_ns =
"reorder_end_ns"``) on the development build of run 014, whose DEF is this
run's (above):

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - first phase
     - reordered phase
     - held phase
   * - macro clock pins, the kit's views
     - 25.73
     - 53.88
     - 95.78
   * - macro power added by the specification
     - 64.00
     - 64.00
     - 64.00
   * - flip-flops
     - 17.50
     - 19.95
     - 19.55
   * - combinational cells
     - 8.97
     - 13.55
     - 13.27
   * - clock tree
     - 6.32
     - 6.55
     - 6.89
   * - macro data pins and leakage
     - 3.15
     - 3.93
     - 4.17
   * - total
     - 125.67
     - 161.86
     - 203.66

The first phase's total equals release 1.0's of run 014 to the hundredth of
a milliwatt (125.67 mW), though its parts differ (release 1.0's macro clock
pins 25.56 mW at run 012's TT power).

All 18 data macros draw clocked internal power in the held window. Sign-off's
instance report (``power/instances.tsv``, watts), its 18 data macro lines:

::

    u_reorder.g_high[0].u_sram.u_macro  fakeregfile_128x64  0.005241034552454948  1.8262486264575273e-5  0.00012889999197795987  0.005388197023421526
    u_reorder.g_high[1].u_sram.u_macro  fakeregfile_128x64  0.005241034552454948  1.8968054064316675e-5  0.00012889999197795987  0.0053889029659330845
    u_reorder.g_high[2].u_sram.u_macro  fakeregfile_128x64  0.005241034552454948  1.708355193841271e-5   0.00012889999197795987  0.00538701843470335
    u_reorder.g_high[3].u_sram.u_macro  fakeregfile_128x64  0.005241034552454948  2.4760420274105854e-5  0.00012889999197795987  0.0053946953266859055
    u_reorder.g_low[0].u_sram.u_macro   fakeregfile_128x64  0.005241034552454948  6.801706331316382e-5   0.00012889999197795987  0.005437952000647783
    u_reorder.g_low[1].u_sram.u_macro   fakeregfile_128x64  0.005241034552454948  3.4427812352078035e-5  0.00012889999197795987  0.005404362455010414
    u_reorder.g_low[2].u_sram.u_macro   fakeregfile_128x64  0.005241034552454948  2.6010971851064824e-5  0.00012889999197795987  0.005395945627242327
    u_reorder.g_low[3].u_sram.u_macro   fakeregfile_128x64  0.005241034552454948  3.0569084628950804e-5  0.00012889999197795987  0.005400503985583782
    u_return_buffer0.g_bank[0].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  8.891466131899506e-5   0.00012889999197795987  0.005471976939588785
    u_return_buffer0.g_bank[1].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  7.897490286268294e-5   0.00012889999197795987  0.005462036933749914
    u_return_buffer0.g_bank[2].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  8.879126107785851e-5   0.00012889999197795987  0.005471853539347649
    u_return_buffer0.g_bank[3].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  7.829859532648697e-5   0.00012889999197795987  0.005461360793560743
    u_return_buffer0.g_bank[4].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  7.708118937443942e-5   0.00012889999197795987  0.005460143554955721
    u_return_buffer1.g_bank[0].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  0.0002463099081069231  0.00012889999197795987  0.00562937231734395
    u_return_buffer1.g_bank[1].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  0.00021436813403852284 0.00012889999197795987  0.005597430281341076
    u_return_buffer1.g_bank[2].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  0.0002141125878551975  0.00012889999197795987  0.005597174633294344
    u_return_buffer1.g_bank[3].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  0.00023167324252426624 0.00012889999197795987  0.005614735651761293
    u_return_buffer1.g_bank[4].u_sram.u_macro  fakeregfile_64x64  0.005254162009805441  0.00016265304293483496 0.00012889999197795987  0.00554571533575654

The columns are instance, cell, internal, switching, leakage and total. Each
reorder macro draws 5.24 mW of internal power and each return buffer macro
5.25 mW; the report adds the specification's 4 and 3 mW per macro apart.
The region table's macro (``fakeram7_256x32``, 1.31 mW internal) is the
nineteenth.

Sign-off's ir check at 203.66 mW (``ir/VDD.log``, ``ir/VSS.log``)::

    VDD  Worstcase IR drop: 1.47e-02 V   Percentage drop  : 2.09 %
    VSS  Worstcase IR drop: 1.37e-02 V   Percentage drop  : 1.95 %

Both rails are worst at the reorder macros, as in run 014, whose table gives
the drop at each group of macros and the split of the worst path.
``flow/ir_split.py`` on this run split the worst VDD path at
``u_reorder.g_low[2]`` as run 014 did (M4 2.00, V4 2.02, M5 3.11, V5 1.26,
M6 3.78, V6 0.19, M7 1.02 mV), and then stopped with an error, because that
path's sum (13.37 mV) lies 8.8% below the check's 14.66 mV, outside the
script's tolerance. The split is an estimate of the path's parts, not of
the whole drop.

Routing and the notch pins
--------------------------

Sign-off's routing check passed on this layout, whose 132 notch pins stand on
the notch's edges from the track step and were routed there, and so did DRC,
LVS and the view check. The router's 264 port-to-notch markers (run 014) have
no counterpart in sign-off's routing check.

Release 1.2's 'tool:' row was about the pin order item of sign-off's frozen
check, which compares a release's DEF with the one its ECO started from and
reads the die as its box, so that it took the notch's wall for the top edge.
Trunk has no frozen table, since it is a new implementation, and sign-off
reports the frozen check as not applicable, so that fault cannot appear here
and the row is not carried over. The project's floorplan check orders the
pins along each edge of the L and passed::

    PASS pin_sides: 2490 pins on their edges, clocks within 10 um of the inner corner
    PASS pin_order: dfi0 and dfi1 run DQ 0 to 39, each DQ with its 8 read and 8 write bits together

Hand-off views
--------------

The view check passed 17 of 17 with no listed miss, every signal pin on the
edge that the pin table gives it. ``make pin-edges-negative`` moved the
132 notch pins of trunk's abstract (the ``sch_`` and ``axi_`` ports and
the three clock pins) 0.22 um inside, and the check then found 2,358 of
2,490 pins on their edges and named exactly the 132 moved ones; ``make handoff-notes-negative`` failed on the
``axi_`` group alone, as it must. Against release 1.1's views of run 013 the
worst slack of each port group moved by -22.9 to +32.4 ps in setup and -5.3
to +4.7 ps in hold (*Gibbsite-LCP integration notes*, section Release 2.0).

Own checks
----------

Every own check passed beside sign-off: the floorplan's nine checks, the SLVT
share (3.2%, 2,162 of 67,318 standard cells), the four-state reset (130 of
130), scan shift (49 of 49), the clock unit (252 of 252), the feed points, 32
of 32 random starts, the rate switch on the routed netlist (12 of 12:
shortest phase at the register leaf 485.6 ps at SS and 494.7 ps at FF, switch
within 4.3 cycles), the unit tests and both negative view checks.

Memory
------

``flow/peak_memory.py`` sampled the whole ``make signoff`` tree every
second. Its peak was 16.15 GiB, 3,131 s into the run, while sign-off ran
alone (the own checks had ended at 15:32, seven minutes after sign-off
started), with 30.4 GiB still free. The largest processes were the back end's
ECO stage (15.92 GiB, eight threads, before sign-off) and sign-off's routing
check's tile checker (9.67 GiB). The own checks, run alone on the development
build of run 014, whose DEF is this run's, peaked at 1.32 GiB in 306 s, and
the hand-off views with their check at 1.18 GiB in 343 s. ``make signoff``
now asks for 20 GiB free for sign-off (``SIGNOFF_MEMORY_GIB``, unchanged) and
2 GiB more for the own checks beside it (``CHECKS_MEMORY_GIB``, from 8,
which was an estimate). No process was killed in this run.

Not run
-------

Sign-off's bench run does not count the reorder macros' writes and reads in
the held phase (the monitors are bound in the project's bench files only);
the instance report above shows every data macro clocked instead. The power of the first and reordered phases
was run on the development build, not on this run's folder, though from the
same DEF. The split of the worst drop path was not repeated for VSS.

.. image:: pictures/015-release-2-0-routed.png
   :width: 600

The routed layout of this run, from the flow's picture step
(``backend/reports/routed.png``).
