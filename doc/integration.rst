Gibbsite-LCP integration notes
==============================

Gibbsite-LCP is delivered as one hardened block, ``lcp``, for the chip's
memory controller. Six copies serve the six channel pairs. This note says what
chip integration receives, how the block is placed and connected, and what it
assumes of its neighbours and of the chip's supply grid.

Release 2.4
-----------

Release 2.4 mends two faults of the RTL and times the SRAM macros at each
corner (*Gibbsite-LCP specification*, section RTL freeze). A lockstep read
with its tag out of sequence to a failed-device region is now decoded in
failed-device mode, and an AXI4-Lite write that ``cfg_rst_n`` stopped before
its handshake no longer restarts a counter or writes a region entry. The
AXI4-Lite slave answers a write one cfg_clk cycle later than before, which
the protocol allows. The outline, the pin table and the supply straps are
release 2.3's. The netlist, the clock tree and the parasitics change, and
the constraints scale the macros' typical views to each corner, so the chip's
timing is run again with the new views, and each written constraint file is
read with ``::lcp_corner`` set (section Views).

The table gives the shortest core_clk phase, high or low, over every register
and macro clock pin, from the timer with the release's extracted wires and
ideal 50% input clocks, and the allowance that this leaves the chip's PLL for
duty error and half-period jitter together against the 450 ps rule. The
allowances are release 2.3's and hold at every register and macro clock pin.
``make clock-phase`` fails on any layout that does not give them.

.. list-table::
   :header-rows: 1

   * - mode
     - input clock period
     - shortest phase, SS
     - shortest phase, FF
     - allowance for duty error and jitter
   * - ``ddr8400``
     - 952.0 ps
     - 471.4 ps
     - 472.7 ps
     - 19.5 ps
   * - ``ddr8000``
     - 1000.0 ps
     - 495.4 ps
     - 496.7 ps
     - 43.5 ps
   * - ``ddr6400``
     - 1250.0 ps
     - 620.4 ps
     - 621.1 ps
     - 169.2 ps

At 952 ps the shortest phase lies at the read clock pin of a reorder macro
(``u_reorder.g_low[0]``, a high phase) at SS and at a syndrome register of
``u_decode.g_syndrome[1]`` (a low phase) at FF, in the release layout of run
027. The 19.5 ps at 1.05 GHz covers a PLL duty error of 1% of the period (9.5
ps) and 10 ps of half-period jitter. The rate switch simulation of the same
netlist reads 474.1 ps at SS and 474.8 ps at FF at its far leaf.

Release 2.3
-----------

Release 2.3 removed most of core_clk's duty distortion at its cause, in the
clock mux's cells and the tree's buffer cell (*Gibbsite-LCP specification*,
section Speed grades), and set the allowances above. Its layout (run 025)
gave 469.5 ps at SS and 472.6 ps at FF at 952 ps. Release 2.2's layout gives
444.2 ps by the same timer, so its ddr8400 grade leaves no allowance (run
023), although its switch simulation read 452.9 ps at its far leaf. Release
2.3 and older time the macros with a flat derate of 1.10. With release 2.4's
derates release 2.3's layout misses setup at SS by 78.4 ps at ddr8400 and by
30.4 ps at ddr8000 on the paths out of the return buffer macros (run 026).
Releases 2.2 and older were not timed again.

Release 2.2
-----------

Release 2.2 adds the DDR5-8400 grade: ``clk_a`` at 1.05 GHz (952 ps) in the
new main mode ddr8400, with ddr8000, ddr6400 and scan shift on the same
layout (*Gibbsite-LCP specification*, section Speed grades). The function,
the RTL, the outline, the pin table and the supply straps are release 2.1's.
The block is synthesized, placed and routed again against 952 ps, so its
netlist, clock tree and parasitics change, and the chip's timing is run again
with its views, which add timing models and a constraint file for ddr8400.

A part of this grade runs DDR5-8000 and DDR5-6400 DIMMs as well. The PLL may
change clk_a's rate only while clk_b is in force or under ``clk_rst_n``
(*Gibbsite-LCP specification*, section Clock mux and rate switch). The port
budgets scale with the period, so the PHY, the scheduler and the host must
close their own sides at 952 ps (380.8, 333.2 and 523.6 ps outside). The
shortest core_clk phase in the switch simulation at 952 ps is 452.9 ps at SS
at the far leaf, so the PLL's duty error and half-period jitter at clk_a must
stay within 2.9 ps together at 1.05 GHz (26.9 ps at 1.0 GHz) to keep every
phase at 450 ps or more.

