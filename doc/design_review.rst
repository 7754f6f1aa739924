Gibbsite-LCP design review
==========================

The plan was reviewed against the requirements by readers who had no part in
it. Each row gives a failing case that they worked through, its severity, the
fix now in *Gibbsite-LCP specification* or the reason for none, and the test or
run that covers it. Rows R1 to R15 come from the first review of the plan, and
rows S1 to S4 from a second one. Rows G1 to G4 come from a review of the macro
clock gates that were added after the RTL freeze, and rows E1 to E12 from a review of
the error log change of release 1.1, whose reader had only the requirements and the
changed part of the interface and specification. Rows C1 to C5 come from a review of the
register clock gates of release 2.1, whose reader had only the specification, the interface
and the gating plan. Rows D1 to D10 come from a review of the ddr8400 speed grade of release
2.2, whose reader had only the specification with its section Speed grades and the interface.
Rows F1 to F4 come from a review of release 2.3's clock mux and tree cells, whose reader had only
the specification's clocking sections, the interface and the change. The last column names the testbench run
(``+test=NAME``) or the flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Mirrored reads alternating between the two channels bring two half-bursts per cycle while the aligner issues one, and the return buffers overflow after about 128 cycles. Failed-device reads with two correction units do the same.
     - serious
     - Two return buffer entries per channel used are reserved at acceptance and freed by the aligner, and ``sch_req_ready`` drops when a channel is short (section Return buffer credits).
     - testbench run ``mirror`` (mirrored reads on both channels, failed-device reads with two units); ordering models
   * - R2
     - With lockstep tags forced even, lockstep on 0, mirrored on 2 and lockstep on 4 leave line 3 unwritten, and release stops for good.
     - serious
     - A lockstep read fills lines t and t+1, and tags are used in sequence (section Tags).
     - testbench run ``tags``; ordering models
   * - R3
     - A mirrored write needs one host line and a lockstep write two, but only the region entry read after acceptance told them apart, so a write could wait for ever or drive a stale line.
     - serious
     - ``sch_req_mirror`` is part of the request, and ready for a write counts the lines it needs (section Ready).
     - testbench run ``writes``
   * - R4
     - A read accepted just before a core reset returns its data after the reset and is paired with the first read after it, which then carries wrong data with a clean status.
     - serious
     - The return buffers ignore ``rddata_valid`` during the synchronized core reset, whose minimum length of 72 cycles covers the 64-cycle return window (section Resets).
     - testbench runs ``reset_core`` and ``reset_power``
   * - R5
     - A ready output cleared by a synchronous reset stays high until the next edge, so one transfer is accepted and lost.
     - serious
     - Every ready and valid output is gated by the raw reset pins of its domain (section Resets).
     - testbench runs ``reset_core``, ``reset_cfg`` and ``reset_power``, with assertions on every ready and valid port
   * - R6
     - The region table output holds an AXI read for one core_clk cycle only, while the AXI slave samples on cfg_clk every second edge.
     - serious
     - AXI read data is captured in a core_clk register in the cycle after the access (section Memories).
     - testbench run ``axi``
   * - R7
     - Lockstep on tags 0 and 1 followed at once by a mirrored read on tag 2 puts the first half of line 2 in the macros and the second in the bypass register, and 256 bits come out wrong.
     - minor
     - The reorder buffer records the place of each half-line (section Reorder buffer).
     - testbench run ``tags``; ordering models
   * - R8
     - With device 3 failed and an equal error on device 12, S0 is zero, and locating from S divides by zero although the word is correctable.
     - moderate
     - Location uses the erasure-adjusted syndromes T (section Decoding).
     - testbench run ``code``; the decoder unit test
   * - R9
     - A host ready that is only registered either sends a line twice or halves the rate.
     - moderate
     - A two-entry skid buffer with ``host_rd_ready`` as the output register's load enable (section Host output).
     - testbench runs ``workload`` and ``host``
   * - R10
     - With the clock pins at the middle of the south edge the far registers are 243 um away, for about 385 ps of insertion against 350.
     - serious
     - Clock pins and mux at the inner corner of the L, LVT or SLVT tree cells, trunk on M6 and M7 (section Floorplan).
     - run 003 (trial clock tree, 344 ps at SS)
   * - R11
     - DFI registers near the root and host registers at the far end differ by 80 ps, beyond sign-off's bar of 50 ps from the mean arrival.
     - serious
     - Port registers are planned within 25 ps of the mean arrival, with the root at the inner corner.
     - run 003 (36.8 ps after the tree, 20.5 ps routed); the project's clock check
   * - R12
     - With 9,000 scan flip-flops the cells need about 8,000 um2, so the first outline would sit at 59% and scan would add 3 points.
     - serious
     - The outline is sized from the synthesized area with every flip-flop at its scan size (section Floorplan).
     - run 002 (51.5% at sizing); CI's floorplan check
   * - R13
     - Counted in edges, the pipeline reads 10 for a line that shows in cycle 11, so a design at 13 edges would pass at 14 cycles.
     - minor
     - Latency is counted in cycles, from the last beat on the DFI pins to ``host_rd_valid`` (section Read pipeline).
     - testbench run ``workload`` (``read_latency``)
   * - R14
     - A reading took the PHY's bit order to be the DFI index order.
     - rejected
     - The PHY is built of DQ slices, so its order along the edge is by DQ. The order stands.
     - CI's floorplan check (pin order)
   * - R15
     - A reading proposed a size limit of 50,000 cells, so that synthesis may give at most 75,000.
     - rejected
     - The limit is a ceiling at twice the estimate, because synthesis settings alone move the count by half. The size is reached through ``CORRECTION_UNITS``.
     - run 001 (cell counts)
   * - S1
     - The host holds ``host_rd_ready`` low while 64 lockstep reads fill all 128 lines and free every return buffer entry. Reads that reuse tags 0, 2 and 4 are then accepted and overwrite lines the host has not taken.
     - serious
     - A line is busy until it leaves for the host output stage, and a read is held off while its lines are busy. Tags are used in sequence, so the check is a count of free lines (section Tags).
     - testbench run ``tags`` (reorder room with 124 to 128 lines busy); ordering models
   * - S2
     - ``core_rst_n`` falls 30 ps before a core_clk edge while an AXI write waits. If the raw reset drops the lookup, the region table's address and write enable change inside their setup window and the kept table is corrupted.
     - serious
     - Assertion and release of every reset pass a synchronizer, and only the synchronized reset reaches registers, macro controls and internal readies. The raw pins gate only the port readies and valids (section Resets).
     - testbench reset runs; sign-off's crossings check (passed on the routed layout, run 008)
   * - S3
     - Lockstep writes accepted in cycles t and t+1 both need ``wrdata`` in cycle t+W+1.
     - serious
     - ``sch_req_ready`` is low for a write in the cycle after an accepted write (section Write timing).
     - testbench run ``writes``
   * - S4
     - A mirrored read whose ``sch_req_chan`` is not the region's healthy channel either returns data from the failed channel or waits for a burst that never comes.
     - moderate
     - The burst is taken from ``sch_req_chan``, and the line is returned uncorrectable and counted as a mismatch (section Region lookup and mismatch).
     - testbench run ``mirror``
   * - G1
     - Text read as "every release pulses the half's read clock" clocks all eight read ports at about 1 GHz on in-order traffic, where every line passes the bypass register, and gives back most of the saving.
     - minor
     - The read enable of each half is written as an equation, ``release and stored_low[h+1]`` (section Reorder buffer).
     - gated-macro check of the testbench; power figure of the next sign-off run
   * - G2
     - "The port's read or write enable" names no pin of the single-port region table macro. A gate enabled by ``we_in`` would give lookups no clock edge, and every lookup would return a stale entry.
     - minor
     - The gate is enabled by the wrapper's ``enable``, and ``ce_in`` is tied high (section Memories).
     - every testbench run that reads a region entry; gated-macro check
   * - G3
     - With the gate and the macro's own enable pin fed by one signal, a mutant that holds either at 1 changes nothing at the ports and can never be killed.
     - minor
     - The macros' enable pins are tied high, so the gates are the ports' only enables and a mutant of a gate enable changes the data (section Memories).
     - mutants check of the next sign-off run
   * - G4
     - The text fixed the core_clk edge that captures AXI read data but not the cfg_clk edge that takes it. Read as "the first cfg_clk edge after the access", an access on an odd core_clk edge followed by a lookup returns the previous read's word.
     - moderate
     - The slave sees the access done only from the edge after the capture, and the register holds the word until the request drops (section Memories). The RTL already worked so, and only the text changed.
     - testbench run ``axi``
   * - E1
     - Software reads ``CORRECTED`` and then writes it. Events counted between the read's sampling edge and the write's edge (five edges at the earliest AXI timing) are in neither value, so the text's claim that no event is lost between a read and the write that clears it was false.
     - serious
     - The claim was removed. The text now says that the write loses no event of its own edge, that the events between the read and the write are in neither value, and that software which must account for every event takes differences of successive reads (section Error log timing). The behaviour stays as the change asked for.
     - testbench run ``directed``, counter cases (the value after the write is the increment of its edge and every later one)
   * - E2
     - ``FIRST_ERROR`` already holds a capture (bit 0 set) when a write takes effect at the edge of a new capture. Read as "a capture happens only while bit 0 is 0", the new capture is lost and the change does nothing.
     - serious
     - The text says that at the edge of a write a slot with an event is captured whatever bit 0 held, and the register row says "since the last clear, the clearing edge included".
     - testbench run ``directed``, FIRST_ERROR cases (capture A held when the write meets capture B)
   * - E3
     - The edge at which an AXI read samples a register was not given, so the value of a counter read while it counts could be any of three.
     - moderate
     - A read returns the register as it stands before the core_clk edge that raises ``axi_rvalid`` (section Error log timing). The RTL already worked so, and only the text changed.
     - testbench run ``directed``, read placed at a counting edge
   * - E4
     - For a mirrored read the host line shows with its second half, while the cycle rule counted from each half-burst, so a write at the second half's edge had two outcomes, and eight half-codewords at one edge broke the stated bound of four.
     - moderate
     - A slot is defined as one half-burst. Each half-line of a mirrored read is a slot of four half-codewords, counted at its own edge (section Error log timing).
     - testbench run ``directed``, mirrored half-line cases
   * - E5
     - A read that waits for a correction unit is counted one edge late, and the next read, which does not wait, would be counted at the same edge, so one edge could count two slots.
     - moderate
     - A slot that waits holds the pipeline for one cycle, in which the aligner issues nothing. The slot that waits, the slot issued just after it, and every slot that the aligner has ready from that cycle until its first cycle with no slot ready are counted one edge later, so no two slots are counted at one edge (section Error log timing). The RTL already worked so.
     - testbench run ``directed``, CORRECTED step of four in a slot that waits, followed by a slot of one
   * - E6
     - ``cfg_rst_n`` asserts while a counter write is in flight. The response is gated at the port, and the text did not say whether the kept counter is restarted, or restarted in part.
     - moderate
     - A write cut by ``cfg_rst_n`` takes effect at one edge, whole, or not at all (section Error log timing). The restart comes from one synchronized register ANDed with ``axi_phase``, so every bit changes at one edge.
     - testbench run ``reset_cfg``, cfg_rst_n in each cycle of a counter write
   * - E7
     - The edge at which a read with a tag out of sequence is counted in ``MISMATCH`` was not given, nor the count of a read with both faults, so the increment at a write's edge was open.
     - moderate
     - Both faults are counted at the fourth edge after acceptance, one a request, so ``MISMATCH`` rises by at most one at an edge. The first testbench found the count at the fourth edge where the text had said the second, and the text was corrected to the design, which is the same in both releases.
     - testbench run ``directed``, MISMATCH cases and out-of-sequence read
   * - E8
     - ``clk_rst_n`` held for its 16 clk_a minimum in mid-traffic leaves reads whose returns arrive after the reset, and these could enter the cleared return buffers and pair with the first read after the walk.
     - moderate
     - Not a fault of the design. A return buffer takes a half-burst only while one is still expected, a count that every reset clears, so such returns are dropped. The specification now says so (section Resets).
     - testbench run ``reset_power``, whose PHY model delivers 80 half-bursts of cut reads after a 16-cycle ``clk_rst_n`` in seed 1 (counted by a probe outside the bench); after ``core_rst_n``, whose minimum outlasts the 64-cycle return window, none arrive
   * - E9
     - In a failed-device region with a further error, two positions are corrected, and the text gave neither the position logged nor whether an erasure alone counts as corrected.
     - minor
     - Not a fault. The specification's section Status fixes the position (the further error, else the failed device), and a codeword is counted by its own decoding.
     - testbench run ``code``
   * - E10
     - "Up to the four codewords of a slot for CORRECTED" implied that the other counters rise by at most one, while a slot of four uncorrectable codewords adds four.
     - minor
     - The bounds are stated for each counter: 4 for ``CORRECTED`` and ``UNCORRECTABLE``, 1 for ``MISMATCH``.
     - testbench run ``directed``, UNCORRECTABLE step of four
   * - E11
     - "Cycle 11 counted from the DFI cycle" did not say whether that cycle is 0 or 1, which moves the counting edge by one.
     - minor
     - The DFI cycle of the half-burst's last beat is cycle 0, as for the read latency.
     - testbench run ``directed`` (every case checks the planned edges)
   * - E12
     - Counts of reads cut by ``core_rst_n`` may or may not be made, but the text was silent on captures in ``FIRST_ERROR``.
     - minor
     - Counts and captures of such reads may or may not be made (section Error log timing).
     - testbench run ``reset_core``, whose log checks accept either
   * - C1
     - The write queue gate's enable was given as ``host_wr_ready``, which the section Resets gates with the raw reset pins. A reset pin falling just before an edge would then reach a clock gate's enable through no timed path, and could clip the gated clock of 512 flip-flops.
     - moderate
     - The enable is the write path's registered room flag (fewer than four lines queued) and the write pointer, taken before the port's reset gating. The RTL already worked so, and the plan now says so (section Register clock gating).
     - own test ``tests/gating``; sign-off's constrained and slack checks time every gate enable from registers
   * - C2
     - The plan said every gated register takes exactly its ungated values, but a correction unit stage that served a codeword keeps that codeword's syndromes where the ungated stage would load zeros in an idle cycle, and a lane stage likewise.
     - moderate
     - The plan now has two kinds of group. For the correction units and channel lanes it states that a result is selected only for a codeword that the unit or lane serves, and that the flags that select it are registers outside the gated stages.
     - locked testbench, every run, on the gated RTL with the same figures; own test ``tests/gating``, whose run with the gates forced open passes the locked checks too
   * - C3
     - In an in-order lockstep stream every line enters the bypass register, so the two bypass gates are open in every cycle and save nothing, while their enable is the deepest in the plan.
     - minor
     - Kept. The register group measurement of release 2.0 shows the bypass halves keeping their value in 48.7% of the first phase's cycles and 99.8% of the held phase's, in which every line passes the macros. The enable's setup at the gate is timed by sign-off's slack check.
     - run 016 (measurement); sign-off's slack check
   * - C4
     - The resets table said that the core reset clears the request queues, write queue and pipeline, while the plan says no gated register has a synchronous reset, so the queues' data registers keep their contents through a reset.
     - minor
     - The resets table now says that a core reset clears pointers, counts, credits, valid flags and half-line records, and that data registers keep their contents and are written before they are read.
     - testbench runs ``reset_core`` and ``reset_power``
   * - C5
     - "Every gate is open in scan shift" contradicted the section Memories, whose SRAM port gates have their test enable tied low.
     - minor
     - The plan now says every register gate is open in scan shift.
     - scan shift simulation ``tests/scan``
   * - D1
     - The reset lengths were given in ns at 952 ps and rounded down (68.5 ns is 71.95 cycles). One part also runs ddr6400, where 68.5 ns is 54.8 cycles of clk_b, so a read accepted just before the reset could still return after it.
     - moderate
     - The lengths stay in cycles. A timer in ns takes the slowest clock that can be in force: 16 ns, 90 ns and 10 ns (section Speed grades).
     - testbench runs ``reset_core``, ``reset_cfg`` and ``reset_power`` at 952 ps, which hold each reset for its length in cycles; random-start loop of ``tb/run_random_starts.sh``
   * - D2
     - At 952 ps the mux leaves 461.6 ps against the 450 ps rule with ideal clocks, so a PLL duty error over 1.2% breaks the rule, and the documents gave no allowance or measurement points.
     - moderate
     - The allowance for the PLL's duty error and half-period jitter and the measurement points are stated (section Speed grades), and the integration notes give them to the chip. On release 2.2's layout the allowance is 2.9 ps at 1.05 GHz, from a shortest phase of 452.9 ps at SS.
     - own test ``tests/switch``, both grades at SS and FF
   * - D3
     - The budgets scale every outside delay with the period. If the PHY, scheduler and host keep their 1.0 GHz delays in ps, all 48 ps fall inside, and the combinational request-to-ready path has 222 ps left instead of 255.6 ps.
     - moderate
     - None in the block. The budgets are the specification's shares of the period. The section Speed grades and the integration notes state that the neighbours must close their sides at 952 ps.
     - sign-off's sdc and slack checks in every mode
   * - D4
     - One PLL now gives clk_a at 952 ps or 1.0 ns. A retune while clk_a is selected passes its relock waveform to core_clk unfiltered.
     - moderate
     - clk_a changes rate only while clk_b is in force or under ``clk_rst_n``. DDR5-6400 always runs on clk_b (section Clock mux and rate switch).
     - no test of a retune, because the PLL is outside the block; the switch simulation covers both switches of the sequence
   * - D5
     - "Traffic drained" was not defined. A rate select raised one cycle after a write is accepted stretches a cycle of that write's burst on the DFI.
     - moderate
     - Drained is defined (every read shown at the host, the last write at least five cycles back, no AXI4-Lite transaction open), the select is held until ``sch_rate_ack`` equals it, and the acknowledge is a two-stage core_clk synchronizer (section Clock mux and rate switch).
     - testbench run ``rate``; unit test ``tests/clocks``
   * - D6
     - The power estimate read 199.5 mW where 64.0 + 128.95 x 1.05 is 199.40, and it did not say whether the 192.95 mW held the 64 mW.
     - minor
     - The estimate uses 1000/952 (199.45 mW), says that the 64 mW is included and that leakage is scaled too, so the figure is an upper estimate.
     - sign-off's power and ir checks on release 2.2's layout
   * - D7
     - "Implemented for 1.05 GHz" rested on run 018's figures at 1.0 GHz alone.
     - minor
     - The release 2.2 layout is repaired and signed off at 952 ps, and its figures replace run 018's in the README and the release notes.
     - release 2.2's clean-checkout sign-off run
   * - D8
     - ``clk_rst_n`` asserted while clk_b is in force resets the mux flip-flops at once and can cut a core_clk phase to 100 ps, against "no phase under 450 ps".
     - minor
     - The rule is stated for rate switches, and exempts the assertion of ``clk_rst_n``, in which every register is being reset (section Clock mux and rate switch). This holds since release 1.0.
     - none, by reasoning
   * - D9
     - A core reset asserted 300 ps before an edge cannot take ``sch_req_ready`` low within the scheduler's 333.2 ps budget, so the scheduler can see a transfer that the block then drops.
     - minor
     - The section Resets now says that a reset asserted closer to an edge than the outside budget plus the gating delay can cut a transfer at that edge, which is lost like any transfer cut by the reset.
     - the constraints' bound from the reset pins to the gated outputs, timed by sign-off's slack check
   * - D10
     - The documents left open how the paths into the mux's falling-edge synchronizers are timed, the hold budgets, whether the divider runs under a core or cfg reset, what a core reset does to the walk, and whether the 64-cycle return window holds at 952 ps.
     - minor
     - Each is now stated: the synchronizer inputs are bounded to 952 ps as asynchronous, the hold budgets are zero outside, the divider keeps toggling, the walk is untouched by ``core_rst_n``, and the window is in cycles at every rate (sections Clock mux and rate switch, Speed grades and Resets).
     - constraints ``constraints/asynchronous.sdc``; testbench runs ``reset_core`` and ``rate``
   * - F1
     - Release 2.2's documents said that the mux and tree shorten the high phase (452.9 ps at SS), while the timer put the short phase low (444.2 ps). The change moves every falling edge earlier against the rising one, so if the high phase were the short one it would fall to about 430 ps.
     - serious
     - The switch simulation now reports the shortest high and low phase at the tree root and at the leaf. On release 2.2's netlist it gives 452.9 ps low and 499.1 ps high at SS at the leaf, so the timer was right, and section Speed grades is corrected (run 023).
     - rate switch simulation (``tests/switch``); ``make clock-phase``
   * - F2
     - Repair may resize the new mux cells, as it took release 2.2's OR2x2 (LVT) to OR2x6 (SLVT), and one swap moves the mux's balance by up to 2.3 ps.
     - moderate
     - The six wrapper cells and the nets between them are kept as built from the floorplan on, and an input buffer ahead of them leaves them so.
     - the stage lines of ``make clock-phase``, which name each cell on the path
   * - F3
     - The NAND2 cells of the test mux combine a clock with ``scan_mode``, so the timer infers clock gating checks on them wherever ``scan_mode`` is not held by case analysis.
     - minor
     - None needed: every mode's constraints hold ``scan_mode`` by case analysis, which removes the checks.
     - sign-off's timing checks in all four modes
   * - F4
     - The comment in ``lcp_clock_or`` gave a wrong cause for the balance of the NOR2 and inverter.
     - minor
     - The comment now states the measured effect.
     - none, by reading
