Run 027: release 2.4, clean-checkout make signoff
=================================================

A fresh clone of commit b87abff, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--record`` with 8 threads for synthesis and
the layout, wrapped in ``flow/peak_memory.py``. It took 59.6 min and peaked
at 16.4 GiB, in the ECO step. The final DEF is byte for byte that of layout C
in run 026.

::

   SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off and own checks passed
   exit 0

Every own check of the routed layout passed: the floorplan check (9 of 9,
utilization 55.891%), the SLVT share (9.4%), the reset values, the scan
shift through all 16 chains, the feed points, the random starts (32 of 32),
the unit tests with every negative, the rate switch on the routed netlist (24
of 24), the clock unit test (504 of 504), the clock phase check (12 of 12) and
its negative, and both negative view checks. The rate switch run that failed
in run 025 (ddr8400, SS, clk_b started 1047 ps after clk_a) passed on this
layout. Its test was not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (run 025)
     - release 2.4
   * - setup at SS: ddr8400, ddr8000, ddr6400, scan shift
     - +40.4, +64.4, +116.6, +64.4 ps, macros at 1.10
     - +31.0, +71.1, +119.9, +71.1 ps, macros at 1.73
   * - hold at FF and SS
     - +9.3, +25.3 ps
     - +9.5, +27.3 ps
   * - sign-off clock latency, skew, port skew
     - 314.8, 19.2, 11.8 ps
     - 312.3, 21.2, 8.8 ps
   * - project clock check: core_clk insertion and skew, cfg_clk insertion, port registers
     - 343.3, 19.1, 334.9, 7.5 ps
     - 332.1, 27.8, 314.9, 8.9 ps
   * - shortest core_clk phase at 952 ps, SS and FF (timer)
     - 469.5, 472.6 ps
     - 471.4, 472.7 ps
   * - rate switch, far leaf at SS and FF: ddr8400, ddr8000; longest switch
     - 475.9, 474.3 ps; 499.9, 498.3 ps; 4.42 cycles
     - 474.1, 474.8 ps; 498.1, 498.8 ps; 4.61 cycles
   * - power at the held phase; drop VDD, VSS
     - 199.26 mW; 2.15%, 2.00%
     - 199.27 mW; 2.15%, 2.00%
   * - coverage, lines and branches
     - 99.06%, 97.56%
     - 99.30%, 97.87%
   * - mutants: with the extra benches; the design's bench alone
     - 27 of 30; 24 of 30
     - 27 of 30; 24 of 30, the same draw
   * - cells after synthesis (sign-off); placed cells, their area
     - 53,239; 69,094, 10,034.9 um2
     - 53,226; 68,333, 10,014.8 um2
   * - hold buffers
     - 5,274, 363.3 um2
     - 5,057, 350.0 um2 (``make hold-buffers``)

The mutants check drew the same 30 mutants as in run 025. The design's bench
alone catches 24 (80.0%), under the release bar of 85%. The gate monitor
catches 19 and 25 and the scan mode bench 13, and ``make proofs-mutants``,
run again on the release 2.4 RTL, proves survivors 3, 4 and 10. The
command's analysis of differences that no output uses did not run ("the
design is too large"), so the ``tool:`` row stays in ``tb/pending``. A whole
``signoff run signoff/lcp.toml --release -j 4`` on the same build, with its
own output folder, took 43.5 min::

   FAIL  mutants      1 of 2 items passed, 2393 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL lcp (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``make proofs-release20`` now fails on ``lcp_request`` (base case) and on the
glue, where ``lcp_axi.sv`` differs, because release 2.4 changes both on
purpose. The reorder buffer, the write path, the decoder and the clock
wrappers still prove equal to release 2.0's.
