Gibbsite-LCP specification
==========================

Gibbsite-LCP is the ECC data path of one lockstep pair of DDR5 RDIMM channels.
It takes read bursts from two DFI 1:4 PHYs, aligns the two halves of a lockstep
burst, decodes and corrects them, and returns 64-byte lines to the host in tag
order. Writes from the host are encoded and driven to both PHYs. The block is
one flat level with the top module ``lcp``, implemented in ASAP7 for 1.05 GHz at
the slow corner (SS, 0.63 V, 100 C). No partition is hardened, so sign-off
times the whole block at once and there is no hierarchy to time flat.

Each channel is 40 bits wide (32 data and 8 check bits, ten x4 devices). A
lockstep access is a burst of 16 beats of 80 bits on the two channels together,
that is 128 bytes of data. Each PHY delivers eight beats per DFI cycle, so a
burst is two DFI cycles per channel. A DFI cycle of one channel is called a
half-burst.

The port and register details are in the interface description
(*Gibbsite-LCP interface*). This document fixes the function, the pipeline,
the clocks and resets, and the physical plan.

Code
----

Field and symbols
~~~~~~~~~~~~~~~~~

Symbols are elements of GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element alpha = 0x02.

Beats 2c and 2c+1 of a burst form codeword c (c = 0 to 7). Codewords 0 to 3
lie in the first half-burst and 4 to 7 in the second. Device d gives one
symbol per codeword. Devices 0 to 9 are on channel 0 and devices 10 to 19 on
channel 1, and device d uses DQ 4k to 4k+3 of its channel with k = d mod 10.
Bit j (j = 0 to 3) of the symbol is DQ 4k+j of beat 2c, and bit 4+j is DQ 4k+j
of beat 2c+1. Devices 8, 9, 18 and 19 (DQ 32 to 39 of each channel) hold the
check symbols.

Lockstep code
~~~~~~~~~~~~~

A lockstep codeword is a word of RS(20,16). The symbol of device d stands at
position p = d, and position p is located by alpha^p. A received word r is a
codeword when its four syndromes are zero:

.. math::

   S_j = \sum_{p=0}^{19} r_p \alpha^{p j}, \qquad j = 0, 1, 2, 3

Equivalently, r(x) = sum r_p x^p is a multiple of the generator

   g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)
   = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40

The encoder sets the four check positions 8, 9, 18 and 19 so that every
syndrome is zero. Because the check positions are not the lowest ones, this is
a fixed linear map from the 16 data symbols to the 4 check symbols, found by
solving the four syndrome equations for the check positions.

Mirrored code
~~~~~~~~~~~~~

In a mirrored region each channel holds a whole copy of the line, and each
channel's half of a beat pair is a word of RS(10,8). The symbol of device d
stands at the local position q = d mod 10, with checks at q = 8 and 9, and

   S_j = sum over q = 0..9 of r_q alpha^(q j), j = 0, 1

   g(x) = (x + 1)(x + alpha) = x^2 + 0x03 x + 0x02

A mirrored write drives the same half-codewords to both channels.

Decoding
~~~~~~~~

Every codeword is decoded by the rules below. A codeword that cannot be
corrected is returned exactly as received, with status uncorrectable.

.. list-table::
   :header-rows: 1

   * - region mode
     - condition
     - result
   * - normal
     - S0 = S1 = S2 = S3 = 0
     - clean
   * - normal
     - S0 /= 0 and, for one p in 0..19, S1 = alpha^p S0, S2 = alpha^p S1 and S3 = alpha^p S2
     - r_p + S0 replaces r_p, corrected
   * - normal
     - any other syndrome
     - uncorrectable
   * - failed device f
     - S0 = S1 = S2 = S3 = 0
     - clean
   * - failed device f
     - T0 = T1 = T2 = 0 and S0 /= 0
     - r_f + S0 replaces r_f, corrected
   * - failed device f
     - T0 /= 0 and, for one p /= f in 0..19, T1 = alpha^p T0 and T2 = alpha^p T1
     - e_p = T0 / (alpha^p + alpha^f) and e_f = S0 + e_p are added to r_p and r_f, corrected
   * - failed device f
     - any other syndrome
     - uncorrectable
   * - mirrored
     - S0 = S1 = 0
     - clean
   * - mirrored
     - S0 /= 0 and, for one q in 0..9, S1 = alpha^q S0
     - r_q + S0 replaces r_q, corrected
   * - mirrored
     - any other syndrome
     - uncorrectable

The erasure-adjusted syndromes are T_j = S_(j+1) + alpha^f S_j for j = 0, 1, 2.
With an erasure at f and one error e_p at p, T_j = e_p alpha^(p j)
(alpha^p + alpha^f), so the location is found from T without dividing by S0,
which can be zero when e_f = e_p. A region in failed-device mode with f above
19 is decoded as normal. Region mode 3 is reserved and decoded as normal.

Detection coverage
~~~~~~~~~~~~~~~~~~

The lockstep code has minimum distance 5.

.. list-table::
   :header-rows: 1

   * - region mode
     - error
     - outcome
   * - normal
     - one symbol
     - corrected
   * - normal
     - two or three symbols
     - always uncorrectable, never miscorrected
   * - failed device f
     - device f alone, or device f and one other symbol
     - corrected
   * - failed device f
     - device f and two other symbols
     - always uncorrectable, never miscorrected
   * - mirrored
     - one symbol in the half-codeword of the channel read
     - corrected
   * - mirrored
     - two symbols in one half-codeword
     - 91,800 of the 2,926,125 patterns (8/255, 3.14%) are miscorrected, the rest are uncorrectable

