Run 020: release 2.2, release 2.1's layout timed at ddr8400
===========================================================

Before any change for the ddr8400 grade, release 2.1's routed database (run
019's build, whose DEF, netlist and SPEF are byte for byte run 018's) was
timed with the release 2.2 constraints: clk_a at 952 ps, cfg_clk at 1.904 ns
and the port budgets at their shares of the new period (*Gibbsite-LCP
specification*, section Speed grades). No layout was made in this run.

Two timers read the layout. Sign-off ran ``signoff run signoff/lcp.toml
--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
at commit a270544 on a copy of the build folder, with its own extraction and
derates. ``make timing-groups`` then split the flow's timer's paths by group
in every mode at SS and FF, once with the flow's final SPEF and once with
sign-off's extraction (``GROUPS_SPEF_slow`` and ``GROUPS_SPEF_fast``), since
the two extractions differ by up to 20 ps on this layout.

Sign-off
--------

::

    PASS  parasitics   3 of 3 items passed, 933 s
    PASS  electrical   25 of 25 items passed, 934 s
    PASS  slack        84 of 84 items passed, 940 s
    PASS  corners      17 of 17 items passed, 940 s
    PASS  exceptions   3 of 3 items passed, 5597 s
    PASS  clocks       32 of 32 items passed, 5598 s
    PASS  constrained  33 of 33 items passed, 5598 s
    PASS  sdc          40 of 40 items passed, 5606 s

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - setup at FF (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ddr8400
     - +12.7
     - +140.4
     - +28.5
     - +10.2
   * - ddr8000
     - +55.4
     - +154.8
     - +28.5
     - +10.2
   * - ddr6400
     - +122.5
     - +225.3
     - +28.5
     - +10.2
   * - scan_shift
     - +62.8
     - +238.2
     - +28.5
     - +10.2

Release 2.1's layout therefore already meets every slack item of sign-off at
952 ps, with 12.7 ps of setup to spare. The clock check of the flow
(``make clock-tree-final``) passed 30 of 30 in the three functional modes:
insertion 326.4 ps, skew 30.6 ps, cfg_clk 307.3 ps, port registers within
10.7 ps of the mean, against 5% of each mode's period (47.6 ps at ddr8400).
The sdc, constrained, exceptions and clocks checks of this sign-off run ended
after the first release 2.2 layout had been started, and all four passed.

Worst path of each group at ddr8400
-----------------------------------

Setup at SS and hold at FF, from ``make timing-groups``. No group has a
failing endpoint with sign-off's extraction. With the flow's extraction the
register-to-register group has 3 failing endpoints at -6.7 ps, from
``u_write_path.read_mirror`` to ``u_write_path.dfi0_wrdata[116]``, and every
other group none.

.. list-table::
   :header-rows: 1

   * - group
     - setup, sign-off's SPEF (ps)
     - hold, sign-off's SPEF (ps)
     - setup, flow's SPEF (ps)
   * - register to register
     - +11.5
     - +10.2
     - -6.7
   * - into the 64x64 macros
     - +415.6
     - +13.5
     - +405.3
   * - out of the 64x64 macros
     - +44.9
     - +183.5
     - +14.3
   * - into the 128x64 macros
     - +270.5
     - +19.1
     - +258.4
   * - out of the 128x64 macros
     - +297.4
     - +195.7
     - +291.0
   * - into the 256x32 macro
     - +225.4
     - +25.0
     - +215.3
   * - out of the 256x32 macro
     - +398.8
     - +188.8
     - +396.4
   * - ``dfi0_`` inputs and outputs
     - +169.8, +145.5
     - +20.7, +49.7
     - +148.2, +122.0
   * - ``dfi1_`` inputs and outputs
     - +223.8, +101.5
     - +22.6, +44.7
     - +223.2, +95.3
   * - ``sch_`` (``sch_req_chan`` to ``sch_req_ready``)
     - +14.6
     - +14.4
     - +17.8
   * - ``host_`` inputs and outputs
     - +24.1, +65.0
     - +20.9, +49.1
     - +23.8, +58.7
   * - ``axi_`` inputs and outputs
     - +486.0, +73.1
     - +14.8, +64.5
     - +480.3, +72.5
   * - ``scan_`` inputs and outputs
     - +191.3, +147.6
     - +23.0, +40.7
     - +190.9, +147.0
   * - register gate enables
     - +123.4
     - +81.1
     - +114.3
   * - clock mux and divider
     - +37.2
     - +21.2
     - +36.3
   * - reset inputs
     - +101.5
     - no hold path
     - +90.5

The worst register path, ``u_decode.slot_e4[5]`` to
``u_decode.g_unit[1].u_correction.locator[1][4]``, is the E5-to-E6 location
step of the second correction unit. The ``sch_`` group's worst path is the
combinational request-to-ready path, which has 285.6 ps less 30 ps inside at
952 ps. The ``axi_`` outputs are still at release 2.1's 73.1 ps, whose cause
is the delay cells on port buffers (*Implementation flow*, section Back end).
The clock mux path is the falling-edge synchronizer's second stage to the
gate enable of its side, a half-period path by design (476 ps at ddr8400).

Conclusion
----------

No group needs an RTL change. The release 2.2 goals (*Implementation flow*,
section Release 2.2 goals) were set from these figures: repair against 952 ps
in synthesis, placement and the tree step, and setup repair in the tree step
before the delay cells are freed, so that the ``axi_`` group regains its port
buffers.
