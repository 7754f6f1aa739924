Gibbsite-LCP release 1.0
========================

Release 1.0 is signed off: a clean-checkout ``make signoff`` of commit
56b016f (run 009) gave SIGNOFF PASS in all three modes, and every check of
the project's own beside it passed. The release is that commit's layout, with
the records of the run committed after it.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff`` on a clean checkout of a7cd534 (run 008)
     - SIGNOFF PASS, 28 checks in all three modes; every own check passed but the rate switch at FF, which failed on timing checks before the first clock edge
   * - ``signoff run signoff/lcp.toml --release`` on the layout of run 008
     - SIGNOFF PASS, 29 checks (the recorded figures included)
   * - ``make signoff`` on a clean checkout of 56b016f (run 009), with the corrected rate-switch check
     - SIGNOFF PASS, 28 checks in all three modes, and every own check passed (random starts 32 of 32, rate switch 12 of 12)

The README's table was written from the output of runs 008 and 009, whose
figures agree, and follows them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup slack, worst of three modes and corners
     - 0
     - +42.0 ps
   * - hold slack, worst
     - 0
     - +14.0 ps
   * - hold at the inputs with an ideal driver, FF
     - 0
     - +11.9 ps
   * - core_clk insertion and skew, SS
     - 350 ps, 80 ps
     - 304.7 ps, 29.3 ps
   * - cfg_clk insertion, SS
     - 420 ps
     - 288.1 ps
   * - port registers from the mean arrival
     - 50 ps
     - 9.6 ps
   * - static drop, VDD and VSS
     - 3%
     - 2.12%, 1.86%
   * - workload power
     - none
     - 125.4 mW
   * - read latency, sustained reads
     - 13 cycles, 2.0 cycles a read
     - 13, 2.000
   * - rate switch on the routed netlist, shortest phase and switch time
     - 450 ps, 8 cycles
     - 487.4 ps (SS), 495.5 ps (FF), 4.3 cycles
   * - cells after synthesis, die area
     - about 50,000, 38,700 um2
     - 53,849, 38,698 um2

The SRAM paths and the macros' power rest on the kit's typical-only views, so
the timing through the macros, the power and the drop are estimates.

Views
-----

``make handoff`` writes the views into ``build/handoff/``: the GDS, the
abstract with the notch open, the netlist, one SPEF, timing models of ddr8000
and ddr6400 at the slow, typical and fast corners and of scan shift at the
slow corner, and a stand-alone constraint file for each mode. *Gibbsite-LCP
integration notes*, section Views, describes them and what they leave out.
``make signoff`` rebuilds them with everything else from a clean checkout.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - the chip's M8 grid
     - 2.12% drop with each net's M8 straps every 21.6 um
     - with 43.2 um the drop is 3.49% (run 007); denser M5 over the macros, which would lower it, left router markers at a macro pin edge
   * - notch pins
     - 0.220 to 0.236 um inside the notch edges
     - the back end places them inside the edge, and the abstract keeps corridors open to them
   * - OVERLAP layer
     - not defined in the kit's technology LEF
     - a reader with only the kit's LEF drops the L outline and sees the full box
