Run 012: release 1.1 against the netlist that its ECO implements
================================================================

Run 011 left release 1.1 open on sign-off's equivalence check. Its reference
netlist (``files.synth``) was a fresh synthesis of the whole patched copy, and
that synthesis built the unchanged channel 1 encoder's XOR trees another way
from release 1.0's (53,522 cells against 53,849 in sign-off's count). The
ECO keeps release 1.0's trees, so sign-off had to prove two XOR trees of
different structure equal, and six encoder registers stayed undecided at its
proof budget. The fault lay
in the choice of reference, not in the command.

Reference netlist
-----------------

``make eco1-reference`` now splices the patched synthesis's cones into release
1.0's synthesized netlist with the same cone list, boundary nets and sweep
that ``flow/eco_functional.tcl`` uses on the database, and
``flow/eco_reference_check.py`` compares the result with release 1.0's
netlist cell by cell::

    reference: 414 cells added, 367 removed, 0 registers left on the released cone
    reference check: 53915 cells, 414 in the new cones, 367 released cells removed, 407 in the released cones of the 121 changed registers
    reference check: no cell outside the new cones differs from the released netlist

The layout sweep removed 386 cells where the netlist sweep removes 367,
because the database also holds repair buffers inside the released cones.
``make eco1-reference-equiv`` proves the reference against the patched RTL
(EQUIVALENT, about 90 s on four threads), in CI and in ``make signoff``.

Negative cases
--------------

``make eco1-reference-negative`` runs the check on the patched copy's own
synthesis, which must fail, and it did::

    reference check: 83232 differences outside the new cones

It then builds the reference with ``u_error_log.corrected_count[0]`` left on
its released cone (410 cells added, 336 removed) and proves it against the
patched RTL. The proof did not pass, but it did not report a difference
either. The equivalence checker found the one point that differs under its
register relation and named the left register as the suspect, but it found
no run from a power-up that shows the difference at a port, and it ended
with no answer::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _11934_[0]:data
    diagnosis: suspect: u_error_log.corrected_count[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) net at its data, ...
    diagnosis: no trace: no run was found that reaches a case in which the designs part; 9416 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 832 s

A difference in the counter shows at a port only after a counted codeword
meets a counter write at one edge and a read follows, which is deeper than
the checker's trace search reached. Two further jobs on the same inputs,
with the three resets named and ``scan_mode`` and ``sch_rate_sel`` held at
0, ended the same way (mode replace after 929 s, mode reset after 1,664 s).
So the target shows that the proof fails on this wrong reference, not that
it reports it as not equivalent. The issue asked for the second, and this
stays a listed weakness.

Sign-off before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - check on ``lcp_eco1``
     - run 011, reference is the copy's synthesis
     - this run, reference is ``eco1-reference``
   * - equiv
     - OPEN, 5 of 6 items, 6 of 12,721 registers undecided
     - PASS, 6 of 6 items
   * - rtl
     - PASS
     - PASS, 318 points on random runs
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 passed

A first ``signoff run signoff/lcp_eco1.toml --only equiv,rtl`` on the
development build gave::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  rtl          7 of 7 items passed, 878 s
            note: not a full proof: 318 of 42299 compare points rest on 20000 random cycles (u_write_path.dfi0_wrdata[112], ...)

