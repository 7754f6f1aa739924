export DESIGN_NAME = lcp
export DESIGN_NICKNAME = lcp
export PLATFORM = asap7

export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# the flow drops SDC_FILE before the clock tree step, which must source the constraints again
export LCP_FLOW_SDC = $(FLOW_SDC)

# cells of all three thresholds, LVT first for flops, taps, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# macros
MACRO_NAMES = fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# both corners are repaired and timed; the macros have a typical view only, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: outline, macros and pins come from flow/floorplan.py
include $(FLOW_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan_post.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/tapcell.tcl
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl

# scan: the clock mux and the first stages of synchronizers keep their plain flip-flops
export FLOW_SCAN_EXCLUDE ?= *.first_stage* u_clocks.u_sync_a.* u_clocks.u_sync_b.*

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export FLOW_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# routing layers for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
