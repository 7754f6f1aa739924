Gibbsite-LCP interface
======================

This is what is seen at the ports and registers of ``lcp``. The function behind
them is in *Gibbsite-LCP specification*. Every port is synchronous to the clock
in its table, except where the table says asynchronous.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_a``
     - in
     - 1
     -
     - 1.05 GHz PLL clock (DDR5-8400) or 1.0 GHz (DDR5-8000)
   * - ``clk_b``
     - in
     - 1
     -
     - 800 MHz PLL clock (DDR5-6400), asynchronous to clk_a
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``clk_rst_n``
     - in
     - 1
     - asynchronous
     - power-on reset, active low
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - cfg domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: every tree from scan_clk
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs

DFI
~~~

One set for each channel, ``dfi0_`` and ``dfi1_``, on core_clk.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``dfiN_rddata``
     - in
     - 320
     - read data; bit 40b + q is DQ q of beat b of the DFI cycle
   * - ``dfiN_rddata_valid``
     - in
     - 1
     - a half-burst is on ``rddata``
   * - ``dfiN_wrdata``
     - out
     - 320
     - write data, same bit order
   * - ``dfiN_wrdata_en``
     - out
     - 1
     - a half-burst is on ``wrdata``

Scheduler
~~~~~~~~~

On core_clk.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``sch_req_valid``
     - in
     - 1
     - request valid
   * - ``sch_req_ready``
     - out
     - 1
     - request accepted when valid and ready are high
   * - ``sch_req_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``sch_req_mirror``
     - in
     - 1
     - access to a mirrored region
   * - ``sch_req_chan``
     - in
     - 1
     - channel of a mirrored read
   * - ``sch_req_tag``
     - in
     - 7
     - first reorder line of a read
   * - ``sch_req_region``
     - in
     - 8
     - region table index
   * - ``sch_rate_sel``
     - in
     - 1
     - 0 selects clk_a, 1 selects clk_b
   * - ``sch_rate_ack``
     - out
     - 1
     - rate in force, 1 while clk_b drives core_clk

Host
~~~~

On core_clk.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``host_rd_valid``
     - out
     - 1
     - a line is offered
   * - ``host_rd_ready``
     - in
     - 1
     - the host takes the line
   * - ``host_rd_data``
     - out
     - 512
     - line data
   * - ``host_rd_tag``
     - out
     - 7
     - line index
   * - ``host_rd_status``
     - out
     - 2
     - 0 clean, 1 corrected, 2 uncorrectable (3 is never driven)
   * - ``host_wr_valid``
     - in
     - 1
     - a write line is offered
   * - ``host_wr_ready``
     - out
     - 1
     - the write queue has room
   * - ``host_wr_data``
     - in
     - 512
     - write line

AXI4-Lite
~~~~~~~~~

On cfg_clk, except ``axi_phase`` on core_clk. Addresses are byte addresses
of 32-bit registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 12
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_rdata``
     - out
     - 32
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2
   * - ``axi_phase``
     - out
     - 1

``axi_phase`` is high in the core_clk cycle that ends with a cfg_clk rising edge.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4C435001
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 region table walk running, bit 1 clk_b in force
   * - 0x010
     - ``CORRECTED``
     - RO, write restarts
     - codewords corrected, saturating at 0xFFFFFFFF
   * - 0x014
     - ``UNCORRECTABLE``
     - RO, write restarts
     - codewords returned uncorrectable, saturating
   * - 0x018
     - ``MISMATCH``
     - RO, write restarts
     - requests that disagreed with their region entry or tag sequence, saturating
   * - 0x020
     - ``FIRST_ERROR``
     - RO, write clears bit 0
     - first corrected or uncorrectable codeword since the last clear, the clearing edge included: bit 0 valid, bit 1 uncorrectable, bits 10:4 line tag, bits 19:12 region, bits 22:20 codeword within the line (0 to 3, or 0 to 7 for mirrored half-lines), bits 28:24 corrected position (device, or local position for mirrored; 0 for an uncorrectable codeword)
   * - 0x400 + 4r
     - ``REGION[r]``
     - RW
     - region entry r (r = 0 to 255), all 32 bits stored

