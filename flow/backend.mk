# stages after placement: clock tree, global route, detailed route, finish
ifndef FLOW_ORFS_RESULTS
include flow/flow.mk
endif

BACKEND_BUILD ?= build/backend
BACKEND_ABS = $(abspath $(BACKEND_BUILD))
BACKEND_THREADS ?= 8
BACKEND_CPUS ?=
BACKEND_PIN = $(if $(BACKEND_CPUS),taskset -c $(BACKEND_CPUS))
OPENROAD ?= openroad

# the placement that the stages start from, and the floorplan settings it was made with
BACKEND_PLACED ?= $(FLOW_ORFS_RESULTS)
BACKEND_FLOW_BUILD ?= $(FLOW_BUILD)

BACKEND_WORK = $(BACKEND_ABS)/orfs
BACKEND_RESULTS = $(BACKEND_WORK)/results/asap7/lcp/base
BACKEND_REPORTS = $(BACKEND_BUILD)/reports
BACKEND_MAKE = $(BACKEND_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) DESIGN_CONFIG=$(abspath flow/backend_settings.mk) WORK_HOME=$(BACKEND_WORK) \
  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(abspath $(BACKEND_FLOW_BUILD)) \
  FLOW_NETLIST=$(abspath $(BACKEND_FLOW_BUILD)/synth/lcp.v) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(BACKEND_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
BACKEND_COMMON = flow/backend_settings.mk flow/config.mk

.PHONY: backend cts grt route finish gds clock-tree clock-tree-final backend-reports backend-pictures

backend: finish gds backend-reports backend-pictures clock-tree-final

$(BACKEND_RESULTS)/3_place.odb: $(BACKEND_PLACED)/3_place.odb $(BACKEND_PLACED)/3_place.sdc
	mkdir -p $(BACKEND_RESULTS)
	cp $(BACKEND_PLACED)/3_place.sdc $(BACKEND_RESULTS)/3_place.sdc
	cp $(BACKEND_PLACED)/3_place.odb $@

# clock tree, with its repair
cts: $(BACKEND_RESULTS)/4_cts.odb

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(BACKEND_COMMON) flow/snap_tracks.tcl flow/cts_pre.tcl flow/cts.tcl $(FLOW_SDC)
	$(BACKEND_MAKE) do-cts

# global route
grt: $(BACKEND_RESULTS)/5_1_grt.odb

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_COMMON) flow/grt_pre.tcl
	$(BACKEND_MAKE) do-5_1_grt

# detailed route, antennas and fill cells
route: $(BACKEND_RESULTS)/5_route.odb

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb $(BACKEND_COMMON) flow/drt_post.tcl
	$(BACKEND_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# metal fill, the final database, DEF and netlist
finish: $(BACKEND_RESULTS)/6_final.def

$(BACKEND_RESULTS)/6_final.def: $(BACKEND_RESULTS)/5_route.odb
	$(BACKEND_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS, merged with the cells' and macros' layouts
gds: $(BACKEND_RESULTS)/6_final.gds

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.def
	$(BACKEND_MAKE) do-gds

# DEF of a stage's database
$(BACKEND_BUILD)/%.def: $(BACKEND_RESULTS)/%.odb flow/backend_def.tcl
	BACKEND_STAGE=$* BACKEND_DEF_OUT=$(abspath $@) \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/backend_def.tcl RUN_LOG_NAME_STEM=def_$* > /dev/null

# clock tree figures in both rates at both corners
CLOCK_MODES = ddr8000 ddr6400
CLOCK_CORNERS = slow fast
CLOCK_LEFS = $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)
CLOCK_LIBS_slow = $(FLOW_SLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)
CLOCK_LIBS_fast = $(subst _SS_nldm,_FF_nldm,$(FLOW_SLOW_CELL_LIBS)) $(FLOW_MACRO_LIBS)

# one mode at one corner: $(1) mode, $(2) corner, $(3) folder, $(4) DEF, $(5) SPEF or empty
clock_run = CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_LIBS="$(CLOCK_LIBS_$(2))" CLOCK_DEF=$(4) CLOCK_SPEF=$(5) \
  CLOCK_RC=$(ASAP7)/setRC.tcl CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=constraints/$(1).sdc \
  CLOCK_OUT=$(3)/clocks_$(1)_$(2).txt \
  $(BACKEND_PIN) $(OPENROAD) -no_init -no_splash -exit flow/clock_report.tcl > $(3)/clocks_$(1)_$(2).log 2>&1

# every mode and corner side by side, then the judgement: $(1) folder, $(2) DEF, $(3) SPEF or empty
define clock_figures
mkdir -p $(1)
rm -f $(1)/clocks_*.txt
@$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call clock_run,$(mode),$(corner),$(1),$(2),$(3)) & )) wait
$(PYTHON) flow/clock_check.py --dir $(1) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS)
endef

clock-tree: $(BACKEND_BUILD)/4_cts.def flow/clock_report.tcl flow/clock_check.py
	$(call clock_figures,$(BACKEND_REPORTS)/cts,$(abspath $<),)

clock-tree-final: $(BACKEND_RESULTS)/6_final.def flow/clock_report.tcl flow/clock_check.py
	$(call clock_figures,$(BACKEND_REPORTS)/final,$(abspath $<),$(BACKEND_RESULTS)/6_final.spef)

# routed timing of every mode at both corners, one session each, on the final extraction
BACKEND_MODES = ddr8000 ddr6400 scan_shift
BACKEND_TIMING = $(BACKEND_REPORTS)/timing

backend-reports: $(BACKEND_RESULTS)/6_final.def flow/backend_timing.tcl
	mkdir -p $(BACKEND_TIMING)
	rm -f $(BACKEND_TIMING)/timing_*.txt
	@$(foreach mode,$(BACKEND_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  BACKEND_MODE=$(mode) BACKEND_CORNER=$(corner) BACKEND_MODE_SDC=$(abspath $(dir $(FLOW_SDC))$(mode).sdc) \
	  BACKEND_TIMING_OUT=$(abspath $(BACKEND_TIMING))/timing_$(mode)_$(corner).txt \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/backend_timing.tcl RUN_LOG_NAME_STEM=timing_$(mode)_$(corner) \
	  > $(BACKEND_TIMING)/timing_$(mode)_$(corner).log 2>&1 & )) wait
	@for mode in $(BACKEND_MODES); do for corner in $(CLOCK_CORNERS); do \
	  file=$(BACKEND_TIMING)/timing_$${mode}_$${corner}.txt; \
	  test -s $$file || { echo "no timing for $$mode at $$corner"; exit 1; }; \
	  echo $$(cat $$file); \
	done; done

# pictures of the routed layout and of the clock nets
backend-pictures: $(BACKEND_RESULTS)/6_final.def flow/backend_picture.tcl
	mkdir -p $(BACKEND_REPORTS)
	BACKEND_DEF_IN=$(abspath $<) BACKEND_PICTURES=$(abspath $(BACKEND_REPORTS)) QT_QPA_PLATFORM=offscreen \
	  $(BACKEND_MAKE) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/backend_picture.tcl RUN_LOG_NAME_STEM=pictures > /dev/null
