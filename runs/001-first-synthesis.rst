Run 001: first synthesis and the number of correction units
===========================================================

The whole RTL of commit 9d0c9c3 was synthesized at the slow corner for a
1000 ps clock with each allowed number of correction units (``make
cell-counts``, one synthesis for each value). The count nearest the planned
50,000 cells sets ``CORRECTION_UNITS``.

.. list-table::
   :header-rows: 1

   * - ``CORRECTION_UNITS``
     - cells
     - flip-flops
     - area, macros included (um2)
   * - 2
     - 53,885
     - 12,682
     - 12,819
   * - 3
     - 55,419
     - 12,980
     - 13,047
   * - 4
     - 54,985
     - 13,065
     - 12,985

Two units give the count nearest 50,000, so ``CORRECTION_UNITS`` is 2. Three
units are larger than four because the decoder's hold puts enables on about
1,400 flip-flops of E3 and E4, which a fixed assignment of four units does not
need. The flip-flop count is 40% above the plan's 9,000, mostly in the write
path's four-line queue and line register (about 3,200) and the decoder's
pipeline (about 4,600).

The consequence for the function is that every slot of a failed-device read
takes two rounds, so such a read shows its last line in cycle 13 and
failed-device reads sustain one read per four cycles. Both are within the
specification's limits, and the specification now states them.

Synthesis reported the clock met by its layout estimate with 5 ps to spare at
two units. Its slack by ideal wires, before repair, was -227 ps. Neither
figure is a placed timing result.
