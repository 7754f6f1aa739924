Run 008: clean-checkout make signoff, SIGNOFF PASS
===================================================

Commit a7cd534 was cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from the RTL on eight
threads: synthesis, floorplan with the grid of run 007, placement, the clock
tree with the macro clock gates as sinks, routing, the ECO on the routed
wires, fill, GDS, the hand-off views, the project's own checks and the whole
sign-off in all three modes (31 minutes, of which sign-off took 21 on eight
cores). Sign-off passed every check that applies::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: pictures/008-routed.png

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 004
     - run 008
   * - setup slack, worst of three modes and corners (sign-off)
     - 0
     - +58 ps
     - +42.0 ps
   * - hold slack, worst (sign-off)
     - 0
     - +11 ps
     - +14.0 ps
   * - hold at the inputs with an ideal driver, FF (flow)
     - 0
     - -10.4 ps (ddr8000)
     - +11.9 ps (ddr8000), +12.4 ps (ddr6400)
   * - core_clk insertion, SS (project's check)
     - 350 ps
     - 313 ps
     - 304.7 ps
   * - core_clk skew (project's check, macros included)
     - 80 ps
     - 32 ps
     - 29.3 ps
   * - clock latency and skew (sign-off)
     - 350 ps, 80 ps
     - 292 ps, 27 ps
     - 289 ps, 18.9 ps
   * - port registers from the mean arrival (sign-off)
     - 50 ps
     - 18.5 ps
     - 9.2 ps
   * - workload power (sign-off)
     - none
     - 199.7 mW
     - 125.4 mW
   * - static drop, VDD and VSS (sign-off)
     - 3%
     - 7.43%, 5.11%
     - 2.12%, 1.86%
   * - router markers, DRC
     - 0
     - 0, 0
     - 0, 0
   * - cells after synthesis
     - about 50,000
     - 53,866
     - 53,849

The project's own checks of the routed layout passed (floorplan and scan
targets, SLVT share, reset values, scan shift through all 16 chains, the
clock unit test, the flow's clock check 20 of 20, the feed points against the
final DEF, and the random-start loop, 32 of 32 runs). The ECO added no buffer
for setup and took the worst input hold with an ideal driver from +6.7 ps to
+11.9 ps.

One own check failed. ``tests/switch/run.sh`` simulated the rate switch on
the routed netlist with SDF delays from its parasitics at SS and FF, at six
phase offsets each, and every switch met its figures: shortest core_clk phase
487.4 ps at SS and 495.5 ps at FF at the register leaf, switch within 4.3
cycles of the new clock, region table read back unchanged. At FF the
simulator's timing checks fired at the second stages of both synchronizers of
the clock mux, before any switch::

    violation lcp_switch_tb.dut.u_clocks.u_sync_a.second_stage$_DFF_NN1_ $setup
    violation lcp_switch_tb.dut.u_clocks.u_sync_b.second_stage$_DFF_NN0_ $setup
    ff_0: timing violations outside the synchronizers

The script allowed violations only at the first stages, so each FF case
failed (12 passed, 6 failed). The simulator reports check times in fs, and
these checks fired at 146.6 and 148.2 ps, before the PLL clocks start at 1 ns,
while the netlist settles from its initial values under the power-on reset.
No clock had switched, so they judge nothing. The script now leaves out
checks whose events both lie before the first PLL clock edge; with the old
rule (start at 0) the same report gives two violations and fails, and with
the new one it gives none. Run on this layout again with the corrected script,
the switch passed 12 of 12 cases with the figures above. Run 009 repeats
``make signoff`` with it.