Against release 2.1's views, the worst slack of each port group in the modes
that both have moved by -14.3 to +115.9 ps in setup and by -6.6 to +9.0 ps in
hold, and every one stays positive. The largest gain is on ``axi_``, whose
port buffers are no longer delay cells. In ddr8400 the worst in setup is 32.7
ps (``host_`` at the slow corner) and the worst in hold 9.5 ps (``sch_`` at
the fast corner). These figures come from the views of run 022
(``build/handoff/reports/read_*.txt``).

Power for the chip's budget, each phase of the workload on release 2.2's
routed layout (run 022, with each phase's window and rate in a run of
``signoff run --only power`` of its own):

.. list-table::
   :header-rows: 1

   * - phase
     - ddr8400
     - ddr8000
     - release 2.1, ddr8000
   * - first: lockstep reads in tag order and isolated reads
     - 119.1 mW
     - 116.6 mW
     - 116.0 mW
   * - reordered: lockstep reads shuffled in windows of 16
     - 157.2 mW
     - 152.8 mW
     - 152.2 mW
   * - held: every line through the reorder macros
     - 199.9 mW
     - 193.5 mW
     - 193.0 mW

The static drop at ddr8400's held phase is 2.15% on VDD and 2.00% on VSS (Supply
and static drop, below).

Release 2.1
-----------

Release 2.1 has release 2.0's function, with register clock gates in the RTL
(*Gibbsite-LCP releases*, section Release 2.1), proved equal to release 2.0's
RTL unit by unit (run 019). It is signed off by run 018 and fails sign-off's
release bar for mutants alone (run 019), which changes nothing in the views.
For the chip it is a new block again: its netlist, clock tree, hold buffers and parasitics change, so the
chip's timing is run again with its views. Its abstract (``lcp.lef``) is byte
for byte release 2.0's, so the outline, every pin and every supply strap stay
where they were, and its modes, clocks and exceptions are unchanged.

Against release 2.0's views of run 015, the worst slack of each port group at
each mode and corner moved by -101.5 to +14.5 ps in setup and by -10.1 to
+25.6 ps in hold, and every one stays positive. The largest setup change is on
``axi_`` (177.8 to 76.3 ps at ddr8000 and the slow corner). Its worst path is
the ``axi_phase`` output on core_clk, whose port buffer became a delay cell in
the tree step's setup repair and whose driver also feeds the cfg_clk gate,
which that step moved further away (run 019). The views read the layout as it
is, and no constraint changed. The worst in setup is
41.5 ps (``sch_`` at ddr8000 and the slow corner) and the worst in hold 9.7 ps
(``axi_`` at ddr8000 and the fast corner). These figures come from the views of
run 018 (``build/handoff/reports/read_*.txt``).

Power for the chip's budget, each phase of the workload on release 2.1's
routed layout (run 018):

.. list-table::
   :header-rows: 1

   * - phase
     - release 2.0
     - release 2.1
   * - first: lockstep reads in tag order and isolated reads
     - 125.7 mW
     - 116.0 mW
   * - reordered: lockstep reads shuffled in windows of 16
     - 161.9 mW
     - 152.2 mW
   * - held: every line through the reorder macros
     - 203.7 mW
     - 193.0 mW

The static drop at the held phase is 2.09% on VDD (14.65 mV) and 1.95% on VSS (13.63 mV) (Supply and static drop, below).

Release 2.0
-----------

Release 2.0 is a new implementation of release 1.2's function. The error log
change of release 1.1 is in the RTL, and the block is synthesized, placed,
given its clock tree and routed again from it (*Gibbsite-LCP releases*,
section Release 2.0). For the chip it is a new block: its netlist, placement,
clock tree, hold buffers and parasitics are not those of release 1.2, so the
chip's timing is run again with its views. Its outline, pin table, pin order,
pin layers, modes, clocks and exceptions are those of release 1.2. Each of its
2,490 signal pins has the same layer and rectangle in the abstract as in
release 1.2's abstract of run 013, so every pin touches its edge, the notch's
132 included, and the scheduler and the AXI master can meet the block by
abutment. The supply pins are the same M7 straps, except that one VDD strap
(x = 139.516 um) ends at y = 77.488 um in place of 77.252 um.

