Run 028: release 2.4 with the bench's credit and room limits
============================================================

The mirror run checked only that ``sch_req_ready`` never rose for a read short
of two free return buffer entries, and the reorder room cases of the tags run
counted the reads accepted. A credit flag of ``lcp_request`` that stayed low
with exactly two entries free, after a cycle without a reservation, passed
every run. Commit 3c40d6a adds six credit cases to the mirror run. A lockstep
read whose other channel returns 63 cycles after its acceptance keeps the
aligner off the channel under test, and mirrored reads on that channel
follow it: back to back, with a free cycle before the 32nd, and with a free
cycle before each from the 26th. The first 32 reads must each be taken in the
cycle in which they are offered, and the 33rd exactly 4 cycles after the
other channel's first half-burst. Commit adade3b makes the room cases check
each read that fits in the same way, runs them again with the burst spaced,
and adds two lockstep reads on the last four lines.

Each new check was seen to fail on a copy of the RTL with one compare
changed. The credit flag of channel 1 changed from at least 2 to more than 2
without a reservation fails the channel-1 cases::

   BENCH FAIL at 5415.701 ns, return buffer credits: reads back to back on channel 1: the 33rd read accepted 5 cycles after the return, expected 4
   BENCH FAIL at 5557.701 ns, return buffer credits: the last read after a free cycle on channel 1: 31 reads accepted before the return, expected 32

The same change on channel 0, three more changes of the credit flags (one
of them caught by the existing read ready rule) and six changes of the room
flags from at most N to less than N fail too (commit messages of 3c40d6a and
adade3b). The design's RTL passes the mirror and
tags runs with seeds 1 to 4.

A fresh clone of commit adade3b then ran ``make signoff SIGNOFF_ARGS=--record``
with 8 threads, wrapped in ``flow/peak_memory.py``. It took 63.1 min and
peaked at 16.4 GiB in the ECO step. Only the testbench changed, and every
figure that sign-off records is equal to run 027's, so ``runs/signoff.csv``
is unchanged::

   PASS  bench        17 of 17 items passed, 1141 s
   PASS  gatesim      24 of 24 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 2511 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off and own checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 027 (b87abff)
     - run 028 (adade3b)
   * - setup at SS, ddr8400; hold at FF
     - +31.0 ps; +9.5 ps
     - same
   * - power at the held phase; cell area
     - 199.27 mW; 10,014.8 um2
     - same
   * - coverage, lines and branches
     - 99.30%, 97.87%
     - 99.3%, 97.9% (as sign-off rounds them)
   * - mutants by the design's bench alone
     - 24 of 30
     - 24 of 30, the same draw and survivors
   * - own checks: floorplan, random starts, rate switch, clock phase
     - 9 of 9, 32 of 32, 24 of 24, 12 of 12
     - same

The mutants check drew the same 30 mutants. The only one in ``lcp_request``
(mutant 5, in ``lines_taken``) was caught before, so the figure did not move
and the ``tool:`` row stays. The DEF
was not compared byte for byte with run 027's, whose build is no longer on
disk. A whole ``signoff run --release`` was not repeated.