The mirrored figure counts all 45 position pairs and all 255 x 255 pairs of
nonzero error values. For each pair of positions, 8 of the 254 possible
syndrome ratios point at one of the other eight positions of the
half-codeword. The lockstep guarantees were confirmed by exhaustive counts of
every two-symbol and three-symbol pattern in normal mode and every erasure
with two further errors.

Status
~~~~~~

The status of a line is the worst status of its codewords: uncorrectable
(2) over corrected (1) over clean (0). A read that disagrees with its region
entry (see *Requests*) returns every line as uncorrectable. Its data is
the decoded data, as for any other read.

The error log records, for a corrected codeword, the position that was
corrected. In failed-device mode with a further error at p that is p, and it
is f when only the failed device was corrected.

Line layout
~~~~~~~~~~~

A line is 512 bits. For a lockstep read of tag t, the first half-burst gives
line t and the second gives line (t + 1) mod 128. Within the line, bits
128c + 8i to 128c + 8i + 7 hold data symbol i of codeword c of that
half-burst (c = 0 to 3), where data symbol i is device i for i < 8 and device
i + 2 for i = 8 to 15.

For a mirrored read of tag t, both half-bursts of the chosen channel give line
t. Bits 256h + 64c + 8i to 256h + 64c + 8i + 7 hold data symbol i (device i of
the channel, i = 0 to 7) of codeword c of half-burst h (h = 0, 1). Each half of
256 bits is called a half-line.

Writes use the same layouts. A lockstep write takes two host lines, the first
for beats 0 to 7 and the second for beats 8 to 15. A mirrored write takes one
line and drives it to both channels.

Requests
--------

The scheduler presents one request per cycle on the ``sch_`` port, with
valid/ready. A request is accepted in the cycle in which ``sch_req_valid`` and
``sch_req_ready`` are both high.

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``sch_req_write``
     - 1 for a write, 0 for a read
   * - ``sch_req_mirror``
     - 1 for an access to a mirrored region
   * - ``sch_req_chan``
     - channel of a mirrored read; ignored otherwise
   * - ``sch_req_tag``
     - first reorder line of a read; ignored for a write
   * - ``sch_req_region``
     - region table index

Ready
~~~~~

``sch_req_ready`` is high exactly when all of these hold:

- ``clk_rst_n`` and ``core_rst_n`` are high, the synchronized core reset is
  released, and the region table walk has finished;
- no AXI access has waited 16 cycles for the region table (the request port is
  then held off for one cycle);
- for a write: the write queue holds the lines that it needs (two for
  lockstep, one for mirrored), and no write was accepted in the previous
  cycle;
- for a read: each channel that the read uses (both for lockstep, the one of
  ``sch_req_chan`` for mirrored) has two free return buffer entries, and the
  reorder buffer has free lines for it (two for lockstep, one for mirrored).

``sch_req_ready`` depends on ``sch_req_write``, ``sch_req_mirror`` and
``sch_req_chan`` of the same cycle, and on registered state. It never depends on
``sch_req_valid``, the tag or the region. The conditions for a read are kept
in credit and room flags, which are registers cleared by the core reset, so
after a core reset ``sch_req_ready`` rises one cycle after ``host_wr_ready``,
in the second cycle after the synchronized reset is released.

Tags
~~~~

Reorder lines are used in sequence. After a core reset the first read must
have tag 0, and each read's tag must be the previous read's tag plus the lines
that the previous read used (two for lockstep, one for mirrored), modulo 128.
Lockstep tags may be odd. A read whose tag is out of sequence is placed on the
lines that the sequence expects, returned as uncorrectable with those lines'
tags, and counted as a mismatch.

A line is busy from the acceptance of its read until it leaves the reorder
macros or the bypass register for the host output stage. A read is held off
while any line that it needs is busy, so a stalled host can never have a line
overwritten (second review, case 1).

Return buffer credits
~~~~~~~~~~~~~~~~~~~~~

Each channel's return buffer holds 64 half-bursts. ``lcp_request`` keeps a
credit count of free entries for each channel, takes two at the acceptance of
a read that uses the channel, and gets one back each time the aligner reads a
half-burst of that channel. At most 32 reads per channel are outstanding, and
the buffers cannot overflow, because the PHY cannot be held off.

Region lookup and mismatch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request is looked up in the region table in the cycle after its
acceptance. A request disagrees with its region entry when

- ``sch_req_mirror`` is 1 and the entry is not mirrored, or 0 and it is;
- or it is a mirrored read whose ``sch_req_chan`` is not the entry's healthy
  channel (second review, case 4).

A read that disagrees is completed as requested (a lockstep read from both
channels, decoded as normal, or a mirrored read from ``sch_req_chan``),
returned as uncorrectable, and counted as a mismatch. A write that disagrees
is performed as requested and counted as a mismatch.

Read timing towards the PHY
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY returns reads on each channel in the order in which they were
accepted. A read's first ``rddata_valid`` on a channel comes at least 8 and its
last at most 64 core_clk cycles after the cycle in which the read was
accepted. The two half-bursts of a channel come in consecutive cycles. The two
channels of a lockstep read may come at different times within that window.
A half-burst that arrives on a channel with no read outstanding is dropped.
A read is outstanding from the cycle in which it is accepted.

Write timing
~~~~~~~~~~~~