Inside the block, M5 straps at 1.08 um pitch cross the ten return buffer
macros (*Implementation flow*, section Power grid). The chip's M8 feed is
unchanged (Supply and static drop, below).

Against release 1.1's views of run 013, the worst slack of each port group at
each mode and corner moved by -22.9 to +32.4 ps in setup and by -5.3 to
+4.7 ps in hold, and every one stays positive. The worst in setup is 64.6 ps
(``sch_`` at ddr8000 and the slow corner) against release 1.1's 35.7 ps
(``host_``), and the worst in hold 11.4 ps (``dfi0_`` at ddr8000 and the fast
corner) against 11.8 ps (``axi_``). These figures come from the views of
run 015 (``build/handoff/reports/read_*.txt``).

Release 2.0 is signed off (run 015) and replaced release 1.1. Its workload
power is 203.7 mW and its static drop 2.09% on VDD and 1.95% on VSS, both
taken from the workload's held phase (Supply and static drop, below).

Release 1.2
-----------

Release 1.2 moves the 132 pins of the notch's floor and wall onto those edges,
each on its own layer and track, with its wire carried on to it (*Implementation
flow*, section Release 1.2 ECO). The scheduler's and the AXI master's wires can
then meet the block by abutment at the notch. Nothing else changes: the
netlist, the placement of every cell, the clock tree, the pins' order and
layers, the outline and every layer but M4 to M7 are those of release 1.1, and
so are its function and its modes. ``make eco2-handoff`` writes its views into
``build/eco2/handoff/``. Its abstract differs from release 1.1's only in the
positions of those 132 pins, 0.220 um (M4, M5) or 0.236 um (M6, M7) further
out.

Release 1.2 is not signed off; release 1.1 shipped until release 2.0. In run 013 sign-off
found the block's static drop on VDD at 3.19% against 3% at release 1.2's
workload power, which comes from reads that stream in every cycle, and its
pin order check misreads the notch's wall (*Gibbsite-LCP releases*, section
Release 1.2). Against release 1.1's views in run 013, the worst slack of
every port group moved by at most 0.2 ps at every mode and corner, since only
132 wires of 0.22 to 0.24 um were added.

Release 1.1
-----------

Release 1.1 changes only the error log's rules for a write that meets a count
or a capture (*Gibbsite-LCP interface*, section Error log timing). For the
chip it is the same block. Its outline, pins, pin order, abstract, clock tree,
placement of every released cell, modes and exceptions are those of release
1.0. ``make eco1-handoff`` writes its views into ``build/eco1/handoff/``, and
the chip's timing is run again with them. Against release 1.0's views in run
011, the worst slack of a port group moved by at most 10.8 ps in setup (the
``axi_`` group at ddr6400 and the slow corner, 307.7 to 296.9 ps) and 1.2 ps
in hold, and every one stays positive. The constraint files differ only in
the reference register of the cfg_clk port delays (``u_axi.axi_rdata[6]``
in place of ``[9]``), which is chosen again from the routed clock arrivals.
Software that clears the error log must follow the release 1.1 rule.

Release 1.1 is signed off (run 012). Sign-off proves its netlist against
release 1.0's synthesis with only the changed error log cones replaced, the
netlist that the ECO implements. The first reference, a fresh synthesis of
the whole patched RTL, built the channel 1 write encoder another way, and
sign-off could not prove six of its registers against the ECO's netlist,
which keeps release 1.0's encoder. Nothing at the block's boundary changed
with the reference.

Placement
---------

