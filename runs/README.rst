Runs
====

Each run that decided something has a record beside this table. Slack figures
are at the slow corner in mode ddr8000 up to run 019, and in mode ddr8400 from
run 020, unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001 first synthesis
     - 9d0c9c3
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 12,819 with macros
   * - 002 placement
     - 9897b2e
     - detailed placement
     - +38.0 (ddr6400 +108.0)
     - 0
     - not timed
     - 0.0985 placement overflow
     - not routed
     - 7,981 cells, 4,939 macros
   * - 003 trial clock tree and first route (four units)
     - 9897b2e
     - GDS
     - +43.2
     - 0
     - +12.6 at FF
     - 0
     - 0 router markers
     - 15,046 design area
   * - 004 routed layout, whole sign-off
     - 859613c
     - GDS, sign-off
     - +58 (sign-off)
     - 0
     - +11 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 10,019 cells, 55.9% of the L's core
   * - 005 denser M5 straps over the macros (power and ir only)
     - 39acb93 and the change in its record
     - GDS
     - +49.8 (flow)
     - 0
     - +13.7 at FF (flow)
     - 0
     - not checked
     - VDD drop 6.1%, VSS 3.7%
   * - 006 macro clock gates, old grid (power and ir only)
     - 07a87eb and the flow of its record
     - GDS
     - +29.6 (flow)
     - 0
     - +8.9 at FF (flow)
     - 0
     - not checked
     - VDD drop 4.96%, VSS 3.47%, 125.1 mW
   * - 007 denser grid, four layouts (power and ir only)
     - bd561db and the variants of its record
     - GDS
     - +33.8 (flow, clean layout)
     - 0
     - +29.6 at SS (flow)
     - 0
     - 0 to 319 router markers
     - VDD drop 2.12% at the 21.6 um feed (clean layout)
   * - 008 clean-checkout make signoff, SIGNOFF PASS
     - a7cd534
     - GDS, sign-off, hand-off
     - +42.0 (sign-off)
     - 0
     - +14.0 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 10,006 cells, 55.9% of the L's core, drop 2.12%
   * - 009 clean-checkout make signoff, release 1.0
     - 56b016f
     - GDS, sign-off, hand-off, every own check
     - +42.0 (sign-off)
     - 0
     - +14.0 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - as run 008
   * - 010 error log ECO on release 1.0's database, five attempts
     - b37fc6a to 0d28c78
     - ECO GDS, sign-off without the bench
     - +28.1 (sign-off, attempt 4)
     - 0
     - +14.0 at FF (sign-off, attempt 4)
     - 0
     - 0 (sign-off drc and routing, attempt 4)
     - 414 cells added, 386 removed
   * - 011 clean-checkout make signoff, releases 1.0 and 1.1
     - 0d28c78
     - GDS of both, sign-off of both, hand-off of both, every own check
     - +42.0 (1.0), +33.8 (1.1, sign-off)
     - 0
     - +14.0 (1.0), +14.0 (1.1) at FF
     - 0
     - 0 (sign-off drc and routing, both)
     - as run 008 (1.0); 414 cells added, 386 removed (1.1)
   * - 012 release 1.1 against its ECO's own reference, clean-checkout make signoff
     - b9c2d57
     - GDS of both, sign-off of both, hand-off of both, every own check
     - +42.0 (1.0), +33.8 (1.1, sign-off)
     - 0
     - +14.0 (1.0), +14.0 (1.1) at FF
     - 0
     - 0 (sign-off drc and routing, both)
     - as run 011
   * - 013 release 1.2, notch pins on their edges, clean-checkout make signoff of three releases
     - a9af92a
     - GDS of three, sign-off of three, hand-off of three, every own check
     - +42.0 (1.0), +33.8 (1.1), +33.8 (1.2, sign-off)
     - 0
     - +14.0 (all three) at FF
     - 0
     - 0 (sign-off drc and routing; release 1.0's routing check rerun alone after an out-of-memory kill)
     - as run 011 (1.0, 1.1); 1.2: 0 cells changed, 132 nets rerouted
   * - 014 release 2.0: trunk at release 1.2's function, held phase, return buffer straps (development layouts, power and ir only)
     - 63daaf0
     - GDS of two layouts, sign-off power and ir on both; no whole sign-off
     - +31.2 (flow's report)
     - 0
     - +12.6 at FF (flow's report)
     - 0
     - 0 router markers that count, 264 port-to-notch markers
     - 53,541 cells after synthesis
   * - 015 release 2.0: clean-checkout make signoff
     - d6582c5
     - GDS, hand-off views, whole sign-off and every own check
     - +50.4 (sign-off)
     - 0
     - +11.8 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 53,541 cells after synthesis; layout identical to run 014's second
   * - 016 release 2.1: register groups and hold buffers of release 2.0 (measurement only)
     - bd5da7e
     - no layout
     - as run 015
     - 0
     - as run 015
     - as run 015
     - as run 015
     - 5,297 hold buffers, 460.1 um2
   * - 017 release 2.1: five development layouts with the register gates, three hold attempts
     - 4f05ac1, 0bb078d, 3ba81a6, 158bcb8
     - GDS of four, tree of one; sign-off power, ir and logic checks on B
     - +32.2 (C, flow's report)
     - 0
     - +10.5 at FF (C, flow's report)
     - 0
     - 0 router markers that count (A to E after the frozen outline)
     - 52,928 cells after synthesis; C 5,339 hold buffers, 357.2 um2
   * - 018 release 2.1: clean-checkout make signoff
     - 68b83ba
     - GDS, hand-off views, whole sign-off and the own checks (unit tests again at 3dc9538)
     - +55.4 (sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 52,928 cells after synthesis; 9,884.3 um2 of standard cells; layout identical to run 017's C
   * - 019 release 2.1: clean-checkout make signoff at the release bars
     - 9e9681d
     - GDS, hand-off views, whole sign-off with ``--release`` (failed on mutants alone, 25 of 30) and every own check passing
     - +55.4 (sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 52,928 cells after synthesis; 9,884.3 um2 of standard cells; layout identical to run 018's
   * - 020 release 2.2: release 2.1's layout timed at ddr8400
     - a270544
     - timing of run 019's build, no new layout
     - +12.7 (sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - 0
     - as run 019
     - as run 019
   * - 021 release 2.2: layouts A, B and C at 952 ps
     - be7908a, 82fdd14
     - GDS of three; sign-off timing of A and C
     - +41.0 (C, sign-off); +29.9 (C, flow's report)
     - 0
     - +11.0 at FF (C, sign-off)
     - 0
     - 0 router markers that count
     - C 15,025.7 um2 of cells, taps and macros, 55.9% of the L's core; A 56.1% and B 56.04% outside the band
   * - 022 release 2.2: clean-checkout make signoff
     - d304e03
     - GDS, hand-off views, whole sign-off and every own check
     - +41.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 53,007 cells after synthesis; 10,023.0 um2 of standard cells; layout identical to run 021's C
   * - 023 release 2.3: core_clk phases on release 2.2's layout
     - d304e03 (layout), 0121683 (report)
     - timing of the routed layout, rate switch simulation
     - not measured; the shortest low phase 444.2 ps at SS (timer)
     - not measured
     - not measured
     - 0
     - not read
     - release 2.2's layout, 15,025.7 um2
   * - 024 release 2.3: layouts A to F of the clock mux and tree
     - f8216c2 with the tree settings in its record
     - GDS of A, C, E and F; B and D stopped
     - +22.4 (E, flow's report)
     - 0
     - +12.9 at FF (E, flow's report)
     - 0
     - 0 router markers that count
     - E 14,971.4 um2, 55.72% of the L's core; A 56.004%, C 56.18% and F 56.39% outside the band
   * - 025 release 2.3: clean-checkout make signoff
     - fe4fe09
     - GDS, hand-off views, whole sign-off and the own checks; one of 24 rate switch runs failed
     - +40.4 (sign-off)
     - 0
     - +9.3 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 53,239 cells after synthesis; 10,034.9 um2 of standard cells; layout identical to run 024's G
   * - 026 release 2.4: the macro derate on release 2.3's layout, and layouts A to C
     - 23221f7 (release 2.3), fdb8ad0 (A), b87abff (C)
     - timing groups of release 2.3's layout; GDS of A, B and C
     - -78.4 on release 2.3's layout with the new derates; +26.2 (C, timing groups)
     - not read
     - +9.7 at FF (C, timing groups)
     - 0
     - 0 router markers that count
     - C 55.891% of the L's core; A 55.4%, B 55.759%
   * - 027 release 2.4: clean-checkout make signoff
     - b87abff
     - GDS, hand-off views, whole sign-off and every own check
     - +31.0 (sign-off)
     - 0
     - +9.5 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 53,226 cells after synthesis; 10,014.8 um2 of standard cells; layout identical to run 026's C
   * - 028 release 2.4: bench with credit and room limits, clean-checkout make signoff
     - adade3b
     - GDS, hand-off views, whole sign-off and every own check
     - +31.0 (sign-off)
     - 0
     - +9.5 at FF (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - every recorded figure equal to run 027's