A write accepted in cycle t drives ``dfi0_wrdata`` and ``dfi1_wrdata`` with
``wrdata_en`` high in cycles t+W and t+W+1, with W = 3. A lockstep write
drives devices 0 to 9 on channel 0 and 10 to 19 on channel 1. A mirrored
write drives the same RS(10,8) half-codewords on both channels. The write
queue holds four host lines, which are taken at the acceptance of the write
that uses them. Because writes are at least two cycles apart, two writes
never drive the DFI in the same cycle (second review, case 3).

Read pipeline
-------------

Latency is counted in cycles, from the cycle in which the later channel's
last beat of a read is on the DFI pins (cycle 0, captured at edge E0) to the
cycle in which ``host_rd_valid`` first shows the read's last line. A register
loaded at edge Ek shows its value in cycle k+1.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - DFI input registers
   * - E1
     - return buffer write, half-burst-ready flag
   * - E2
     - return buffer read of both halves (lockstep) or one half-burst (mirrored)
   * - E3
     - first XOR levels of the syndromes
   * - E4
     - syndromes and raw codewords registered
   * - E5
     - unit allocation; T(j) for a failed device; inverse table of alpha^p + alpha^f formed from f
   * - E6
     - error location, from S in normal mode and from T with an erasure
   * - E7
     - error values
   * - E8
     - corrected codewords and status
   * - E9
     - line into the reorder macros, or into the bypass register when it is the head
   * - E10
     - reorder read or bypass, into the host output stage

The last line shows at the host in cycle 11 with no contention, against the
limit of 13. Each slot of the read that waits for a correction unit adds one
cycle (section Correction units), so a failed-device read shows its last line
in cycle 13. The aligner issues one slot per cycle: one half-burst pair of a
lockstep read (one line), or one half-burst of a mirrored read (one
half-line). One 128-byte lockstep read per two cycles is sustained, and
mirrored reads sustain one 64-byte line per two cycles whatever the channel
mix.

The plan had the region lookup form the 20 inverses of alpha^p + alpha^f and
carry them with the request. Carried through the per-channel queues of 32
reads that is 168 bits a read and over 10,000 flip-flops, so each correction
unit forms them instead from f by a constant table while the syndromes are
adjusted (E5). No inverse is computed from data on the return path.

Correction units
~~~~~~~~~~~~~~~~

A codeword requests a correction unit when its syndrome is nonzero or its
region is in failed-device mode with a failed device of 19 or less. A region
whose failed device is above 19 is decoded as normal and asks for a unit only
for a nonzero syndrome. The number of units is ``CORRECTION_UNITS``
(2 to 4). When more codewords of a slot request a unit than there are units,
the lowest-numbered ones are served first, the slot stays in the decoder for
a second cycle, and the rest are served then. In the first of the two cycles
the aligner issues nothing, the return buffers are not read and no credit is
returned. Mirrored slots never wait. The return buffers absorb
the DFI data within the entries that each read reserved. With four units no
read ever waits.

``CORRECTION_UNITS`` is 2. It was set after the first synthesis of the whole
RTL, to the value whose cell count is nearest the planned 50,000 cells. The
counts below are from run 001, the first synthesis, on the RTL of
commit 9d0c9c3.

.. list-table::
   :header-rows: 1

   * - ``CORRECTION_UNITS``
     - cells after synthesis
     - flip-flops
   * - 2
     - 53,885
     - 12,682
   * - 3
     - 55,419
     - 12,980
   * - 4
     - 54,985
     - 13,065

Three units cost more than four because the hold puts enables on the
flip-flops of E3 and E4. With two units, every slot of a failed-device read
asks for four units and takes two rounds, so such a read shows its last line
in cycle 13 and failed-device reads sustain one 128-byte read per four
cycles. A read to a normal region waits only when three or more codewords of
one slot have errors. The figure ``read_latency`` of the testbench is the
largest latency of a read alone, failed-device reads included.

Aligner
~~~~~~~

``lcp_request`` keeps one in-order queue of expected returns per channel. A
lockstep read is entered in both, a mirrored read in the queue of its channel.
The aligner looks at the head of each queue. A mirrored head is issued when its
next half-burst is buffered. A lockstep head is issued when it heads both
queues and its next half-burst is buffered on both channels. When both
channels have a mirrored head ready, the channel not served in the previous
slot goes first. A lockstep read can head one queue while the other queue
still holds an earlier mirrored read of that channel. That read is served
first, so the order of each channel's returns is kept and no read waits on
a later one. When both queues have a lockstep read at their head, it is the
same read. A read leaves its queue when its second half-burst is read, so a
queue holds at most 32 reads. The queue entry, with its failed-device flag,
is written two cycles after acceptance, before the read's first half-burst
can arrive.

The round robin between mirrored heads looks only at mirrored slots: the
channel other than that of the last mirrored slot is served, lockstep slots do
not change the choice, and channel 0 goes first after a core reset.
``sch_req_ready`` uses only registered credits and busy flags, so a credit
given back when the aligner reads a half-burst, and a line that leaves for the
host output stage, count from the next cycle.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer holds 128 lines of 512 bits in eight macros, four for each
half-line. It records for each half-line whether it is in the macros or in the
bypass register, because a mirrored line can arrive in two halves on either
side of a change of head. Lines leave in tag order, starting from line 0 after
a core reset. A half-line goes into the bypass register when its line is the
head after the edge that writes it, and into the macros otherwise. Comparing
against the head before that edge would lose the second line of a lone
lockstep read. The low half of the macros is read at an edge exactly when
that edge releases the head line h and the low half-line of line h+1 is
recorded as held in the macros (``release and stored_low[h+1]``), at the
address of line h+1, and likewise for the high half. The outputs hold that
word until the next such read. A head line that is not held in the macros
when it becomes the head arrives later and goes into the bypass register, so
the macros never need a read in any other cycle. The head line leaves at E10 when both of its
half-line records are set and the host output stage can take it.

