Gibbsite-LCP releases
=====================

Release 2.4 is the shipping block. Its clean-checkout ``make signoff`` in
run 027 gave SIGNOFF PASS with every own check passing, so it is signed off
by the requirements' definition. It misses sign-off's release bar for
mutants, with 24 of 30 caught by the design's bench alone (80.0% against
85%), which stays open as a ``tool:`` row in ``tb/pending``. Release 2.3
shipped before it, release 2.2 before that, release 2.1 before that, release
2.0 before that, and release 1.1 before release 2.0. Release 2.3 is not
signed off: its ``make signoff`` in run 025 gave SIGNOFF PASS but ended with
exit 2, because one of the 24 rate switch runs failed. At sign-off's release
bars releases 2.1, 2.2 and 2.3 fail the mutants check alone (runs 019, 022
and 025).

Release 2.4
-----------

Release 2.4 mends two faults of release 2.3's RTL and times the typical-only
SRAM macros at each corner (*Gibbsite-LCP specification*, section RTL freeze,
and *Implementation flow*, section Macro derates).

- A lockstep read to a failed-device region whose tag is out of sequence was
  decoded as normal. Its erasure is now dropped only when the read disagrees
  with its region entry, so it is decoded in failed-device mode and counted
  by that decoding, as the interface gives.
- An AXI4-Lite write whose handshake ``cfg_rst_n`` stopped at the ports still
  restarted the counter or wrote the region entry. The slave now acts one
  cfg_clk cycle after the handshake edge, with its clear pulses and region
  table request masked by the synchronized cfg reset.
- The macros' delays and checks are scaled by the kit register's
  clock-to-output ratio of each corner to typical, with the 5% variation on
  top: 1.73 late at the slow corner and 0.62 early at the fast one, or
  sign-off's 1.10 and 0.90 where those are milder. Release 2.3's layout
  misses setup at SS by 78.4 ps at ddr8400 with them (run 026).

The testbench gained a directed case for each fault, which fails on release
2.3's RTL (runs ``mirror`` and ``reset_cfg``). It later gained cases that fill
the return buffer credits and the reorder room to their limits and check in
which cycle each read is taken. The clean run of commit adade3b (run 028)
gave the same sign-off and the same recorded figures on the same layout.
The outline, the pins and the supply straps are release 2.3's, and so are the
phase allowances of the integration notes.

Release 2.4 is built and signed off by ``make signoff`` on main, from a clean
checkout with ``build/`` empty. Its clean run at commit b87abff (run 027)
gave SIGNOFF PASS, 28 checks passed, with frozen, antenna, rebuilt, levels,
faults and record not applicable, and every own check of the routed layout
passed, the 24 rate switch runs among them. It took 59.6 min, with a peak of
16.4 GiB.

.. code-block:: sh

   git checkout b87abff
   make signoff SIGNOFF_ARGS=--record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (run 025)
     - release 2.4 (run 027)
   * - setup at SS: ddr8400, ddr8000, ddr6400, scan shift
     - +40.4, +64.4, +116.6, +64.4 ps, macros at a flat 1.10
     - +31.0, +71.1, +119.9, +71.1 ps, macros at 1.73
   * - hold at FF and SS, every mode
     - +9.3 ps, +25.3 ps
     - +9.5 ps, +27.3 ps
   * - shortest core_clk phase at every clock pin, clk_a at 952 ps, SS and FF
     - 469.5 and 472.6 ps
     - 471.4 and 472.7 ps
   * - rate switch, shortest phase at the far leaf at SS and FF, longest switch
     - 475.9 and 474.3 ps (ddr8400), 499.9 and 498.3 ps (ddr8000), 4.4 cycles; one of 24 runs failed
     - 474.1 and 474.8 ps (ddr8400), 498.1 and 498.8 ps (ddr8000), 4.6 cycles; 24 of 24 passed
   * - core_clk insertion and skew, cfg_clk insertion
     - 343.3, 19.1 and 334.9 ps
     - 332.1, 27.8 and 314.9 ps
   * - workload power at ddr8400, held phase; static drop, VDD and VSS
     - 199.3 mW; 2.15% and 2.00%
     - 199.3 mW; 2.15% and 2.00%
   * - utilization of the L's core; hold buffers
     - 55.97%; 5,274, 363.3 um2
     - 55.89%; 5,057, 350.0 um2