The outline is an L inside a bounding box of 248.832 by 155.520 um. The
north-east quarter of the box (x above 124.416 um, y above 77.760 um) is the
notch, left open for the scheduler. Its ports face the scheduler on the
notch's horizontal edge, and the AXI ports sit on the notch's vertical edge.
The clock pins are at the inner corner of the L, where the block's clock root
stands, so the PLL wires enter there.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - layers
   * - south, west leg
     - ``dfi0_``: for DQ q = 0 to 39, the read and write bits 40b + q of the eight beats, then ``rddata_valid`` and ``wrdata_en``
     - M5, M7
   * - south, under the notch
     - ``dfi1_``, in the same order
     - M5, M7
   * - north, west leg
     - ``host_``: read and write data bit by bit, then tag, status and handshakes
     - M5, M7
   * - notch floor, from the inner corner
     - ``clk_a``, ``clk_b``, ``scan_clk``, then the ``sch_`` ports
     - M5, M7
   * - notch wall
     - the ``axi_`` ports and ``axi_phase``
     - M4, M6
   * - west
     - resets, ``scan_mode``, ``scan_en``, and each ``scan_in`` beside its ``scan_out``
     - M4, M6

The DFI pins follow the PHY's order by DQ, because the PHY is built of DQ
slices, so each PHY abuts the block's south edge with straight wires. Each pin
is 0.2 um long and touches its edge in releases 1.2 and 2.0. In releases 1.0 and 1.1
the 132 pins on the notch's edges stand 0.220 to 0.236 um inside the edge,
where a chip router reaches them through the open corridors that the abstract
keeps, but an abutting wire does not. Signals use M1 to M7.

Views
-----

``make handoff`` writes every view from the routed layout into
``build/handoff/`` and then checks them against the layout. Nothing in that
folder is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - layout
     - ``lcp.gds``
     - the routed, filled layout. The three SRAM masters have no layout, because the kit ships abstracts only, so the chip must merge their layouts or treat them as black boxes.
   * - abstract
     - ``lcp.lef``
     - SIZE is the bounding box, two OVERLAP rectangles give the L, and obstructions on M1 to M7 cover the L alone, so the notch is open on every layer. Each signal pin keeps a corridor open from the pin to its edge. The VDD and VSS straps on M7 are the supply pins.
   * - timing models
     - ``lcp_ddr8400_{slow,typical,fast}.lib``, ``lcp_ddr8000_{slow,typical,fast}.lib``, ``lcp_ddr6400_{slow,typical,fast}.lib``, ``lcp_scan_shift_slow.lib``
     - one for each functional mode at each corner, and shift at the slow corner, each written in a session with that corner alone and without the ports' driving cells
   * - constraints
     - ``lcp_ddr8400.sdc``, ``lcp_ddr8000.sdc``, ``lcp_ddr6400.sdc``, ``lcp_scan_shift.sdc``
     - one file for each mode that reads no other file, with the clock mux output and the cfg_clk clock gate as generated clocks, the mode's case analysis, the port budgets and every exception with its reason
   * - netlist
     - ``lcp.v``
     - the routed netlist
   * - parasitics
     - ``lcp.spef``
     - one extraction, which serves every corner, because the kit has one set of extraction rules

The check fails when a pin of the abstract cannot be reached from outside the
L, when a signal pin does not touch the edge that the table above gives its
group (a listed miss for releases 1.0 and 1.1, which must still fail there),
when a constraint file matches nothing or leaves an endpoint unconstrained
at any corner, or when the worst slack of a port group in a model lies more
than 10 ps from the routed block's at the same mode and corner. Each model is
timed as one instance, ``u_lcp``, with the mode's constraints stated at its
pins and with the cfg_clk block of its mode read from this document (below).
The ``axi_`` group also fails when either side has no setup or no hold
figure, and cfg_clk must have the block's period in the context.
``make handoff-notes-negative`` times the ddr8400 model at the slow corner
without the block, and passes only when the check then fails on the ``axi_``
group alone.

The following are left out of the views or must be added by the chip:

- The SRAM paths rest on the kit's typical-only macro views, scaled to each
  corner by the constraints' macro derates (1.73 late at the slow corner,
  0.62 early at the fast one), so the slow and fast models are estimates, and
  say so in their headers. The written constraints look these derates up by
  ``::lcp_corner``, which the chip sets to ``slow``, ``typical`` or ``fast``
  before it reads them, and they stop with an error where it is not set.
- ``cfg_clk`` is not in the models. The chip makes it on the instance's root
  clock pin, as given under cfg_clk at the chip below.