Host output
~~~~~~~~~~~

The host output is a two-entry skid buffer. The output register loads when
``host_rd_ready`` is high or the register is empty, and the reorder buffer
sees only a registered ready, the skid register's empty flag. With
``host_rd_ready`` held high a line leaves every cycle. A load enable of
``host_rd_ready`` alone would leave a line in the skid register with
``host_rd_valid`` low, and a host that waits for valid before raising ready
would never get it.

Ordering model
--------------

The ordering of returns, the lockstep pairing and the release in tag order
were model-checked before the aligner and reorder buffer were written
(``make model``). The message model holds the scheduler's requests, the
per-channel returns, the credits and the release to the host, and treats any
message that a unit does not expect as an error. The pipeline model follows
the aligner, the decoder hold, the reorder line table with its half-line
records, the bypass register and the skid buffer cycle by cycle. Both check
that a line is written only by the read that owns it and never while busy,
that the host gets each tag's own data in tag order, and that every accepted
read is released.

Both run with 4 reorder lines, 4 return buffer entries per channel, 2 reads
per queue and 2 correction units. They leave out the core reset, tags out of
sequence and mismatches. The pipeline model folds the macro read into the
release edge and each of E0 and E3 to E8 into one register, and lets the PHY
return in any cycle after acceptance. The liveness check shows only that a
drained state is always reachable. The bench repeats each of their
counterexamples as a directed test.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk_a``
     - pin, from the DDR5-8400 or DDR5-8000 PLL
     - 0.952 ns or 1.0 ns
   * - ``clk_b``
     - pin, from the DDR5-6400 PLL, asynchronous to clk_a
     - 1.25 ns
   * - ``core_clk``
     - generated at the output of the glitch-free mux
     - clk_a's or clk_b's
   * - ``cfg_clk``
     - generated at the divider's clock gate, core_clk divided by 2
     - 1.904 ns, 2.0 ns or 2.5 ns
   * - ``scan_clk``
     - pin, shift only
     - 10 ns

The sign-off modes are ``ddr8400`` (the main mode, mux on clk_a at 0.952 ns),
``ddr8000`` (mux on clk_a at 1.0 ns), ``ddr6400`` (mux on clk_b) and
``scan_shift`` (``scan_mode`` and ``scan_en`` high, every tree fed from
scan_clk). One routed layout serves all four. A part of the DDR5-8400 grade
runs DDR5-8000 and DDR5-6400 DIMMs as well, with the PLL giving clk_a at the
rate of the DIMMs fitted.

Clock mux and rate switch
~~~~~~~~~~~~~~~~~~~~~~~~~

``lcp_clocks`` holds a glitch-free mux of clk_a and clk_b, a test mux that
selects scan_clk when ``scan_mode`` is high, the cfg_clk clock gate with its
toggling enable, and the reset synchronizers. Each side of the mux has a
two-flop synchronizer clocked on the falling edge of its own clock, whose input
is that side's select and the other side's synchronized enable, inverted. The
enables drive clock gates. An old clock therefore stops at its low phase
before the new one starts, and no core_clk phase is shorter than a phase of
either input clock.

``sch_rate_sel`` selects clk_b when high. The scheduler changes it only with
traffic drained, holds it until ``sch_rate_ack`` equals it, and offers no
request until then. Traffic is drained when every accepted read has shown its
last line at the host and the host output is empty, the last write was
accepted at least five cycles before (its burst ends in cycle t+W+1), and no
AXI4-Lite transaction is open. ``sch_rate_ack`` is the output of a core_clk
synchronizer of clk_b's enable, so it is high while clk_b is in force and
changes two core_clk edges after the enable. The switch is done within 8
cycles of the new clock, counted from the core_clk edge that samples the new
``sch_rate_sel`` to the first core_clk edge from the new clock. No core_clk
phase of a rate switch is shorter than 450 ps. The region table, the error
log and every other register keep their contents across a switch.

The mux's first stages take ``rate_select``, a core_clk register, and the
other side's enable. Both cross into the falling-edge clock of that side, so
the constraints bound these paths to one clk_a period of the fastest grade
(952 ps) as asynchronous, and no half-cycle check applies. A missed sample
delays the switch by one more cycle of that side's clock, which the 8 cycles
allow.

clk_a changes rate (between 952 ps and 1.0 ns, for the DIMMs fitted) only
while clk_b is in force or under ``clk_rst_n``, because the mux passes
clk_a's waveform unfiltered while clk_a is selected. A DDR5-8400 part moved to
DDR5-8000 DIMMs therefore switches to clk_b, retunes the PLL, and switches
back. DDR5-6400 always runs on clk_b. The 450 ps rule does not apply while
``clk_rst_n`` asserts, because the mux flip-flops reset asynchronously and can
cut the phase in force while every register is being reset.

cfg_clk and axi_phase
~~~~~~~~~~~~~~~~~~~~~

cfg_clk is core_clk through a clock gate whose enable toggles every core_clk
cycle, so both trees share one root and their edges align. ``axi_phase`` is
high in the core_clk cycle that ends with a cfg_clk rising edge. In scan mode
the gate's test enable is held high.

Under the power-on reset the enable is held high, so cfg_clk runs at the
core_clk rate and the cfg reset synchronizer is clocked before division
starts. The constraints time cfg_clk paths at the divided period only, so in
that state a cfg register can capture a wrong value. This is harmless because
the cfg reset is held until two cfg_clk edges after division has restarted,
and every cfg register is then in reset or holds data that is written before
it is read. The rate switch simulation leaves out the timing checks of the
AXI slave's registers until then.