Release 2.4 at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check of run 027 drew the same 30 mutants as release 2.3's. The
design's bench alone catches 24 (80.0% against 85%), and 100% of the 20 in
control logic. The gate monitor catches mutants 19 and 25, the scan mode bench
mutant 13, and ``make proofs-mutants``, run on the release 2.4 RTL, proves
survivors 3, 4 and 10. A whole ``signoff run signoff/lcp.toml --release`` on
run 027's build took 43.5 min and gave SIGNOFF FAIL, 28 checks passed and the
mutants check failed at 80%. ``make
proofs-release20`` fails on ``lcp_request`` and ``lcp_axi``, which this
release changes on purpose, and still proves the other units and the clock
wrappers equal to release 2.0's.

Release 2.3
-----------

Release 2.3 removes most of core_clk's duty distortion at its cause in the
block's own clock path (*Gibbsite-LCP specification*, section Speed grades).
The glitch-free mux's OR is a NOR2 and an inverter, the test mux three NAND2
cells, all LVT and kept as built by the layout, and the tree is built of
BUFx12f with BUFx6f at the leaves (runs 023 and 024). The function, the
testbench, the outline, the pins and the supply straps are release 2.2's. The
chip may now give clk_a 19.5 ps of duty error and half-period jitter together
at 1.05 GHz and 43.5 ps at 1.0 GHz (*Gibbsite-LCP integration notes*, section
Release 2.3).

Release 2.3 was built and checked by ``make signoff`` from a clean checkout
with ``build/`` empty. Its clean run at commit fe4fe09 (run 025)
gave SIGNOFF PASS, 28 checks passed, with frozen, antenna, rebuilt, levels,
faults and record not applicable. Every own check of the routed layout passed
except one of the 24 rate switch runs, which saw a reset removal violation at
the second stage of clk_b's synchronizer when ``clk_rst_n`` was released, a
stage whose D equals its reset value there (listed in ``tb/pending``).
``make signoff`` therefore ended with exit 2. The run took 130 min, with a peak of 17.7 GiB.

.. code-block:: sh

   git checkout fe4fe09
   make signoff SIGNOFF_ARGS=--record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run 022)
     - release 2.3 (run 025)
   * - setup at SS: ddr8400, ddr8000, ddr6400, scan shift
     - +41.0, +65.0, +113.9, +65.0 ps
     - +40.4, +64.4, +116.6, +64.4 ps
   * - hold at FF and SS, every mode
     - +11.0 ps, +28.9 ps
     - +9.3 ps, +25.3 ps
   * - shortest core_clk phase at every clock pin, clk_a at 952 ps, SS and FF
     - 444.2 and 464.2 ps (run 023)
     - 469.5 and 472.6 ps
   * - rate switch, shortest phase at the far leaf at SS and FF, longest switch
     - 452.9 and 469.0 ps (ddr8400), 476.9 and 493.0 ps (ddr8000), 4.4 cycles
     - 475.9 and 474.3 ps (ddr8400), 499.9 and 498.3 ps (ddr8000), 4.4 cycles
   * - core_clk insertion and skew, cfg_clk insertion
     - 331.1, 28.1 and 317.1 ps
     - 343.3, 19.1 and 334.9 ps
   * - workload power at ddr8400, held phase; static drop, VDD and VSS
     - 199.9 mW; 2.15% and 2.00%
     - 199.3 mW; 2.15% and 2.00%
   * - utilization of the L's core; hold buffers
     - 55.92%; 5,518, 378.9 um2
     - 55.97%; 5,274, 363.3 um2

Release 2.3 at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off refuses ``--only`` with ``--release``, so the mutants check was run
alone without it on the release RTL and testbench (``signoff run --only
bench,mutants``, 611 s). The clock wrappers changed the RTL, so the draw of 30
mutants moved. The design's bench alone catches 24 (80.0% against 85%), which
is what binds at a release, and 100% of the 20 in control logic. The gate
monitor catches mutants 19 and 25, which hold a register gate open, and the
new scan mode bench (``tests/scan_mode``, an extra bench from commit 25f4b3e)
catches mutant 13, scan_mode stuck at 0 at the test mux's clock1 NAND, which
shows only in scan mode. Survivors 3, 4 and 10 are release 2.2's, which ``make
proofs-mutants`` proves change no output that the interface specifies; the
proofs were run again on the release 2.3 RTL and passed. The ``tool:`` row in
``tb/pending`` stays, with the new draw's figures.

