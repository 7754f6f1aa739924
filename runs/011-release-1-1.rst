Run 011: clean-checkout make signoff for releases 1.0 and 1.1
=============================================================

Commit 0d28c78 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` rebuilt both releases from the
committed files on eight threads: release 1.0 from its RTL to GDS, its views,
the patched copy, its synthesis, the ECO on release 1.0's final database,
release 1.1's views, every own check of both layouts and sign-off of both
configurations, in 118 minutes. The commits that followed during the
run add report targets only (``eco1-layers``, ``eco1-pictures``), which were
run on the same build afterwards.

Release 1.0 came out as in run 009, to the picosecond::

    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.042012 hold_slack_ns=0.014001 ... ir_drop_pct 2.12 ... power_mw 125.45

Its own checks passed as before (random starts 32 of 32, rate switch 12 of 12,
floorplan, SLVT share, reset values, scan shift, feed points).

Release 1.1
-----------

The ECO stage took the cones of the 121 changed registers into release 1.0's
database in 3 minutes::

    eco: 414 cells added, 386 removed
    eco: 201 routed nets to route again
    eco: 0 cells added by repair, 63 routed nets changed
    router_markers - 0
    antenna_violations - 0

Every own check passed on the ECO layout::

    9 passed, 0 failed                                   (floorplan and scan targets)
    SLVT share 4.5% (3031 of 67677 standard cells)
    signoff/lcp_eco1.toml: [power] feed points match ...
    Verdict: EQUIVALENT (exit 0) ...                     (make eco1-equiv, ECO netlist against the patched RTL)
    lcp_error_log: 60 passed, 0 failed
    random starts: 32 of 32 runs passed in 7 s
    FIGURE switch_ss_a_to_b_min_phase_leaf_ps 487.4
    12 passed, 0 failed                                  (rate switch at SS and FF)

Sign-off of ``signoff/lcp_eco1.toml`` gave::

    PASS  frozen       7 of 7 items passed, 184 s
            note: placement: frozen.except allows 386 changes
    OPEN  equiv        5 of 6 items passed, 771 s
            error registers: 6 of 12721 registers' next states are undecided: u_write_path.dfi1_wrdata[117], ...
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN lcp_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.033842 hold_slack_ns=0.014008 ... nets_rerouted=1059 ... ir_drop_pct 2.12

The frozen table passed with ports, pins, pin order, outline, clock tree and
placement held, its exceptions naming the 386 removed cells. The one open
item is the equivalence check's tool row (run 010).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst (sign-off)
     - +42.0 ps
     - +33.8 ps
   * - hold slack, worst (sign-off)
     - +14.0 ps
     - +14.0 ps
   * - static drop, VDD (sign-off)
     - 2.12%
     - 2.12% VDD, 1.86% VSS
   * - workload power (sign-off)
     - 125.4 mW
     - 125.5 mW
   * - DRC, LVS, routing (sign-off)
     - clean
     - clean
   * - cells added, removed, resized, moved (frozen check)
     -
     - 414, 386, 0, 0
   * - nets routed again (frozen check)
     -
     - 1,059
   * - layers changed in the GDS (``make eco1-layers``)
     -
     - 22 of 41, 8 of the 13 below M1

Release 1.1's worst setup path runs from ``u_error_log.corrected_count[0]``
to ``corrected_count[8]``: synthesis built the new counter's saturating
increment as a chain of OR gates, and the repair may only resize the new
cells. Its capture register's clock also arrives 50 ps before the launching
one, because the counter's registers are spread over the error log's area. The
path meets its limit with 33.8 ps, and nothing else moved.

Release 1.1 is shown in ``runs/pictures/011-routed.png`` and the area of the
new cells (x 101 to 155 um, y 47 to 78 um) in ``runs/pictures/011-eco-cells.png``.
