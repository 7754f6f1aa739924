# settings of the stages after placement, on top of the placement settings
include $(FLOW_ROOT)/flow/config.mk

# macros and ports are moved onto their tracks ahead of the tree, and the grid is laid again
export BACKEND_PDN_TCL = $(PDN_TCL)

# clock tree
# The tree is built from SLVT BUFx12f above the leaves and BUFx6f at the leaves. BUFx12 delayed
# the falling edge 2.5 ps more than the rising one at each level, which took 15 ps off the low
# phase at SS, and these cells under 1 ps (run 023). BUFx6f at the leaves took the area of the
# tree and its hold buffers back under release 2.2's (run 024). The skew bound keeps the builder
# from spending skew on data paths, which would move the port registers off the mean arrival.
export BACKEND_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export BACKEND_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL
export BACKEND_MACRO_GATE = ICGx4_ASAP7_75t_SL
export BACKEND_PORT_BUFFER = BUFx2_ASAP7_75t_R
export CTS_ARGS = -buf_list $(BACKEND_CLOCK_BUFFER) -root_buf $(BACKEND_CLOCK_BUFFER) \
  -sink_clustering_buffer $(BACKEND_LEAF_BUFFER) -max_skew 30 -max_slew 60 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts.tcl

# repair after the tree runs in the hook, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
# Setup is repaired to zero, as in the ECO. At 952 ps each 5 ps of margin here cost about 30 um2
# of rebuffer cells, which took the final layout over 56% of the L's core, while the flow's and
# sign-off's setup agreed within 3 ps (run 021).
export SETUP_SLACK_MARGIN = 0
# Hold after the tree is repaired to 5 ps, the margin of the ECO on extracted wires. A margin of
# 15 ps padded every path below it, most of them into the gated register groups (run 017).
export HOLD_SLACK_MARGIN = 5
export BACKEND_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# global route
# Clock nets above the leaves go on M6 and M7 with a rule of double spacing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_pre.tcl
export BACKEND_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export BACKEND_TRUNK_LAYERS = M6-M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/drt_post.tcl

# finish
# Static drop is judged at sign-off with the chip's feed points, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ECO on the routed wires
# Scenes are MODE:CORNER, the mode naming its constraint file. The ideal scenes also serve the
# repair after the tree. They time the inputs without the PHY's driver, whose strength is not
# the block's to choose, at both rates.
export BACKEND_ECO_SCENES = lcp:slow lcp:fast ddr6400:fast scan_shift:fast
export BACKEND_IDEAL_SCENES = lcp:fast ddr6400:fast
export BACKEND_ECO_SETUP_MARGIN = 0
export BACKEND_ECO_HOLD_MARGIN = 5