Release 2.2 from its commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is rebuilt from d304e03 as its section below gives. Its layout
gives 444.2 ps as the shortest core_clk phase at 952 ps by the timer (run
023), under the 450 ps rule at some register clock pins, where its switch
simulation had read 452.9 ps at its one far leaf, so its ddr8400 grade leaves
the chip no duty allowance. Its ddr8000 grade is not affected.

Release 2.2
-----------

Release 2.2 adds the DDR5-8400 grade (*Gibbsite-LCP specification*, section
Speed grades): the main mode ddr8400 with ``clk_a`` at 952 ps and cfg_clk at
1.904 ns, beside ddr8000, ddr6400 and scan shift on one layout. The RTL and
the testbench are release 2.1's, unchanged. The flow synthesizes, places and
repairs against 952 ps, repairs setup after the tree before the kit's delay
cells are freed for hold, so that no port buffer is a delay cell, and repairs
that setup to zero margin (run 021). The outline, the pins and the supply
straps are release 2.1's.

Release 2.2 was built and signed off by ``make signoff`` from a clean
checkout with ``build/`` empty. Its clean run at commit d304e03 (run 022)
gave SIGNOFF PASS, 28 checks passed, with frozen, antenna, rebuilt, levels, faults and record not applicable, and every own check of the routed layout passing. It took 124 min.

.. code-block:: sh

   git checkout d304e03
   make signoff SIGNOFF_ARGS=--record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 018)
     - release 2.2 (run 022)
   * - setup at SS: ddr8400, ddr8000, ddr6400, scan shift
     - +12.7 ps at ddr8400 on its layout (run 020), +55.4, +122.5, +62.8 ps
     - +41.0, +65.0, +113.9, +65.0 ps
   * - hold at FF and SS, every mode
     - +10.2 ps, +28.5 ps
     - +11.0 ps, +28.9 ps
   * - workload power at ddr8400: first, reordered, held phase
     - not made
     - 119.1, 157.2 and 199.9 mW
   * - workload power at ddr8000, the same phases
     - 116.0, 152.2 and 193.0 mW
     - 116.6, 152.8 and 193.5 mW
   * - static drop at the held phase, VDD and VSS
     - 2.09% and 1.95%
     - 2.15% and 2.00% at ddr8400
   * - rate switch, shortest core_clk phase at SS and FF, longest switch
     - 484.3 and 495.6 ps (clk_a at 1.0 ns), 4.3 cycles
     - 452.9 and 469.0 ps (clk_a at 952 ps), 476.9 and 493.0 ps (1.0 ns), 4.4 cycles
   * - hold buffers
     - 5,339, 357.2 um2
     - 5,518, 378.9 um2