Speed grades
~~~~~~~~~~~~

The DFI clock of a 1:4 PHY is a quarter of the DRAM clock, which is half the
data rate. DDR5-8400 therefore gives a 1.05 GHz DFI clock, DDR5-8000 1.0 GHz
and DDR5-6400 800 MHz. The ddr8400 period is taken as 952 ps, 0.4 ps under
the exact 952.4 ps. The setup uncertainty stays at 30 ps and the hold
uncertainty at 8 ps, because the PLL and the tree are the same.

Every port budget keeps its share of the port clock's period, so at 952 ps
the outside delays are:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside share
     - ddr8400
     - ddr8000
     - ddr6400
   * - ``dfi0_``, ``dfi1_``
     - core_clk
     - 40%
     - 380.8 ps
     - 400 ps
     - 500 ps
   * - ``sch_``
     - core_clk
     - 35%
     - 333.2 ps
     - 350 ps
     - 437.5 ps
   * - ``host_``
     - core_clk
     - 55%
     - 523.6 ps
     - 550 ps
     - 687.5 ps
   * - ``axi_`` (AXI4-Lite)
     - cfg_clk
     - 50%
     - 952 ps
     - 1000 ps
     - 1250 ps
   * - ``axi_phase``
     - core_clk
     - 50%
     - 476 ps
     - 500 ps
     - 625 ps

The path from ``sch_req_write``, ``sch_req_mirror`` and ``sch_req_chan`` to
``sch_req_ready`` passes no register, so its input and output budgets share
one period. At 952 ps that leaves 285.6 ps, less the 30 ps uncertainty, for
the logic inside, against 300 ps at 1.0 GHz. The scaled budgets hold only if
the PHY, the scheduler and the host close their own sides at 952 ps. The
outside delays are not fixed in ps. The hold budget of every port group is
zero outside, at every rate.

The glitch-free mux passes each input clock's phases whole, so its shortest
core_clk phase is half the shorter input period less the duty distortion of
the mux and the tree. These figures take ideal input clocks with a 50% duty
cycle, and the PLL's own duty error and half-period jitter at clk_a come on
top. On release 2.2's layout every stage from the PLL pin to the registers
delayed the falling edge more than the rising one, so the low phase was the
short one: 452.9 ps at SS at the far leaf in the switch simulation with clk_a
at 952 ps, and 444.2 ps at the worst register clock pin by the timer (run 023).
Release 2.2's documents named it the high phase. That left the chip 2.9 ps of
duty error and jitter together at 1.05 GHz, which no PLL and clock routing
holds.

Release 2.3 therefore sets a goal of 465 ps for the shortest high and low
core_clk phase at every register and macro clock pin, at SS and at FF, with
clk_a at 952 ps and ideal 50% input clocks, through both PLL pins' paths. At
1.05 GHz that leaves the chip 15 ps, which covers a PLL duty error of 1% of the
period (9.5 ps) and about 5 ps of half-period jitter. The 450 ps rule of the
switch simulation stays the limit. The allowance that the integration notes
give the chip is what the release's layout leaves above 450 ps, and no more,
and ``make clock-phase`` holds every layout to it. Phases are measured by the
timer at every register and macro clock pin, and by the switch simulation at
the mux output, at the tree root and at a register clock pin at the far end of
the tree. The switch simulation covers ddr8400 to ddr6400 and back as well as
ddr8000 to ddr6400 and back.

cfg_clk is high for one core_clk high phase and low for one and a half
core_clk periods. At 952 ps that is 476 ps high (at least 465 ps under the
goal above) and 1428 ps low, in a period of 1.904 ns. The AXI4-Lite budget of half
the cfg_clk period (952 ps) and the ``axi_phase`` budget scale with it.

Latency and throughput are fixed in cycles and do not change. A read with no
contention shows its last line in cycle 11 (10.5 ns at 952 ps), a
failed-device read in cycle 13 (12.4 ns), and one 128-byte read per two
cycles is sustained, which is 67.2 GB/s at 1.05 GHz. The PHY's return window
of 8 to 64 core_clk cycles (section Read timing towards the PHY) is counted in
cycles at every rate, so the scheduler must keep a DDR5-8400 read's return
within 64 cycles of 952 ps.

The reset lengths are counted in cycles of their own clocks. A reset timer
that counts in ns must take the slowest clock that can be in force, because
one part runs every rate. ``clk_rst_n`` then lasts at least 16 ns (16 cycles
of clk_a at 1.0 ns), ``core_rst_n`` 90 ns (72 cycles of clk_b) and
``cfg_rst_n`` 10 ns (4 cycles of cfg_clk at 2.5 ns).

The switching power of cells and macro clock pins scales with the clock,
while the macro power that the drop analysis adds (64 mW for the 19 macros)
does not. Release 2.1's held phase at 1.0 GHz was 192.95 mW (run 018), the
64 mW included. Scaling the other 128.95 mW by 1000/952, leakage included,
gives an upper estimate of 64.0 + 128.95 x 1.0504 = 199.45 mW at 952 ps. The
static drop, 2.09% on VDD and 1.95% on VSS at 1.0 GHz, is expected near 2.16%
and 2.02% by the same ratio, against the limit of 3% per rail.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Register groups that keep their value through most cycles of a read stream
have a clock gate (``lcp_icg``) of their own, placed in the RTL. Each gate's
enable is formed from registered state alone, through logic but never from an
input port. No gated register has a synchronous reset, so no reset depends on a
gate. ``scan_en`` drives the gates' test enable, so every register gate is open
in scan shift, while scan capture sees the functional enables. The SRAM port
gates of the section Memories are not register gates.