Bits that the table does not name read 0.

Every codeword of a read that its decoding corrects is counted in
``CORRECTED``, and every codeword returned uncorrectable in
``UNCORRECTABLE``, and either can set ``FIRST_ERROR``, also when the read
disagrees with its region entry or its tag is out of sequence. Such a read
adds one to ``MISMATCH``, as does a write that disagrees with its entry.
Several codewords of one slot with events are captured by the lowest one. For
a mirrored line the codeword field of ``FIRST_ERROR`` is 4h + c, for
codeword c of half-line h.

Error log timing
~~~~~~~~~~~~~~~~

The error log counts by slots. A slot is one half-burst: the four codewords
of a lockstep line, or the four half-codewords of one half-line of a mirrored
read. Counting cycles from the DFI cycle that carries the half-burst's last
beat on the later channel (cycle 0), the codewords of a slot are counted, and
the lowest one with an event is captured, at the core_clk edge that starts
cycle 11. A slot that waits for a correction unit holds the pipeline for one
cycle, in which the aligner issues nothing. The slot that waits, the slot
issued just after it, and every slot that the aligner has ready from that cycle
until its first cycle with no slot ready are counted one edge later, so no two
slots are counted at one edge. With the reorder buffer empty and ``host_rd_ready``
high, the counting edge of a lockstep line is the edge that raises
``host_rd_valid`` for it. Waits in the reorder buffer or at the host output do
not delay the count. A request that disagrees with its region entry or is out
of tag sequence adds one to ``MISMATCH`` at the fourth core_clk edge after the
edge that accepts it, and a request with both faults adds one, so
``MISMATCH`` rises by at most one at an edge.

A read of a register returns its value as it stands before the core_clk edge
that raises ``axi_rvalid``. A write to ``CORRECTED``, ``UNCORRECTABLE``,
``MISMATCH`` or ``FIRST_ERROR`` takes effect at the core_clk edge that raises
``axi_bvalid`` for it. A write to a counter sets it to the increment of that
edge: 0 when nothing is counted there, up to 4 for ``CORRECTED`` and
``UNCORRECTABLE``, and up to 1 for ``MISMATCH``, also when the counter was
saturated. At the edge of a write to ``FIRST_ERROR`` a slot with an event is
captured whatever bit 0 held, with bit 0 set and every field taken from its
lowest codeword with an event. With no event at that edge, bit 0 is cleared and
the other fields keep their values. A write whose handshake ``cfg_rst_n``
stops at the ports has no effect. A write cut by ``cfg_rst_n`` after its
handshake either takes effect at one edge, whole, or not at all.

A write loses no event of its own edge. Events counted after the edge at which
a read samples a counter and before the edge of the write are in neither value,
because the write does not subtract what was read. Software that must account
for every event takes the difference of successive reads and writes a counter
only to restart it. Counts and captures of reads cut by ``core_rst_n`` may or
may not be made.

The rules of a write hold from release 1.1. In release 1.0 a write to a
counter set it to 0, and a write to ``FIRST_ERROR`` won over a capture at the
same edge, so the events of that edge were lost.

Region entry fields: bits 1:0 mode (0 normal, 1 failed device, 2 mirrored, 3
reserved and decoded as normal), bits 12:8 failed device, bit 16 healthy
channel. The other bits are stored and read back.

A write with ``axi_wstrb`` other than 0xF, or to an address with no register,
changes nothing and is answered SLVERR (2). The whole 12-bit address is
decoded, so an address that is not a multiple of 4 has no register. A read of an address with no
register returns 0 with OKAY. Every other access is answered OKAY (0).

AXI behaviour
~~~~~~~~~~~~~

The slave handles one transaction at a time. It takes a write only when
``axi_awvalid`` and ``axi_wvalid`` are both high, and then raises
``axi_awready`` and ``axi_wready`` together for one cycle. When the idle slave
sees a write and a read offered at a cfg_clk edge, it takes the write first. A
read whose ``axi_arready`` is already high is taken first. The response
follows once the register or region table entry has been written or read, and
is held until the master takes it. Register and region table accesses take a
variable number of cycles, because the region table port gives lookups
priority.
