Gibbsite-LCP integration notes
==============================

Gibbsite-LCP is delivered as one hardened block, ``lcp``, for the chip's
memory controller. Six copies serve the six channel pairs. This note says what
chip integration receives, how the block is connected, and what it assumes
of its neighbours.

Views
-----

``make handoff`` builds every view from the committed sources into
``build/handoff/`` and checks that they agree with each other. Nothing in
that folder is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``lcp.gds``
   * - abstract
     - ``lcp.lef``
   * - timing, one file for each corner
     - ``lcp_slow.lib``, ``lcp_typical.lib``, ``lcp_fast.lib``
   * - netlist
     - ``lcp.v``
   * - parasitics
     - ``lcp.spef``
   * - constraints, one file for each mode
     - ``lcp_ddr8000.sdc``, ``lcp_ddr6400.sdc``, ``lcp_scan_shift.sdc``

Each timing view is written in a session of its own with one corner loaded,
from the ddr8000 constraints without the driving cells of the ports, so that
the chip's own drivers are counted once. The views hold the 5% derates of the
constraints, so the chip must not derate the block's arcs again. There is no
timing view for ddr6400. The mode constraints read nothing else, keep the mux
and divider as generated clocks, and give each port budget from a reference
register measured on the routed tree.

The GDS holds no layout for the three SRAM macros, which the kit ships as
abstracts only. The chip must merge their layouts, or treat them as black
boxes as the block's own checks do.

The abstract obstructs M1 to M7 over the whole bounding box, the notch
included, because that is how the layout tool writes an L outline. The 132
pins on the notch's edges (the ``sch_`` and ``axi_`` ports and the three clock
pins) can then not be reached from the notch in the abstract alone, and the
scheduler cannot be placed in it. Until the abstract leaves the notch open,
the chip must take the notch's obstruction off by hand.

With ideal drivers at the ports, hold at the DFI read inputs misses by 11 ps
(``dfi0_rddata`` into the return buffer's input registers). With the
specification's driver, BUFx2, it is met. The chip's PHY driver and wire must
give at least that delay.

Placement
---------

The outline is an L. The north-east quarter of its bounding box is left to
the scheduler, whose ports face it on the horizontal edge of the notch. The
AXI ports sit on the vertical edge of the notch. DFI channel 0 pins run along
the south edge of the west leg and channel 1 pins along the south edge under
the notch, both in the PHY's order by DQ, so each PHY abuts the block with
straight wires. Host ports run along the north edge of the west leg. The clock
pins ``clk_a``, ``clk_b`` and ``scan_clk`` are at the inner corner of the L.

Signals use M1 to M7. The block's supply pins are M7 straps, and the chip's
M8 grid must cross them. The static drop inside the block is counted against
its own share of the drop limit, which the chip adds to its own grid's drop.

Clocks
------

``clk_a`` and ``clk_b`` come straight from the two PLLs, and must reach the
block's pins with no further gating. Both PLLs run at all times in functional
modes. The block makes ``core_clk`` in its own glitch-free mux and
``cfg_clk`` by a clock gate below it, so the chip must not balance them
against other clocks. All six copies can switch rate independently.

The rate switch is requested by ``sch_rate_sel`` with traffic drained and is
complete when ``sch_rate_ack`` equals it. The scheduler offers no request in
between.

Interfaces
----------

Each interface is synchronous to core_clk, except AXI4-Lite on cfg_clk. The
AXI master runs on core_clk and follows ``axi_phase``, which is high in the
core_clk cycle that ends with a cfg_clk rising edge. The block takes the
outside share of each period that the specification's limits give, and the
chip must meet the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - outside share of the period
     - at 1.0 GHz
   * - ``dfi0_``, ``dfi1_``
     - 40%
     - 400 ps
   * - ``sch_``
     - 35%
     - 350 ps
   * - ``host_``
     - 55%
     - 550 ps
   * - ``axi_``
     - 50% of cfg_clk
     - 1.0 ns

Port delays count from the mean clock arrival at the block's registers, so a
chip tree that balances to the block's clock pins sees the budgets as given.

Resets
------

The three resets are asynchronous at the pins and may be asserted at any
time. Each must be held for its minimum length in *Gibbsite-LCP
specification*, section Resets. ``core_rst_n`` must also be held for the
whole return window of reads already issued to the PHYs, which the minimum
length covers.

Test
----

``scan_mode`` must be tied low in functional use. In scan shift, every
register of the block is clocked from ``scan_clk`` through the 16 chains
between ``scan_in`` and ``scan_out``.