There are two kinds of gated group. In the first, the enable is true in every
cycle in which any register of the group can load, and the registers keep
their own load conditions behind the gate, so every register takes exactly the
values that it took without the gate. These are the write queue, the copied
write line, the request queues, the reorder bypass and the line status. In the
second kind, a closed gate holds values that the ungated registers would have
replaced, and no output uses them. These are the DFI write data, the
correction units and the channel lanes.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - gates
     - enable of gate k
     - share of edges passed in the workload, at most
   * - write queue entries (``u_write_path``)
     - 2,048
     - 4
     - the queue's registered room flag (fewer than four lines queued) and the write pointer at entry k
     - 0.26, the four gates summed
   * - copied write line (``u_write_path.line``)
     - 512
     - 1
     - the line's load: a write accepted at the last edge, or the second line of a lockstep write
     - 0.01
   * - DFI write data (``dfi0_wrdata``, ``dfi1_wrdata``)
     - 640
     - 1
     - a register set at each edge that sees a write pending or under way, or the core reset
     - 0.01
   * - request queues (``u_request``, both channels)
     - 1,472
     - 16
     - a push into the channel's queue while its write pointer is in block k of four entries
     - 0.13
   * - reorder bypass halves (``bypass_low``, ``bypass_high``)
     - 512
     - 2
     - a half-line written into that half of the bypass register
     - 0.60
   * - reorder line status
     - 256
     - 8
     - a line from the decoder with its tag in block k of 16 lines
     - 0.13
   * - correction unit stages E5, E6 and E7, each unit
     - 596
     - 6
     - the unit serves a codeword in the stage before
     - 0.15 for unit 0, 0.02 for unit 1
   * - channel lane stages E4 to E7, all four lanes
     - 296
     - 4
     - a mirrored slot, valid or not, in the stage before
     - 0.15

The last column bounds the share of a gate's clock edges that it passes in the
testbench's workload run, counted from the first release of the core reset
(for the write queue entries, the edges of the four gates together over their
clock edges). The workload only reads (1,000 reads, 36 alone and 2,000 more,
one codeword in 32 with an error, about 8,700 cycles), and each bound is the
share that the gate's enable allows under this traffic, with a margin.