- The models' delay arcs leave out the constraints' 5% derates, while their
  check arcs include them. The chip applies ``set_timing_derate -cell_delay``
  of 0.95 and 1.05 to the instance.
- The models leave out exceptions with ``-to`` or ``-through``. The
  port-to-port ones (the reset bounds to the gated readies and valids, and the
  setup false path in shift from ``sch_req_write``, ``sch_req_mirror`` and
  ``sch_req_chan`` to ``sch_req_ready``) come from the mode's constraint file.
- Hold in shift at the fast corner has no model. The chip uses the netlist
  and SPEF for it.
- The kit's technology LEF defines no OVERLAP layer, so a reader with only
  that LEF drops the L with a warning (ODB-0176) and the notch rests on the
  metal obstructions alone. The chip's technology LEF must define the layer,
  or the notch needs a placement region of its own.

cfg_clk at the chip
~~~~~~~~~~~~~~~~~~~

The models relate every ``axi_`` arc to the root clock pin (``clk_a`` in
ddr8400 and ddr8000, ``clk_b`` in ddr6400), as if the AXI registers ran at the root's
rate, and they cannot carry the division. The model writer puts out no
generated clock for cfg_clk, and both the flow's timer and OpenSTA ignore a
``generated_clock`` group that is added to the Liberty by hand. The chip
therefore makes cfg_clk as a generated clock on the instance's root clock
pin, before the port delays that name it. Each block below is written for an
instance named ``u_lcp`` and opens with the name of its mode, by which the
view check finds it.

.. code-block:: tcl

   # ddr8400, cfg_clk at 1.904 ns
   create_generated_clock -name cfg_clk -source [get_pins u_lcp/clk_a] -master_clock clk_a \
       -edges {1 2 5} [get_pins u_lcp/clk_a]

.. code-block:: tcl

   # ddr8000, cfg_clk at 2.0 ns
   create_generated_clock -name cfg_clk -source [get_pins u_lcp/clk_a] -master_clock clk_a \
       -edges {1 2 5} [get_pins u_lcp/clk_a]

.. code-block:: tcl

   # ddr6400, cfg_clk at 2.5 ns
   create_generated_clock -name cfg_clk -source [get_pins u_lcp/clk_b] -master_clock clk_b \
       -edges {1 2 5} [get_pins u_lcp/clk_b]

A clock made on a pin stops the root clock there, so every path of the
instance is timed against cfg_clk, and no false path between the ``axi_``
ports and the root clock is needed. cfg_clk rises with every second rising
edge of the root clock and falls with its next falling edge, so the other
ports keep the root clock's relations and the block's slack. The model's
minimum period check at the pin is then made against the 1.904, 2.0 or 2.5 ns
of cfg_clk. The block's own timing at the root's period covers the paths behind
it. Each copy of the block needs a cfg_clk of its own name, which its
``axi_`` port delays name.

Clocks and the rate switch
--------------------------

``clk_a`` (1.05 GHz for DDR5-8400 or 1.0 GHz for DDR5-8000) and ``clk_b``
(800 MHz) come straight from the two PLLs
and must reach the block's pins with no further gating. Both run at all times
in functional modes. The block makes ``core_clk`` in its own glitch-free mux
and ``cfg_clk`` (core_clk divided by two) by a clock gate below it. One tree
below the test mux serves both, and the chip must not balance them against
other clocks. Insertion from the PLL pins, mux included, is at most 350 ps for
core_clk and 420 ps for cfg_clk in every rate.

The rate is switched during retraining with traffic drained. The scheduler
sets ``sch_rate_sel`` (0 for clk_a, 1 for clk_b) and offers no request until
``sch_rate_ack`` equals it. The old clock stops at its low phase before the
new one starts, no core_clk phase is shorter than 450 ps, and the switch ends
within 8 cycles of the new clock. The region table and the error log are
kept. All six copies can switch independently.

Interfaces and port budgets
---------------------------

Each interface is synchronous to core_clk, except AXI4-Lite on cfg_clk. The
AXI master runs on core_clk and follows ``axi_phase``, which is high in the
core_clk cycle that ends with a cfg_clk rising edge. The block takes the
outside share of each period that the specification gives, and the chip must
meet the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - outside share of the period
     - at 1.05 GHz
     - at 1.0 GHz
   * - ``dfi0_``, ``dfi1_``
     - 40%
     - 380.8 ps
     - 400 ps
   * - ``sch_``
     - 35%
     - 333.2 ps
     - 350 ps
   * - ``host_``
     - 55%
     - 523.6 ps
     - 550 ps
   * - ``axi_``
     - 50% of cfg_clk
     - 952 ps
     - 1.0 ns

