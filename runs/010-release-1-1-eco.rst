Run 010: the error log ECO on release 1.0's database
====================================================

Release 1.1 changes the error log (*Gibbsite-LCP interface*, section Error log
timing) as an ECO. The patch in ``eco/`` goes on a copy of the sources, the
copy is synthesized by the release's script, and ``flow/eco_functional.tcl``
takes the fan-in cones of the 121 changed registers (the three counters and
the ``FIRST_ERROR`` fields) from that netlist into release 1.0's final
database. The run was made in the working build folder on commits between
b37fc6a and 0d28c78, five times, each from the same release 1.0 database of
run 009.

Cones and sweep
---------------

``flow/eco_cones.py`` found 414 cells and 418 nets behind the 121 D pins,
with 159 inputs from 24 registers of the released block (``capture_*``,
the step registers, the AXI clear registers, ``cfg_enable`` and the power-on
synchronizer). The same walk on release 1.0's synthesized netlist found 407
cells. After the D pins moved to the new cones, the sweep removed 386 cells
of the released cones, 358 of synthesis and 28 buffers and resized cells of
the release's repair.

Attempts
--------

The first attempt locked the fill with the released cells, so that the new
cells could only use the sites that the removed ones left::

    [ERROR DPL-0036] Detailed placement failed, 82 sites short

Sign-off's frozen placement item was then run on release 1.0's DEF with one
fill cell deleted, and reported 0 changes, so fill is outside that item. The
stage now removes the fill, legalizes the new cells with every released cell
locked, and places the fill again. The second attempt legalized, but sent
69,735 routed nets to the router, because the lock had changed every cell's
placement status, which the comparison of touched nets reads. The cells are
unlocked before the route now, and 201 nets were routed again. The third
attempt stopped in extraction on 16 open nets, since the repair had resized
four new cells and no route followed. The stage now routes again whenever a
routed net changed.

The fourth attempt completed in 3 minutes with a repair margin of 35 ps. Its
sign-off run without the bench (``--only`` of the layout checks) passed 21
checks, the frozen table among them, and failed two::

    PASS  frozen       7 of 7 items passed, 180 s
            note: placement: frozen.except allows 386 changes
    ERROR equiv        5 of 6 items passed, 979 s
            error registers: 6 of 12721 registers' next states are undecided: u_write_path.dfi1_wrdata[117], ...
    figures: ... setup_slack_ns=0.028139 hold_slack_ns=0.014008 ...

The goals failed only on the bench figures, because the bench was left out.
Setup had fallen from +42.0 to +28.1 ps on the new counter paths, which the
flow's own mode reads about 8 ps better than sign-off. The fifth attempt
repairs the new cones to a margin of 55 ps, which resized cells on 63 nets;
its figures are those of run 011.

Equivalence
-----------

The six undecided registers are bits of the channel 1 write encoder. The
patched copy's synthesis is not a copy of release 1.0's outside the error log
(53,541 cells against 53,868 by synthesis's own count), and it builds the encoder's XOR trees another
way, while the ECO keeps release 1.0's. Sign-off's prover stops at 50,000
conflicts. A configuration with ``patience = 4`` ran the same command with
the same budget, and ABC on the prover's remaining miter with 2,000,000
conflicts had not decided them after 10 minutes. ``make eco1-equiv`` proves
the ECO's netlist equal to the patched RTL with the equivalence checker of
the flow, guided by the patched synthesis's stages::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

It stands in for sign-off's item, which is listed in ``signoff/pending`` as a
fault of the command. Sign-off's rtl check, which compares the same netlist
with the patched RTL, passed.

Layers
------

Release 1.0 has no spare cells, so the change is not metal-only.
``make eco1-layers`` compares the two GDS files layer by layer: 22 of 41
layers differ. Of the 13 layers below M1, 8 changed (GCut, Active, LIG,
LISD, V0, SDT, LVT and SLVT). Well, fin, gate and both selects did not,
because the fill gives every free site the same patterns. M1 to M7 and V1 to
V6 changed with the cells and the new wires.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cells added / removed
     - nets routed again
     - setup, flow's mode at SS
   * - 1
     - legalization failed, fill locked
     - 414 / 386
     - not routed
     - not timed
   * - 2
     - routed clean, every net rerouted
     - 414 / 386
     - 69,735
     - not kept
   * - 3
     - extraction failed on 16 open nets
     - 414 / 386
     - 201
     - not timed
   * - 4, margin 35 ps
     - routed clean, sign-off without the bench: equiv undecided, setup +28.1 ps
     - 414 / 386
     - 1,059 (sign-off)
     - +33.5 ps (release 1.0 +33.5 ps)
   * - 5, margin 55 ps
     - routed clean, run 011
     - 414 / 386
     - see run 011
     - +33.5 ps