Release 2.2 at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off refuses ``--only`` with ``--release`` ("a release runs every
check"), so the mutants check was run alone without it on run 022's checkout
(``signoff run --only mutants``, 579 s). It passed with the gate monitor as
extra bench, and gave 83.3% (25 of 30) for the design's bench alone, which is
what binds at a release, with survivors 3, 4 and 10 left after the monitor,
as in run 019. The RTL is release 2.1's, so the draw and its cause are those
of run 019, and the ``tool:`` row in ``tb/pending`` stays.

Releases 2.1 and older from their commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release rebuilt from its own commit is judged against the locked limits and
testbench of release 2.2. Its lock check therefore fails: at 68b83ba it names
``signoff/lcp.limits.toml``, which lacks the ddr8400 entries, and four files
of ``tb/`` (checked by ``signoff lock``). Every other check is that commit's
own, as in its sign-off run.

Release 2.1
-----------

Release 2.1 has release 2.0's function. The RTL adds 42 register
clock gates (*Gibbsite-LCP specification*, section Register clock gating), and
the flow keeps the outline at its RTL-freeze size, lets the hold repair use
the kit's delay cells, repairs hold after the tree to 5 ps as the ECO does,
and takes out the buffer that the tree builder puts behind each macro clock
gate. The hand-off views keep release 2.0's outline, pins and ports.

Release 2.1 was built and signed off by ``make signoff`` on main until
release 2.2, from a clean checkout with ``build/`` empty. Its clean run at commit 68b83ba (run 018) gave
SIGNOFF PASS, 28 checks passed, with frozen, antenna, rebuilt, levels, faults and record not applicable. Its own checks passed except the unit tests, whose decoder
test script lacked the gate wrapper in its source list; after the fix of that
script (commit 3dc9538) every own check passed on the same build (run 018).

.. code-block:: sh

   git checkout 68b83ba
   make signoff SIGNOFF_ARGS=--record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - workload power, first, reordered and held phase
     - 125.7, 161.9 and 203.7 mW
     - 116.0, 152.2 and 193.0 mW
   * - flip-flops and clock tree, the same phases
     - 23.8, 26.5 and 26.4 mW
     - 15.5, 18.5 and 17.4 mW
   * - hold buffers
     - 5,297, 460.1 um2
     - 5,339, 357.2 um2
   * - setup at SS, hold at FF (sign-off)
     - +50.4 ps, +11.8 ps
     - +55.4 ps, +10.2 ps

The goal of at most half of release 2.0's hold buffers is missed after three
attempts (run 017) and stands open in the README.

Release 2.1 at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 was also run at sign-off's release bars, from a clean checkout of
commit 9e9681d with ``build/`` empty (run 019). Its ``rtl/`` is release 2.1's,
and its testbench counts in sign-off's own run the held phase's lines that pass
the reorder macros. The final DEF, netlist and SPEF are byte for byte run 018's.

.. code-block:: sh

   git checkout 9e9681d
   make signoff SIGNOFF_ARGS=--release

It gave SIGNOFF FAIL on the mutants check alone, with 28 checks passed, the
record check comparing every figure with run 018's, and every own check of the
routed layout passing. A release counts the design's bench alone, which caught
25 of the 30 drawn mutants against the 26 that 85% needs. Two survivors hold a
register clock gate open and change no output. The gate monitor that catches
them counts edges inside the design, which sign-off does not allow in the
design's bench, so it stays an extra bench that counts outside a release, and
sign-off's analysis that would set such mutants aside does not run on this
design. The three other survivors are proved to change no output that the
interface specifies (``make proofs-mutants``). The miss is listed in
``signoff/pending`` as a row of the command, and release 2.1 ships on run 018.

Release 2.0
-----------

Release 2.0 is a new implementation of release 1.2's function. The error log
change of release 1.1 is part of the RTL and the testbench, and the build
applies no patch. The track step clips each pin's spacing box at the notch's
edges as at the outer ones, so every notch pin stands on its edge from the
first layout. The workload run has a third phase, in which the host stalls for
one cycle and every later line passes the reorder macros, and sign-off takes
the power and drop from it (203.7 mW). The grid adds M5 straps over the ten
return buffer macros, which brought the drop at that power from 3.21% to
2.09% on VDD (run 014).

Release 2.0 was built and signed off by ``make signoff`` on main until
release 2.1, and rebuilds from its commit, from a clean checkout with
``build/`` empty. Its clean run at commit d6582c5 (run
015) gave SIGNOFF PASS, 28 checks passed, with frozen, antenna, rebuilt, levels, faults and record not applicable, with every own check of the routed layout
passing. Release 2.0 replaced release 1.1 as the shipping release.

.. code-block:: sh

   git checkout d6582c5
   make signoff SIGNOFF_ARGS=--record

Rebuilding releases 1.0 to 1.2
------------------------------

Main builds release 2.4 alone. Releases 1.0, 1.1 and 1.2 are
built from commit 21f7721, whose make files, configurations and patch build
all three. The sign-off configurations are ``signoff/lcp.toml`` (release 1.0),
``signoff/lcp_eco1.toml`` (release 1.1) and ``signoff/lcp_eco2.toml`` (release
1.2). From a clean checkout, with ``build/`` empty:

.. code-block:: sh

   git checkout 21f7721
   make backend handoff                             # release 1.0
   signoff run signoff/lcp.toml -j 4 --out build/signoff/lcp
   make eco1-backend eco1-handoff eco1-reference    # release 1.1
   signoff run signoff/lcp_eco1.toml -j 4 --out build/signoff/lcp_eco1
   make eco2-backend eco2-handoff                   # release 1.2
   signoff run signoff/lcp_eco2.toml -j 4 --out build/signoff/lcp_eco2

``make signoff`` at that commit builds the three releases and runs the three
sign-offs side by side with every own check. The three together came close to
the machine's 47 GiB in run 013, so the sign-offs are better run one at a
time, as above. At that commit ``make -n signoff`` runs the sign-off recipe
rather than printing it.

.. list-table::
   :header-rows: 1

   * - release
     - last whole sign-off
     - verdict
   * - 2.2
     - run 022, clean checkout of d304e03
     - SIGNOFF PASS, 28 checks in four modes (setup +41.0 ps at ddr8400, hold +11.0 ps, 199.9 mW, drop 2.15% VDD and 2.00% VSS), every own check passed; record written, not compared
   * - 2.2, mutants at the release bar
     - ``signoff run --only mutants`` on run 022's checkout, without ``--release``, which refuses ``--only``
     - 25 of 30 by the design's bench alone (83.3% against 85%), the survivors of run 019
   * - 2.1, release bars
     - run 019, clean checkout of 9e9681d, ``--release``
     - SIGNOFF FAIL on the mutants check alone (25 of 30 caught by the design's bench, 83.3% against 85%), 28 checks passed, every own check passed; figures and layout as run 018
   * - 2.1
     - run 018, clean checkout of 68b83ba
     - SIGNOFF PASS, 28 checks (setup +55.4 ps, hold +10.2 ps, 193.0 mW, drop 2.09% VDD and 1.95% VSS); record written, not compared
   * - 2.0
     - run 015, clean checkout of d6582c5
     - SIGNOFF PASS, 28 checks (setup +50.4 ps, hold +11.8 ps, 203.7 mW, drop 2.09% VDD and 1.95% VSS); record written, not compared
   * - 1.0
     - run 014, alone on run 013's build, at a checkout of 21f7721
     - SIGNOFF PASS, 29 checks (setup +42.0 ps, hold +14.0 ps)
   * - 1.1
     - run 013, clean checkout of a9af92a
     - SIGNOFF PASS, 29 checks
   * - 1.2
     - run 013, clean checkout of a9af92a
     - SIGNOFF FAIL on the static drop (3.19% on VDD), pin order open as a tool row

Release 1.2
-----------

Release 1.2 is release 1.1 with the 132 pins of the notch's floor and wall
moved onto those edges, on their own layers, by a metal-only ECO on release
1.1's final database (*Implementation flow*, section Release 1.2 ECO). No
cell, via or other net changed, and the shapes that changed lie on M4 to M7
alone. Its RTL, netlist, modes and constraints are release 1.1's. Two further
changes came with it: the integration notes give the chip's cfg_clk for the
timing models as a tested constraint, and release 1.2's power and drop come
from a second phase of the workload run, in which the scheduler issues reads
shuffled in windows of 16.

Release 1.2 is not signed off, and release 1.1 stayed the shipping block until release 2.0.
In a clean-checkout ``make signoff`` of commit a9af92a (run 013) every own
check of the three layouts passed, and sign-off gave:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict in run 013
   * - ``signoff/lcp.toml``, release 1.0
     - SIGNOFF FAIL: the routing check's checker was killed for memory while three sign-offs shared the machine with other jobs; the same check alone on that layout passed, and every other check passed with run 009's figures
   * - ``signoff/lcp_eco1.toml``, release 1.1
     - SIGNOFF PASS, 29 checks
   * - ``signoff/lcp_eco2.toml``, release 1.2
     - SIGNOFF FAIL on the static drop (3.19% on VDD), with pin order open as a tool row; with the drop listed, a whole run on the same build left only the two listed rows open and failed only the record check, whose checkout predated the commit of run 013's figures

Two rows of ``signoff/pending`` at commit 21f7721 hold release 1.2 open. Its power and drop
come from the workload's reordered phase, in which reads stream in every
cycle. At that power, 161.9 mW, the static drop on VDD is 3.19% against 3%,
worst at channel 1's return buffer macros. The grid is release 1.1's and was
not changed in this release. The first phase's window, which releases 1.0 and
1.1 take, holds the latency reads' idle gaps too, and gives 2.13% at
125.7 mW on the same grid. Sign-off's pin order check reads the die as its
bounding box and counts the notch wall's pins as top-edge pins ordered by x,
so the ECO's move across the wall reads to it as a reordering. The project's
own check of the order along each edge of the L stands in and passes.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.2
   * - setup slack, worst of three modes and corners
     - 0
     - +33.8 ps
     - +33.8 ps
   * - hold slack, worst
     - 0
     - +14.0 ps
     - +14.0 ps
   * - workload power and window
     - none
     - 125.7 mW, first phase and latency reads
     - 161.9 mW, reordered phase
   * - static drop, VDD and VSS
     - 3%
     - 2.13%, 1.86%
     - 3.19%, 2.79%
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - signal pins that touch their edge
     - all
     - 2,358 of 2,490
     - 2,490 of 2,490
   * - cells added, removed, resized and moved, nets routed again
     - 0, 0, 0, 0, 132 (the ECO's own goals)
     -
     - 0, 0, 0, 0, 132
   * - rate switch on the routed netlist, shortest phase and switch time
     - 450 ps, 8 cycles
     - 487.4 ps (SS), 495.5 ps (FF), 4.3 cycles
     - 487.4 ps (SS), 495.5 ps (FF), 4.3 cycles

``make eco2-handoff`` writes release 1.2's views into ``build/eco2/handoff/``.
Its check holds every signal pin to its edge with no listed miss, and times
every model with the chip's cfg_clk from the integration notes (section
cfg_clk at the chip). Release 1.1's views keep the off-edge pins as a listed
miss of the same check.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional
change to the error log: a write to a counter restarts it with the increment
of its own edge, and a capture at the edge of a ``FIRST_ERROR`` write stands
(*Gibbsite-LCP interface*, section Error log timing). It was made as an ECO on
release 1.0's final database, so release 1.0's RTL, testbench and scripts are
unchanged and still build release 1.0. The patch in ``eco/`` goes on a copy of
the sources, the copy is synthesized by the release's script, and
``flow/eco_functional.tcl`` takes the fan-in cones of the 121 changed
registers from that netlist into the database (*Implementation flow*, section
Release 1.1 ECO). The change is not metal-only, because release 1.0 has no
spare cells: 8 of the 13 layers below M1 changed with the cells (run 010).

Release 1.1 is signed off. A clean-checkout ``make signoff`` of commit
b9c2d57 (run 012) gave SIGNOFF PASS on both configurations, and every own
check of both layouts passed. The layout is that of release 1.1 in run 011
(commit 0d28c78), unchanged. Only its reference netlist and its records
changed, and they are committed with and after b9c2d57.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict in run 011
     - verdict in run 012
   * - ``signoff/lcp.toml``, release 1.0
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``signoff/lcp_eco1.toml``, release 1.1
     - SIGNOFF OPEN, equiv open
     - SIGNOFF PASS, 29 checks

Sign-off compares the final netlist with a reference netlist register by
register. In run 011 the reference was a fresh synthesis of the whole patched
copy. That synthesis built the unchanged channel 1 encoder's XOR trees
another way from release 1.0's, which the ECO keeps, and sign-off's proof
budget left six of the encoder's registers undecided. The reference is now
the netlist that the ECO implements: release 1.0's synthesized netlist with
only the fan-in cones of the 121 changed registers replaced by the patched
synthesis's, spliced as the ECO splices them into the database (``make
eco1-reference``). A check fails when any cell outside those cones differs
from release 1.0's synthesis, and the flow's equivalence checker proves the
reference equal to the patched RTL in CI and in ``make signoff``. Against
this reference sign-off's equiv check passes in about a minute.

Sign-off's rtl check, which compares the final netlist with the patched RTL,
passes on both releases, but not by proof alone. On release 1.1, 318 of its
42,299 compare points rest on 64 random runs of 20,000 cycles (319 on
release 1.0). They are the XOR trees of the two write encoders' outputs and of
the decoder's syndromes (run 012). ``make eco1-equiv`` proves the ECO netlist
against the patched RTL as a whole.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
     - release 1.1
   * - setup slack, worst of three modes and corners
     - 0
     - +42.0 ps
     - +33.8 ps
   * - hold slack, worst
     - 0
     - +14.0 ps
     - +14.0 ps
   * - static drop, VDD and VSS
     - 3%
     - 2.12%, 1.86%
     - 2.12% VDD, 1.86% VSS
   * - workload power
     - none
     - 125.4 mW
     - 125.5 mW
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - cells added, removed and moved, nets routed again
     - 450, 520, 0, 1,200 (the ECO's own targets)
     -
     - 414, 386, 0, 1,059
   * - rate switch on the routed netlist, shortest phase and switch time
     - 450 ps, 8 cycles
     - 487.4 ps (SS), 495.5 ps (FF), 4.3 cycles
     - 487.4 ps (SS), 495.5 ps (FF), 4.3 cycles

``make eco1-handoff`` writes release 1.1's views into ``build/eco1/handoff/``
by the rules of release 1.0. Its abstract is identical to release 1.0's, and
its pins, modes and exceptions are the same (*Gibbsite-LCP integration
notes*, section Release 1.1).

Release 1.0
-----------

Release 1.0 is signed off: a clean-checkout ``make signoff`` of commit
56b016f (run 009) gave SIGNOFF PASS in all three modes, and every check of
the project's own beside it passed. The release is that commit's layout, with
the records of the run committed after it.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff`` on a clean checkout of a7cd534 (run 008)
     - SIGNOFF PASS, 28 checks in all three modes; every own check passed but the rate switch at FF, which failed on timing checks before the first clock edge
   * - ``signoff run signoff/lcp.toml --release`` on the layout of run 008
     - SIGNOFF PASS, 29 checks (the recorded figures included)
   * - ``make signoff`` on a clean checkout of 56b016f (run 009), with the corrected rate-switch check
     - SIGNOFF PASS, 28 checks in all three modes, and every own check passed (random starts 32 of 32, rate switch 12 of 12)
   * - ``make signoff`` on a clean checkout of 0d28c78 (run 011), which builds release 1.1 beside it
     - SIGNOFF PASS, 28 checks in all three modes, every own check passed, and the figures of run 009
   * - ``make signoff`` on a clean checkout of b9c2d57 (run 012), with release 1.1's new reference
     - SIGNOFF PASS, 28 checks in all three modes, every own check passed, and the figures of run 009

The README's table was written from the output of runs 008 and 009, whose
figures agree, and follows them.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup slack, worst of three modes and corners
     - 0
     - +42.0 ps
   * - hold slack, worst
     - 0
     - +14.0 ps
   * - hold at the inputs with an ideal driver, FF
     - 0
     - +11.9 ps
   * - core_clk insertion and skew, SS
     - 350 ps, 80 ps
     - 304.7 ps, 29.3 ps
   * - cfg_clk insertion, SS
     - 420 ps
     - 288.1 ps
   * - port registers from the mean arrival
     - 50 ps
     - 9.6 ps
   * - static drop, VDD and VSS
     - 3%
     - 2.12%, 1.86%
   * - workload power
     - none
     - 125.4 mW
   * - read latency, sustained reads
     - 13 cycles, 2.0 cycles a read
     - 13, 2.000
   * - rate switch on the routed netlist, shortest phase and switch time
     - 450 ps, 8 cycles
     - 487.4 ps (SS), 495.5 ps (FF), 4.3 cycles
   * - cells after synthesis, die area
     - about 50,000, 38,700 um2
     - 53,849, 38,698 um2

The SRAM paths and the macros' power rest on the kit's typical-only views, so
the timing through the macros, the power and the drop are estimates.

Views
~~~~~

``make handoff`` writes the views into ``build/handoff/``: the GDS, the
abstract with the notch open, the netlist, one SPEF, timing models of ddr8000
and ddr6400 at the slow, typical and fast corners and of scan shift at the
slow corner, and a stand-alone constraint file for each mode. *Gibbsite-LCP
integration notes*, section Views, describes them and what they leave out.
``make signoff`` rebuilds them with everything else from a clean checkout.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - the chip's M8 grid
     - 2.12% drop with each net's M8 straps every 21.6 um
     - with 43.2 um the drop is 3.49% (run 007); denser M5 over the macros, which would lower it, left router markers at a macro pin edge
   * - notch pins
     - 0.220 to 0.236 um inside the notch edges
     - the back end's track step moved them inside (run 013), and the abstract keeps corridors open to them; release 1.2 puts them on the edges
   * - OVERLAP layer
     - not defined in the kit's technology LEF
     - a reader with only the kit's LEF drops the L outline and sees the full box
