Run 016: release 2.1, register groups and hold buffers of release 2.0
=====================================================================

Release 2.0 (run 015, commit d6582c5) clocks every flip-flop in every cycle.
This run measured, on release 2.0's build, how often each register group
keeps its value and what its clock costs, and where the hold repair put its
buffers and why. The figures set the gating plan (*Gibbsite-LCP
specification*, section Register clock gating) and release 2.1's goals
(*Implementation flow*, section Release 2.1 goals). No layout was made in this
run.

Register groups
---------------

``tests/power/run_register_activity.sh`` runs the locked testbench's workload
run (seed 1) in the simulator with every register group of the synthesized
netlist dumped, 225 groups and 12,682 flip-flops, and counts for each group
the core_clk edges in each workload phase at which no bit changes. The
internal power is that of release 2.0's held phase, summed from sign-off's
instance report of run 015. The simulator draws another random sequence than
sign-off's, so its phase windows differ by about 120 ns from sign-off's, over
the same streams.

.. list-table::
   :header-rows: 1

   * - phase
     - window (ns)
     - core_clk edges
     - edges with dfi0_rddata_valid
     - edges with host_rd_valid
   * - first
     - 559.5 to 4577.6
     - 4,019
     - 2,051
     - 2,063
   * - reordered
     - 4577.6 to 6623.5
     - 2,045
     - 2,000
     - 1,999
   * - held
     - 6624.6 to 8671.5
     - 2,046
     - 2,000
     - 2,000

The first phase holds the 36 latency reads, which run alone, so about half of
its edges are idle. The largest groups:

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - keeps value, first
     - reordered
     - held
     - internal power, held (mW)
   * - ``u_write_path.queue``
     - 2,048
     - 100%
     - 100%
     - 100%
     - 2.474
   * - ``u_request.queue0`` and ``queue1``
     - 1,472
     - 75.2%
     - 51.1%
     - 51.1%
     - 1.723
   * - decoder data stages E3 to E8 (six groups)
     - 3,072
     - 47.4 to 48.6%
     - 2.2%
     - 2.3%
     - 5.42
   * - ``u_reorder.host_rd_data``
     - 512
     - 48.7%
     - 2.2%
     - 2.3%
     - 0.903
   * - ``u_reorder.skid_data``
     - 512
     - 100%
     - 100%
     - 99.95%
     - 0.616
   * - ``u_write_path.line``
     - 512
     - 100%
     - 100%
     - 100%
     - 0.618
   * - ``u_return_buffer0/1.input_data``
     - 640
     - 0%
     - 0%
     - 0%
     - 1.141
   * - ``u_write_path.dfi0/1_wrdata``
     - 640
     - 100%
     - 100%
     - 100%
     - 0.773
   * - ``u_reorder.bypass_low`` and ``bypass_high``
     - 512
     - 48.7%
     - 2.2%
     - 99.8%
     - 0.617
   * - ``u_reorder.status``
     - 256
     - 96.0%
     - 80.3%
     - 98.6%
     - 0.309
   * - correction units, all stages
     - 596
     - 92 to 99.7%
     - 88 to 100%
     - 88 to 100%
     - about 0.70
   * - channel lanes, all stages
     - 296
     - 99.8%
     - 100%
     - 100%
     - about 0.40

Sign-off's instance report of run 015's held phase splits as: flip-flops
19.55 mW (17.95 internal), clock tree 6.75 mW in 300 cells, the 40 clock
gates 0.13 mW, macros 99.95 mW, the rest 13.27 mW. An idle flip-flop is
charged about 1.2 uW of clock pin power, so the clock, not the data, sets a
gated group's saving.

The plan gates the groups that keep their value through most edges of every
phase, and the bypass halves, which keep it in the held phase. The decoder's
data stages and the host output register keep their value in about half of
the first phase's edges only, because of the latency reads, and are left
without gates in release 2.1. Gating them by the slot's valid bit would save
about 3.5 mW more in the first phase. The skid register loads only when the
host stalls, which its gate could see only through ``host_rd_ready``, a
port, so it has none.

Hold buffers
------------

``make hold-buffers`` (new in this run) counts the hold buffers of a final
database by group at the fast corner with the ideal driver, in the flow's
own mode, as run 012 did for release 1.1. The rates' modes tie ``scan_en``
low, which leaves four buffers on the scan enable untimed, so the flow's mode
is used. Release 2.0 holds 5,297 hold buffers (2,755 BUFx2 and 2,537 BUFx4,
all RVT, and 5 BUFx2 LVT), 460.1 um2. The worst hold slack is +11.5 ps as
built and -41.0 ps without them.

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - slack built / without (ps)
   * - DFI read data into ``input_data``
     - 1,906
     - 170.8
     - +11.5 / -37.8
   * - return buffer macros' ``wdata_in``
     - 1,419
     - 127.8
     - +20.5 / -24.1
   * - reorder macros' ``wdata_in``
     - 604
     - 48.2
     - +19.0 / -6.6
   * - region table ``wd_in``
     - 122
     - 10.3
     - +31.2 / -12.8
   * - other macro pins
     - 83
     - 6.8
     -
   * - the rest
     - 1,163
     - 96.2
     -

Causes, from the routed parasitics at FF with the ideal driver. The mean
clock arrival over the 12,602 core_clk sinks is 156.8 ps.

* DFI inputs. The 640 input registers (SDFHx1, 7.8 ps hold) stand at the
  mean arrival. The input delay of 0 counts from the mean, and the 5% derate
  on about 150 ps of clock path separates the early launch from the late
  capture by 28 ps, with no credit because the launch is a port. With 8 ps
  uncertainty and 17.6 ps of input buffer and wire, a typical bit misses hold
  by 26.5 ps (worst 37.7 ps), and the repair to the 15 ps margin put three
  buffers on the average bit.
* SRAM write data. The macro clock passes the ICGx4 port gate (13.5 ps) and
  a BUFx12 that the tree builder puts behind the gate (21.1 ps). The builder
  moves the gate 13 to 33 ps ahead of the mean, but the macro pin still
  switches 22 ps after it, against the views' 50 ps hold.

Estimates of single changes, from the per-endpoint deficits: the macro gates
one tree level earlier would leave about 30 of the 2,023 write data buffers,
and the delay cells (HB1xp67 to HB4xp67, twice the delay per area of BUFx4,
on the platform's don't-use list only through its ``*xp*`` pattern) would
halve the count and area of each group. A 5 ps margin instead of 15 ps
would take about 1,200 buffers off the three large groups. SDFHx4 input
registers (3.1 ps hold) would save fewer buffers' area than they add.

Not run
-------

The estimates were not run through the repair. No layout, sign-off or power
run was made in this run.
