Run 019: release 2.1 at the release bars
========================================

A fresh clone of commit 9e9681d, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release``. Its ``rtl/`` is release 2.1's
(the RTL of 68b83ba), and the testbench and its negative cases are the ones
below. The final DEF, netlist and SPEF are byte for byte run 018's.

Verdict
-------

::

    SIGNOFF FAIL lcp (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the mutants check passed at the release bars, the record check
among them, which compared 24 figures with ``runs/signoff.csv`` (run 018's) and
found each within its bound. Lines of sign-off's report::

    PASS  bench        17 of 17 items passed, 1484 s
    PASS  coverage     3 of 3 items passed, 1505 s
    PASS  gatesim      24 of 24 items passed, 3536 s
    PASS  drc          3 of 3 items passed, 4194 s
    FAIL  mutants      1 of 2 items passed, 4459 s
    PASS  clocks       24 of 24 items passed, 6031 s
    PASS  record       24 of 24 items passed, 0 s

Every own check of the routed layout passed in this run, side by side with
sign-off: the floorplan and scan targets (9 of 9), the SLVT share (5.3%),
reset values (130 of 130), scan shift (49 of 49), the clock unit (252 of 252),
the clock check (20 of 20), the feed points, the random-start loop (32 of 32),
the rate switch on the routed netlist (12 of 12), the unit tests (40,176
decoder cases, the error log, the reference model's 34 tests, the gating test
and its negatives, the held phase's negative) and both negative view checks.
The whole ``make signoff`` took 7,099 s, of which sign-off took about 6,040 s.

The figures equal run 018's: setup +55.4 ps (ddr8000, SS), hold +10.2 ps (FF),
192.95 mW over the held phase, 9,884.3 um2 of standard cells, 52,909 cells
after synthesis, insertion 326.4 ps, skew 30.6 ps, cfg_clk 307.3 ps, port
registers within 10.7 ps of the mean. Line coverage by the design's bench alone
was 99.06% and branch coverage 97.56%. The layout picture is run 018's
(``runs/pictures/018-release-2-1-routed.png``), since the layout did not change.

Testbench changes
-----------------

The held phase of the workload now counts, from the pins alone, the lines
that pass the reorder macros. A line written into the reorder buffer after the
stall's edge finds the head one line back, so it goes into the macros and
shows at the host 12 cycles after its last beat instead of 11
(*Gibbsite-LCP specification*, Read pipeline and Reorder buffer). The run
fails unless these lines equal the lines taken after the stall less three.
Sign-off's own bench run therefore makes the count::

    bench: held workload, 1995 lines after the stall, 1995 of them through the reorder macros by their latency

In the project's runs from ``tb/files.f``, where the macro monitors are
compiled in, each reorder macro's writes and reads must equal the same count,
and did in seeds 1 to 5 (1,995). With the stall taken out of a copy of the
bench (``tb/run_held_negative.sh``) the run failed on the count alone::

    BENCH FAIL at ... ns, held workload: 1994 lines after the stall, but only 0 shown 12 cycles after their last beat

The register gate monitor could not join the design's bench. Sign-off's design
check fails a bench file that binds a module or refers into ``dut``, and the
monitor must count each gate's edges inside the design. Appending the bound
macro monitors to the bench list in a scratch copy gave::

    fail bench/inside: 4 places where the bench reaches inside the design: ... tb/lcp_tb_macros.sv:91 bind fakeregfile_128x64

The monitor therefore stays an extra bench of sign-off's mutants check, which
counts outside a release only, and a test of ``make units``. Its bounds now
stand in the specification's table of gated groups. A new negative case holds
one gate's enable at 1 in a copy of the RTL (``tests/gating/run_negative_gate.sh``)
and passed only because the monitor failed on that gate's group and no other::

    u_decode.u_lane_gate_e4 clk 8685 gated 8685 share 1.0000
    gate check: 8 groups within their bounds, 1 over, 0 other faults

Mutants
-------

Sign-off's mutants check of this run, which counts the design's bench alone::

    FAIL  mutants      1 of 2 items passed, 4459 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The draw is the same as in runs 017 and 018, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - mutants caught, of 30 (of 20 in control logic)
     - run 018
     - run 019
   * - the design's bench alone
     - 25 (20)
     - 25 (20)
   * - with the gate monitor as an extra bench, outside a release
     - 27 (20)
     - not run at a release; CI's function step below

The five survivors and their outcome:

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - 18: ``u_decode.u_lane_gate_e4.enable`` stuck at 1
     - changes no output, only the loads of a gate held open; caught by the gate monitor, which cannot join the design's bench
   * - 25: ``rank[c] == 2'(u)`` stuck at 1 in ``u_decode.unit_enable_e5``
     - the same; unit 1's gates open whenever unit 0 serves
   * - 3: ``read_half`` set in every cycle without a pending write (``lcp_write_path``)
     - changes only ``dfiN_wrdata`` while ``wrdata_en`` is low, after a reset that cuts a mirrored write, which the interface leaves open; proved equal with the write data compared while ``wrdata_en`` is high
   * - 4: ``full_strobe`` reset to 1 (``lcp_axi``)
     - proved to change no output from reset
   * - 10: ``stored_low`` set also for a bypassed half-line (``lcp_reorder``)
     - proved to change no output from reset

No bench that keeps to sign-off's rules for the design's bench can catch 18 and
25, and the three others change no output that the interface specifies, so the
release bar of 85% cannot be met by a better test. Sign-off's analysis that
replaces a power-saving enable whose extra loads nothing uses did not run on
this design, which its note gives as too large. ``signoff/pending`` lists the
miss as a row of the command, with the gate monitor standing in.

Proofs
------

``make proofs-release20`` (``tools/proofs.mk``, ``tests/proofs``) proves
release 2.1's RTL equal to release 2.0's, unit by unit, where the equivalence
checker had ended with no answer (run 018). Each register gate becomes its
registers' load enable, the registers that both releases load alike become one
register of the miter, and the registers that hold while their gate is closed
(the DFI write data, the correction units' stages E5 to E7 and the channel
lanes' stages) stay apart, with an invariant that they agree wherever the flags
that select them say that they are used. The base case is a bounded run of
three cycles and the step ABC's induction over two frames. The whole block
follows from its four changed units, because every other RTL file is equal and
the top differs only by the units' test enables::

    release 2.0 against 2.1, request: verdict: PROVED, 10 s
    release 2.0 against 2.1, reorder: verdict: PROVED, 8 s
    release 2.0 against 2.1, write_path: verdict: PROVED, 262 s
    release 2.0 against 2.1, decode: verdict: PROVED, 349 s
    glue: same apart from the changed units and their test enables

The proofs assume that a gated register loads at exactly the clock edges that
see its gate's enable or test enable high, that ``scan_en`` is low, that both
releases start in the same state, and they compare the DFI write data from the
second edge after the core reset first rises. Since commit fc3c27c, after this
run, the gate monitor checks the first assumption at every register gate in the
workload run on the RTL, and it failed on 41 of the 42 gates with every gate's
latch held open (``tests/gating/run_negative_latch.sh``; the 42nd, write queue
entry 0, has its enable high at every edge of the read-only workload).

``make proofs-mutants`` proves mutants 4 and 10 equal to the design from reset
(1 s and 8 s; the equivalence checker also proved mutant 4 and gave no answer
on mutant 10 after 255 s), and mutant 3 with the write data compared while
``wrdata_en`` is high (101 s). Compared in every cycle, both checkers found
mutant 3's difference: a write accepted, then the core reset, leaves
``read_half`` at 0 with a mirrored line copied, and the mutant encodes the other
half onto the write data while ``wrdata_en`` is low. A mutant that does change
an output (``full_strobe`` loaded inverted) failed both checkers. Both targets
ran from the committed files in 6 min 19 s.

axi_ setup slack in the views
-----------------------------

Release 2.1's views give the ``axi_`` group 76.3 ps of setup slack at ddr8000,
slow corner, against 177.8 ps in release 2.0. The hand-off step's own read of
the routed block gives the same figures, and so did reads with sign-off's
extracted parasitics (84.4 against 181.8 ps) and with the committed
constraints (73.0 against 175.7 ps). Every cfg_clk path has more than 520 ps
in both releases. The worst path is the ``axi_phase`` output, timed on
core_clk, from ``u_clocks.cfg_enable``:

.. list-table::
   :header-rows: 1

   * - term (ps)
     - release 2.0
     - release 2.1
     - change
   * - launch clock at ``cfg_enable``
     - 260.1
     - 298.7
     - +38.6
   * - clock to output
     - 129.3
     - 117.3
     - -12.0
   * - inverter driving the cfg_clk gate's enable and the port buffer
     - 56.0 (INVx1, 5.2 fF)
     - 98.8 (INVx1, 10.2 fF)
     - +42.8
   * - port buffer
     - 67.6 (BUFx2)
     - 119.9 (HB1xp67)
     - +52.3
   * - port's reference register, capture
     - 1224.9
     - 1246.2
     - +21.3, in favour
   * - slack
     - 177.8
     - 76.3
     - -101.5

The port buffer became a delay cell at the tree step. ``flow/cts.tcl`` frees
the kit's delay cells before its combined setup and hold repair, and the setup
pass resizes cells that meet timing down to the smallest that still meets: 653
of the 1,207 output buffers, 752 input buffers and 321 ``rebuffer`` cells of
the final netlist are HB1xp67, against none in release 2.0. At the fast corner
``axi_phase`` had 74.4 ps of hold slack in release 2.0, so hold did not ask for
the change. The tree step also moved the cfg_clk gate about 20 um, which grew
the enable net that the same inverter drives. The views read the layout as it
is, one corner a session, so no view or constraint script is at fault. Freeing
the delay cells only for the hold pass, as the ECO does, changes the layout and
is left for a later release (*Implementation flow*, section Back end).

Build keys
----------

In run 018 a ``make hold-buffers`` call from another checkout rewrote the
build's stage keys. Since commit e6041d3 a make call whose goals are only
report targets leaves the keys of the build stages as they are. With the keys
of run 018's build altered, ``make -n hold-buffers`` kept all 11 stage keys
and rewrote only the nine report keys; with ``STAMP_KEEP`` emptied, as before
the change, it rewrote all 20.

Not run
-------

The mutants check with the gate monitor as an extra bench was not part of this
run, since a release does not count it; CI's function step runs it on every
landing. The hold buffer count and the power of the first and reordered phases
were not measured again, since the layout is run 018's. No fault is listed for
sign-off's faults check. The release bar of the mutants check stays failed, for
the causes above.