The DFI write data registers are the only group whose enable is not a copy of
its registers' load: they followed the encoders in every cycle, and the
encoders' inputs change only at an edge that sees a write pending or under way.
The enable register also takes the core reset, so from the first reset on the
outputs show the same values in every cycle as without the gate. Before the
first reset they may hold other values, which no check reads while
``wrdata_en`` is low. The correction units' and channel lanes' stages hold
their last served values while closed, where they would otherwise compute from
a zero syndrome. A unit's result is selected only for a codeword that the unit
serves, and a lane's only for a mirrored slot at E7. The flags that select them
(``served_e5`` to ``served_e7``, ``unit_of_e5`` to ``unit_of_e7`` and the
slots' mirror bits) are registers outside the gated stages, so the decoder's
outputs do not change.

The DFI input registers, the syndrome lanes, the decoder's data stages and the
host output register take a new value in almost every cycle of a sustained
read stream and have no gate. Between isolated reads they keep their value in
about half of the cycles (run 016), which a gate on the slot's valid bit would
save, but release 2.1 leaves them ungated. The skid register loads only while
the host stalls, which a gate could see only through ``host_rd_ready``, an
input port, so it has none either.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - clears
     - keeps
     - minimum length
   * - ``clk_rst_n``
     - power-on
     - everything; the region table is then cleared by a 256-cycle walk
     -
     - 16 cycles of clk_a, with clk_a running
   * - ``core_rst_n``
     - core_clk
     - pointers, counts, credits, valid flags and half-line records of the request queues, buffers, write queue, pipeline, reorder buffer and host output; their data registers keep their contents and are written before they are read
     - region table, error log, mux state
     - 72 cycles of core_clk
   * - ``cfg_rst_n``
     - cfg_clk
     - AXI slave state
     - region table, error log
     - 4 cycles of cfg_clk

Each reset is asserted asynchronously at its pin. Inside the block both its
assertion and its release pass a two-flop synchronizer on the domain's clock,
and every register, macro control and internal ready uses only that
synchronized reset (second review, case 2). ``clk_rst_n`` also resets the
core and cfg domains through their synchronizers. The mux's own flip-flops
reset to clk_a, asynchronously, only under ``clk_rst_n``, so a core or cfg
reset never disturbs a clock.

Every ready output (``sch_req_ready``, ``host_wr_ready``, ``axi_awready``,
``axi_wready``, ``axi_arready``) and every valid output (``host_rd_valid``,
``axi_bvalid``, ``axi_rvalid``, ``dfi0_wrdata_en``, ``dfi1_wrdata_en``) is
also gated by its domain's raw reset pins, so no port accepts or offers a
transfer, even for the rest of the cycle in which reset asserts, while the
logic behind it is in reset or its synchronizer is releasing. A transfer
offered in that cycle may still be acted on inside; every such effect is
cleared by the synchronized reset before it reaches a port or the kept state. The gated output falls within one period of the reset pin
(the constraints bound that path to the port clock's period). A reset that
asserts closer to an edge than the port's outside budget plus that delay can
therefore leave the partner seeing a transfer at that edge, which is lost like
any transfer cut by the reset. The divider keeps toggling under ``core_rst_n``
and ``cfg_rst_n`` alone, and ``core_rst_n`` neither stops nor restarts the
region table's walk. During the walk only ``sch_req_ready`` is held low; host
write lines and AXI4-Lite accesses are taken, and a region table access is
served after the walk.

The minimum length of ``core_rst_n`` covers the 64 cycles from a read's
acceptance to its last ``rddata_valid``, the synchronizer's two cycles, and a
margin. While the synchronized core reset is asserted the return buffers
ignore ``rddata_valid``, and after it each buffer takes a half-burst only
while one is still expected from a read accepted since, so no return of a read
accepted before the reset reaches the pipeline after it. A write whose burst is cut by the reset is
lost. An AXI write whose handshake ``cfg_rst_n`` stops at the ports has no
effect. An AXI transaction cut by ``cfg_rst_n`` after its handshake is lost; a
region table write that it carried either takes effect whole or not at all. Error log counts of
reads cut by ``core_rst_n`` may or may not be counted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - organization
   * - return buffer
     - 5 per channel
     - fakeregfile_64x64
     - 64 half-bursts x 320 bits per channel
   * - reorder buffer
     - 8
     - fakeregfile_128x64
     - 128 lines x 512 bits
   * - region table
     - 1
     - fakeram7_256x32
     - 256 regions x 32 bits

All macros are clocked by core_clk and sit behind the wrappers
``lcp_sram_2p_64x64``, ``lcp_sram_2p_128x64`` and ``lcp_sram_1p_256x32``.
Write masks are tied to all ones. A read returns the word at the address
presented at the clock edge, and a read of the word written at the same edge
returns the old word. The project's own models of the three macros follow
this, and the RTL never reads a word in the cycle it is written.

Each port of a macro has its own clock gate (``lcp_icg``) inside the wrapper,
enabled by that port's read or write enable, so a port's clock pin switches
only in the cycles in which the port is used. The gate of the region table
macro is enabled by the wrapper's ``enable``, which covers reads and writes.
The macros' own enable pins (``ren_in``, ``wen_in`` and ``ce_in``) are tied
high, so the gates are the ports' only enables, and ``we_in`` selects a write
in an enabled cycle of the region table. The kit's views charge
energy on every edge of either clock pin whether or not the port is enabled,
and with free-running clocks the eight reorder macros alone took 44 mW of the
workload's power (run 004). The test enable of these gates is tied low, since
the macros are not on the scan chains.

The region table port serves lookups and AXI accesses. Lookups have priority.
An AXI access takes the next cycle without a lookup, and the request port is
held off for one cycle after an AXI access has waited 16 cycles. AXI read data
is captured in a core_clk register in the cycle after its access, because the
next lookup overwrites the macro output before cfg_clk samples it. The AXI
slave sees the access as done only from the edge after that capture, and the
register holds the word until the slave drops its request, so the cfg_clk
edge that takes the word never precedes the capture, whichever core_clk edge
the access took.

Reference model
---------------

``model/lcp_model.py`` implements the code, the decoding rules, the line
layouts, the status and the release order of this document, and
``model/gen_vectors.py`` writes from it the vectors in ``tests/cases/`` that
the testbench and the decoder unit test read. ``lcp_model.py --coverage``
makes the exhaustive counts of the section Detection coverage.

.. list-table::
   :header-rows: 1

   * - case
     - patterns
     - miscorrected
   * - mirrored, two symbols in one half-codeword
     - 2,926,125
     - 91,800
   * - normal, two symbols
     - 12,354,750
     - 0
   * - normal, three symbols (first value scaled to 1)
     - 74,128,500
     - 0
   * - failed device, erasure and two further symbols
     - 222,385,500
     - 0

Floorplan
---------

The outline is an L inside a W by H box with W = 1.6 H. The north-east
quarter (x > W/2, y > H/2) is the notch, left to the scheduler. The core is
the L inset by a margin m of 2.7 um, so its area is

   A = (W - 2m)(H - 2m) - (W/2)(H/2)

The box is sized from the synthesized netlist with every flip-flop at the
area of its scan twin, because scan is inserted after the floorplan, so that
cells and macros fill 52% of A.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area, every flip-flop at scan size
     - 8,905 um2
   * - macros (19)
     - 4,939 um2
   * - core needed at 52%
     - 26,623 um2
   * - W by H
     - 248.832 by 155.520 um
   * - area of the L
     - 29,023 um2
   * - core of the L
     - 26,869 um2, 51.5% at sizing

The figures are those of run 002. The five return buffer macros of each
channel stand above its DFI pins on the south edge, channel 0 in the west leg
and channel 1 under the notch. The decoder lies between them near x = W/2.
The eight reorder macros stand in one row across the north of the west leg,
below the host pins on the north edge. The region table, the error log and
the AXI slave sit inside the inner corner, with the clock pins at the corner
itself, the ``sch_`` pins on the notch's horizontal edge and the ``axi_``
pins on its vertical edge. Resets and scan pins are on the west edge. The DFI
pins follow the PHY's order by DQ: the read and write bits of the eight beats
of DQ 0, then DQ 1, and so on to DQ 39. Every macro stands R0 or MY with its
pin edge facing the logic that uses it, and the channels between facing pin
edges carry wires only. *Implementation flow* gives every place and margin.

The inner corner is about 176 um from every outer corner, so the clock root
sits there. One tree below the test mux serves core_clk in every rate and
cfg_clk behind its clock gate, with the SRAM clock gates on the register tree.
It is built of SLVT buffers (BUFx12f, and BUFx6f at the leaves), and its trunk
is routed on M6 and M7 with double spacing. The glitch-free mux's OR is a NOR2
and an inverter, and the test mux three NAND2 cells, all LVT, which the layout
keeps as built. With these cells and the tree, every stage delays the two
edges of the clock alike within a few ps (run 024).

The 42 register clock gates stand in the register tree as sinks, each near
its group, and the tree builder builds a subtree of up to three buffer levels
below each and balances it against the ungated registers. A gate adds about 25
ps at FF to its branch, which the builder balances against the rest of the
tree. On release 2.2's layout the core_clk insertion is 330.4 ps from clk_a
(ddr8400 and ddr8000) and 331.1 ps from clk_b (ddr6400) at SS, 210.7 and
210.8 ps at FF, the skew of registers and macros 28.1 ps, and the cfg_clk
insertion 317.1 ps against its 420 ps (run 022). Release 2.1 had 326.4 ps,
30.6 ps and 307.3 ps (run 018). Each macro clock gate drives its pin alone, since the buffer
that the builder puts behind it is taken out after the tree, which brings the
macro clock to 11.6 ps after the registers' mean arrival. No clock arrival is
moved on purpose. Feeding gates from the level above, which would bring their
sinks before the mean, raised the insertion over 350 ps (run 017). Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6
straps, and M7 straps that are the block's supply pins for the chip's M8 grid.
For the static drop, the chip's M8 straps are taken as horizontal straps of
2.0 um, alternating VDD and VSS every 10.8 um, which feed the block wherever
they cross one of its M7 straps of the same net.

RTL freeze
----------

The RTL was frozen at commit 9d0c9c3, with ``CORRECTION_UNITS`` = 2, 53,866
cells after synthesis (run 002) and the outline above. From then on an RTL
change needs a reason from a report, a review or a failing test. The changes
since the freeze are listed here with their reason. Releases 1.0 to 1.2 are
built from the commits that *Gibbsite-LCP releases* gives for them. From
release 2.0 on, the RTL and the testbench hold release 1.1's change, and the
build applies no patch.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - c8c5ec0
     - a clock gate on each macro port in the SRAM wrappers, and reorder macro reads only when a stored line becomes the head
     - the static drop of run 004 (7.4% on VDD against 3%), in which the macros' clock pins took 100 mW of the 200 mW load, most of it on ports that were idle
   * - f98660a
     - release 1.1, as an ECO on release 1.0's database (patch in ``eco/``): a write to a counter restarts it with the increment of its edge, and a capture at the edge of a ``FIRST_ERROR`` write stands
     - software that read the error log and then cleared it lost the events of the clearing edge for good
   * - f369664
     - release 1.1's patch folded into the RTL and the testbench, for release 2.0
     - release 1.1 was signed off in run 012 and its function ships, so a re-spin starts from it rather than from release 1.0
   * - e085dc4
     - release 2.1: register clock gates on the groups of the section Register clock gating, with no change of function
     - run 015's power by kind: flip-flops and the clock tree took 23.8 mW of the first phase's 125.7 mW and 26.4 mW of the held phase's 203.7 mW, with every flip-flop clocked in every cycle, and run 016 found 6,332 flip-flops in groups that keep their value through most edges
   * - f8216c2
     - release 2.3: the clock mux wrappers ``lcp_clock_or`` and ``lcp_clock_mux2`` are built of NOR2, inverter and NAND2 cells in place of one OR2 and one AO22 cell, all LVT, with no change of function
     - run 023: the OR2 and AO22 cells delayed core_clk's falling edge 4.2 and 4.4 ps more than its rising one at SS, and with the tree they left 444.2 ps of the low phase at 952 ps; review rows F1 to F4
   * - fdb8ad0
     - ``lcp_request`` drops the erasure of a lockstep read only when the read disagrees with its region entry, not when its tag is out of sequence
     - a failed-device read with a tag out of sequence was decoded as normal, so a codeword with the failed device and one more symbol in error came back uncorrected and was counted uncorrectable (testbench run ``mirror``)
   * - fdb8ad0
     - ``lcp_axi`` acts on a write one cfg_clk cycle after its handshake edge, and masks its clear pulses and region table request with the synchronized cfg reset
     - a write whose handshake ``cfg_rst_n`` stopped at the ports still cleared the counter or wrote the region entry, because the synchronized reset reached the slave one edge after it had acted (testbench run ``reset_cfg``)

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - setup and hold, every rate, at SS; hold also at FF
     - no negative slack in every rate, with 30 ps setup uncertainty at 1.05 and 1.0 GHz, 35 ps at 800 MHz and 8 ps hold
   * - core_clk insertion from the PLL pins, mux included, every rate
     - at most 350 ps
   * - core_clk skew, every rate
     - at most 80 ps
   * - cfg_clk insertion
     - at most 420 ps
   * - port registers from the mean clock arrival
     - 25 ps planned, against sign-off's bar of 5% of the period (47.6 ps at 1.05 GHz)
   * - read latency with no contention
     - at most 13 cycles
   * - sustained lockstep reads
     - one 128-byte read per two cycles
   * - rate switch in simulation
     - no core_clk phase under 450 ps, done within 8 cycles of the new clock
   * - starting utilization of the L's own area
     - 52%
   * - SLVT cells
     - at most 35% of the standard cells, fill, taps and decap excluded
   * - static IR drop
     - at most 3% of the supply on each rail, with 3, 4 and 2 mW for each 64x64, 128x64 and 256x32 macro
   * - routing layers
     - signals on M1 to M7