The rtl check passes on release 1.1 as on release 1.0 (319 of 42,299 points
in this run's release 1.0 sign-off), but not by proof alone. The points that
rest on 64 random runs of 20,000 cycles are the XOR trees that the check's
prover leaves undecided: 64 bits of each write encoder's output registers
(``u_write_path.dfi0_wrdata``, ``dfi1_wrdata``), the 32 partial syndromes of
each of the four syndrome lanes (``u_decode.g_syndrome[*].u_syndrome.partial``)
and 62 bits of ``u_decode.channel_syndrome``. The row ``lcp_eco1:equiv:registers``
left ``signoff/pending``, which is now empty.

Clean-checkout run
------------------

Commit b9c2d57 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` rebuilt both releases, ran every
own check and sign-off of both configurations in 200 minutes on a machine
shared with a CI run and two probe proofs. Release 1.0 came out as in runs 009
and 011, and release 1.1's layout as in run 011::

    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=53849 ... power_mw=125.45 period_ns=1 setup_slack_ns=0.042012 hold_slack_ns=0.014001 ...
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  frozen       7 of 7 items passed, 265 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS lcp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=53896 ... power_mw=125.45 period_ns=1 setup_slack_ns=0.033842 hold_slack_ns=0.014008 ...

The frozen check counted 414 cells added, 386 removed, 0 resized, 0 moved
and 1,059 nets rerouted, as in run 011, and the drop was 2.12%. The only
figure that moved in ``runs/signoff.csv`` is release 1.1's ``synth_cells``,
53,522 for the copy's synthesis and 53,896 for the new reference. Every own
check passed on both layouts: floorplan and scan targets (9 of 9), SLVT
share 4.5%, reset values, scan shift of all chains, feed points, random
starts 32 of 32 on each, the rate switch 12 of 12 on each (487.4 ps at SS,
495.5 ps at FF, 4.3 cycles), the clock checks, the error log unit test (60
of 60), and both equivalence proofs of release 1.1 (``eco1-equiv`` and
``eco1-reference-equiv``, EQUIVALENT). ``make eco1-pictures`` on this build
wrote a picture identical byte for byte to ``runs/pictures/011-routed.png``.

Measurements for a recovery of power and area
---------------------------------------------

``make eco1-measurements`` read this run's sign-off power report of release
1.1 and its final DEF. The workload power (typical corner, 4,482 ns of
workload, 125.45 mW) splits as follows. The macro clock pins are their
toggle rates in the workload times the Liberty energy of each clock edge,
and the macro data pins are the rest of the macros' Liberty power.

.. list-table::
   :header-rows: 1

   * - kind
     - power
     - share
   * - macro clock pins
     - 25.56 mW
     - 20.4%
   * - macro power added by the specification (3, 4 and 2 mW a macro)
     - 64.00 mW
     - 51.0%
   * - macro data pins
     - 0.65 mW
     - 0.5%
   * - macro leakage
     - 2.45 mW
     - 2.0%
   * - flip-flops
     - 17.50 mW
     - 14.0%
   * - clock tree
     - 6.31 mW
     - 5.0%
   * - combinational cells
     - 8.98 mW
     - 7.2%
   * - of these, the 4,977 hold buffers
     - 1.96 mW
     - 1.6%

By type, internal power is 47.29 mW, switching 11.65 mW and leakage 2.52 mW
(2.45 mW of it in the macros), beside the 64 mW that the specification adds.
The eight reorder macros get no clock edge in the workload: both clock
gates of each stay off, so they draw leakage alone, while the
specification's 4 mW each is added all the same.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area
     - share of logic cells, by count and area
     - leakage
   * - LVT
     - 8,562
     - 858.4 um2
     - 12.7%, 8.6%
     - 0.007 mW
   * - RVT
     - 56,084
     - 8,822.4 um2
     - 82.9%, 88.2%
     - 0.008 mW
   * - SLVT
     - 3,031
     - 326.3 um2
     - 4.5%, 3.3%
     - 0.056 mW
   * - of the RVT cells, hold buffers
     - 4,977
     - 432.7 um2
     -
     - below 0.001 mW
   * - macros
     - 19
     - 4,939.1 um2
     -
     - 2.449 mW
   * - fill, decap and tap
     - 73,801
     - 7,441.8 um2
     -
     -

The hold buffers are the cells that the flow's hold repair inserted
(``hold*``, 2,580 BUFx2 and 2,397 BUFx4, all RVT, none added by the ECO).
``flow/hold_buffers.tcl`` takes the earliest path through each buffer at the
fast corner with the ideal driver, counts the buffer at that path's endpoint
group and, for a path from an input, again at the input's port group, and
reports each group's worst hold slack as built and with every hold buffer
removed, both on the placement's wire estimate. The largest groups at
ddr8000 (ddr6400 differs by under 1 ps)::

    kind      group                                                  buffers  area_um2  slack_built_ps  slack_without_ps
    all       *                                                      4977     432.72    14.8            -38.2
    register  u_return_buffer1.input_data[*]                         1145     102.77    15.1            -38.2
    input     dfi1_rddata[*]                                         1139     102.34    15.1            -38.2
    register  u_return_buffer0.input_data[*]                         1000     87.19     14.9            -36.9
    input     dfi0_rddata[*]                                         989      86.30     14.9            -36.9
    macro     u_return_buffer0.g_bank[*].u_sram.u_macro/wdata_in[*]  773      71.54     22.2            -13.1
    macro     u_return_buffer1.g_bank[*].u_sram.u_macro/wdata_in[*]  454      41.06     19.1            -12.9
    macro     u_reorder.g_low[*].u_sram.u_macro/wdata_in[*]          454      38.23     22.6            -8.3
    macro     u_reorder.g_high[*].u_sram.u_macro/wdata_in[*]         345      29.17     22.1            -4.1
    register  u_write_path.queue[*][*]                               153      11.18     18.9            6.8
    register  u_axi.write_data[*]                                    61       5.38      17.1            -10.4
    input     axi_wdata[*]                                           60       5.31      17.1            -10.4

Of the 4,977 buffers, 2,860 end at registers, 2,116 at macro pins and one
at an output port (``sch_req_ready``), and 2,330 lie on paths from inputs.
2,145 serve the return buffers' input registers from the DFI read data, and
2,026 the SRAMs' write data pins, whose views ask for about 50 ps of hold.
4,437 of them are in groups that miss hold without them, and the rest in
groups that would still meet it (``u_write_path.queue`` at +6.8 ps, for
example). The full tables are ``build/eco1/backend/reports/hold/*.tsv``. No
change to the design follows from them in this run.

Not checked
-----------

The negative proof did not reach a reported difference (above). The slack
without the hold buffers rests on the placement's wire estimate of a layout
that was repaired with them, so it is an estimate of the slack before repair,
not the flow's own figure at that step, which no database keeps.
