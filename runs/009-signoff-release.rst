Run 009: clean-checkout make signoff for release 1.0
=====================================================

Commit 56b016f, which corrects the rate-switch check of run 008 and changes
nothing that the layout is built from, was cloned into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt
everything on seven threads in 34 minutes. The routed timing, the clock figures and the
input hold in the flow's own reports are those of run 008 to the picosecond
(ddr8000 at SS: setup +32.7 ps, hold +32.6 ps; core_clk insertion 304.7 ps;
input hold with an ideal driver at FF +11.9 ps), although run 008 ran on eight
threads.

Every own check passed::

    random starts: 32 of 32 runs passed in 5 s
    FIGURE switch_ss_a_to_b_min_phase_leaf_ps 487.4
    FIGURE switch_ff_b_to_a_switch_cycles 4.299
    12 passed, 0 failed

and sign-off gave::

    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout of run 008 was also run with ``signoff run signoff/lcp.toml
--release`` (22 minutes on eight cores), which applies the release bars and
compares the figures with ``runs/signoff.csv``::

    SIGNOFF PASS lcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 008 (setup +42.0 ps, hold +14.0 ps, drop 2.12% on
VDD and 1.86% on VSS, 125.4 mW), and doc/release.rst names this run as
release 1.0.