Port delays count from the mean clock arrival at the block's registers, so a
chip tree that balances to the block's clock pins sees the budgets as given.
Hold at every input is met with an ideal driver at the fast corner as well as
with the specification's driver (BUFx2), because the block repairs hold in
both cases, so no delay is asked of the PHY's driver or wires.

Resets
------

The three resets are asynchronous at the pins and may be asserted at any
time. Each must be held for at least its minimum length, which covers every
clock, pipeline and handshake that it clears.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it clears
     - it keeps
     - minimum length
   * - ``clk_rst_n``
     - everything; the region table is then cleared by a 256-cycle walk, during which ``sch_req_ready`` is low
     -
     - 16 cycles of clk_a, with clk_a running
   * - ``core_rst_n``
     - request queues, credits, buffer pointers, write queue, pipeline, reorder state, host output; a write whose burst it cuts is lost
     - region table, error log, clock mux state
     - 72 cycles of core_clk, which covers the return window of reads already issued to the PHYs
   * - ``cfg_rst_n``
     - AXI slave state; an AXI transaction that it cuts is lost
     - region table, error log
     - 4 cycles of cfg_clk

No port accepts a transfer while the logic behind it is in reset, including
the rest of the cycle in which the reset pin falls.

Supply and static drop
----------------------

The block's supply pins are its M7 straps: 0.544 um wide, vertical, a VDD and
a VSS strap every 5.4 um across the whole L. The chip's M8 grid must cross
them. The block's static drop figure assumes an M8 grid of horizontal straps
of 2.0 um, alternating VDD and VSS every 10.8 um, so that the straps of each
net stand at a pitch of 21.6 um (VDD at y = 10.8 + 21.6k um and VSS at
y = 21.6 + 21.6k um in the block's coordinates). Each strap feeds every block
strap of its net that it crosses. The kit's M8 rules allow straps up to
2.0 um wide, and this grid takes 18.5% of the M8 tracks over the block. With
straps of each net at 43.2 um the drop rose above the limit (run 007). A denser
chip grid only lowers the drop. The drop inside the block is counted against the block's own share of the
limit, and the chip adds its own grid's drop to it.

The workload power and the block's drop, from the last whole sign-off run,
are in the README's table. Both rest on the kit's typical-only SRAM power
views with the specification's added macro power (3, 4 and 2 mW per 64x64,
128x64 and 256x32 macro), so they are estimates. Releases 1.0 and 1.1 take
them from the first phase of the testbench's workload, and release 1.2 from
its second phase, whose reads the scheduler issues shuffled in windows of 16.
In both phases every line reaches the reorder buffer as its head and passes
through the bypass register, so the eight reorder macros get no clock edge
and draw only leakage, while the specification's 4 mW each is still added.

Release 2.0 takes them from the third, held phase: 1,000 lockstep reads at
the full rate in which the host's ready falls for one cycle at the start, so
that every later line is written into the reorder macros and read from them.
It is the highest sustained activity that the block sees. For the chip's
power budget, run 015 gives release 2.0's power in each phase:

.. list-table::
   :header-rows: 1

   * - workload phase
     - power
   * - first: lockstep reads in tag order
     - 125.7 mW
   * - second: reads shuffled in windows of 16
     - 161.9 mW
   * - third: held, every reorder macro clocked
     - 203.7 mW

Of the held phase's 203.7 mW, 95.8 mW is the macros' clocked power from the
kit's views and 64.0 mW the specification's added macro power. Inside the
block, M5 straps cross the ten return buffer macros more densely than the
rest of the core; the chip's M8 grid above is unchanged.

Test
----

``scan_mode`` must be tied low in functional use. In scan shift, every
register of the block is clocked from ``scan_clk`` (100 MHz) through the 16
chains between ``scan_in`` and ``scan_out``, and each chain inverts at every
stage. The SRAM macros are not on the chains.
