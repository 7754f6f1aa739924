Run 017: release 2.1, layouts with the register clock gates and hold at its cause
================================================================================

Five development layouts were made of the gated RTL (commit e085dc4), each
from the same synthesis (52,928 cells against release 2.0's 53,541), to judge
the gates and three changes of the hold repair. Each went through ``make
backend`` to GDS except the fourth, which was stopped at the clock tree. The
hold buffers were counted with ``make hold-buffers``. The power was run with
``signoff run --only power,ir`` on the second layout only.

Outline
-------

The first layout stopped at the ECO with 532 router markers on M4 along the
west edge of ``u_reorder.g_low[1]``, and the extractor refused the shorts
(``RCX-0577 68 faults of the layout``). The floorplan sizes the outline from
the synthesized netlist, and the gated netlist, 613 cells smaller, gave W
247.104 by H 154.440 um, which moved the reorder macros to x positions that
the grid and tracks had never been checked at. The outline is now frozen at
its RTL-freeze size of 248.832 by 155.520 um (commit 4f05ac1), which the
chip's abstract holds, and the floorplan of release 2.0's netlist is
unchanged by it. All layouts below use it.

Gates in the tree
-----------------

The tree builder balances each register gate as a sink and builds a subtree
below it. With the gates alone (layout A, commit 4f05ac1) the tree met every
clock target, but the hold repair grew from release 2.0's 5,297 buffers to
7,970. The gated write queue entries, whose subtree ends 17 ps after the
mean, took 1,255 buffers on the host's write data, and the request queues and
the copied line 692 more, most of them on paths that met hold without them
and fell inside the 15 ps margin. A typical path, from the flow's hold
report at FF with the ideal driver::

    Startpoint: host_wr_data[305] (input port clocked by core_clk)
    Endpoint: u_write_path.g_queue[1].stored[305]$_DFFE_PP_
      117.1 ^ u_write_path.g_queue[1].u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
      176.8 ^ clkbuf_leaf_1__013906_/Y (BUFx12_ASAP7_75t_SL)
      181.9 ^ u_write_path.g_queue[1].stored[305]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      164.9   input external delay (the mean arrival)

Hold attempts
-------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - hold buffers
     - area (um2)
     - setup SS / hold FF (ps)
     - insertion SS, skew (ps)
   * - release 2.0 (run 015)
     - none
     - 5,297
     - 460.1
     - +50.4 / +11.8 (sign-off)
     - 312.4, 42.7
   * - A (4f05ac1)
     - register gates only
     - 7,970
     - 665.3
     - +26.1 / +14.1
     - 329.4, 33.7
   * - B (0bb078d)
     - macro gates fed one tree level earlier, delay cells in hold repair
     - 6,024
     - 415.1
     - +42.1 / +14.2
     - 345.2, 59.9
   * - C (3ba81a6)
     - the buffer behind each macro gate taken out instead, hold margin 5 ps after the tree
     - 5,339
     - 357.2
     - +32.2 / +10.5
     - 326.4, 30.6
   * - D (trial on e1cb1ec)
     - DFI input registers, return buffer gates and write queue gates asked by a pin latency to switch 20 ps early
     - stopped at the tree
     -
     -
     - 334.3 at the tree
   * - E (158bcb8)
     - C, and the macro gates, write queue gates and line gate fed one tree level earlier
     - 4,995
     - 347.5
     - +35.1 / +9.6
     - 350.3, 83.5 (both over their limits)

In B, feeding the 37 macro gates from the level above moved the macro clock
from 14.2 ps after the mean to 21.9 ps before it and took the SRAM write data
buffers from 2,172 to 409, but the gates' wires loaded the upper tree nets and
raised the insertion to 345.2 ps and the register skew to 59.9 ps. The kit's
delay cells (HB1xp67 to HB4xp67) took 4,170 of the 6,024 buffers and cut the
area per buffer from 0.083 um2 in A to 0.069 um2.

In C the tree builder's buffer behind each macro gate was taken out, so the
gate drives its pin alone. The macro clock moved only from 14.2 to 11.6 ps
after the mean, and the write data kept 1,037 buffers. The hold margin after
the tree fell from 15 to 5 ps, the ECO's own margin on extracted wires, and the
ECO then added 1,861 cells. Hold at FF ended at +10.5 ps in the flow's timer.
The DFI read data kept 1,660 buffers, as in every layout, because their cause
is in the constraints that the flow must keep: the input delay of 0 counts from
the mean arrival, and the 5% derate separates the port's early launch from the
register's late capture by about 28 ps with no credit.

D asked the tree builder, through ``set_clock_latency`` on 664 clock pins and
``-latency_as_skew``, to build those pins 20 ps early. The builder answered
``CTS-0922 No skew on purpose: latencies set on pins or ports hide the tree
from the timer`` and built a slower tree (latency 300.2 to 334.3 ps against C's
284.4 to 312.3 ps), so the run was stopped.

E joined the two moves: the buffer behind each macro gate taken out, and the
macro gates, the four write queue gates and the line gate fed from the level
above. It had the fewest hold buffers, but the insertion rose to 350.3 ps in
ddr8000 and 351.7 ps in ddr6400 and the skew to 83.5 ps, so the project's
clock check failed and E was taken back (commit 68b83ba). Layout C is the
tree that release 2.1 keeps.

The goal of at most 2,648 hold buffers and 230.1 um2 is not met after these
three attempts. C's 5,339 buffers are 0.8% more than release 2.0's, in 22%
less area (357.2 against 460.1 um2). The largest groups of C:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - slack built / without (ps)
   * - DFI read data into ``input_data``
     - 1,660 (dfi0 751, dfi1 909)
     - 120.9
     - +15.1 / -31.0
   * - write queue entries ``g_queue[*].stored``
     - 1,038
     - 63.9
     - +13.1 / +1.3
   * - SRAM write data (return buffer and reorder macros)
     - 1,037
     - 66.7
     - +21.5 / -11.7
   * - request queue entries
     - 276
     - 17.7
     - +20.7 / +6.8
   * - copied write line
     - 265
     - 17.0
     - +18.5 / +4.5

What limits them: the DFI inputs by the constraints the flow keeps (minimum
input delay 0 at the mean arrival, the ideal driver at FF, 5% derate with no
credit for a port's launch), the write queue by its gated subtree ending after
the mean while its data comes from a port, and the SRAM write data by the
macro clock still switching after the mean. Each of the last two has a fix in
the tree (E) that the insertion budget did not allow.

Power
-----

Sign-off's power check on layout B, its instance report split by
``flow/ir_split.py``:

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - release 2.0, first
     - B, first
     - release 2.0, held
     - B, held
   * - flip-flops
     - 17.50
     - 11.00
     - 19.55
     - 12.60
   * - clock tree
     - 6.32
     - 4.60
     - 6.89
     - 5.05
   * - combinational
     - 8.97
     - 7.57
     - 13.27
     - 11.58
   * - total
     - 125.67
     - 116.08
     - 203.66
     - 193.24

Flip-flops and tree fell from 23.82 to 15.60 mW in the first phase (34.5%)
and from 26.44 to 17.65 mW in the held phase (33.2%). Sign-off's ir check on B
passed.

Logic checks
------------

``signoff run --only size,equiv,rtl,structure,crossings,constrained,exceptions``
on layout B passed every check run (size, structure, equiv, crossings and rtl;
rtl 752 s). ``--only design,bench,coverage,mutants`` on the gated RTL with
the gating monitor as an extra bench passed: 27 of 30 mutants caught. The
first mutants run, without the extra bench, failed with 25 of 30: two of its
five survivors were enables of the new gates (the lane gate at E4 stuck at 1,
and the unit match in unit 1's E5 enable stuck at 1), which change no output.
The extra bench catches both. The three survivors that remain are in logic
older than the gates:

* ``rtl/lcp_write_path.sv:101``, ``read_half`` stuck at 1 when a write is pending
* ``rtl/lcp_axi.sv:197``, a reset constant of ``full_strobe`` inverted
* ``rtl/lcp_reorder.sv:103``, ``!to_bypass`` stuck at 1 in ``stored_low``

Not run
-------

No whole sign-off, hand-off or own check of the routed layout was run on these
layouts. The power of layouts A, C and E was not run.
