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
  OPENROAD_EXE=$(PLACE_ROUTE) DESIGN_CONFIG=$(abspath flow/backend_settings.mk) WORK_HOME=$(BACKEND_WORK) \
  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(abspath $(BACKEND_FLOW_BUILD)) \
  FLOW_NETLIST=$(abspath $(BACKEND_FLOW_BUILD)/synth/lcp.v) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(BACKEND_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
BACKEND_COMMON = flow/backend_settings.mk flow/config.mk

# keys of the stages, as in flow/flow.mk; the first follows the flow's placement when it is the one used
BACKEND_KEYS = $(BACKEND_BUILD)/keys
BACKEND_CONSTRAINT_FILES = $(sort $(wildcard $(dir $(FLOW_SDC))*.sdc))
BACKEND_KEY_CTS := $(call stage_key,$(BACKEND_KEYS)/cts.key,$(FLOW_SDC) $(FLOW_DONT_USE),\
  $(BACKEND_COMMON) flow/pdn.tcl flow/snap_tracks.tcl flow/cts_pre.tcl flow/cts.tcl $(BACKEND_CONSTRAINT_FILES) \
  $(if $(filter $(FLOW_ORFS_RESULTS),$(BACKEND_PLACED)),$(FLOW_KEY_LAYOUT)))
BACKEND_KEY_GRT := $(call stage_key,$(BACKEND_KEYS)/grt.key,,flow/grt_pre.tcl $(BACKEND_KEY_CTS))
BACKEND_KEY_ROUTE := $(call stage_key,$(BACKEND_KEYS)/route.key,,flow/drt_post.tcl flow/route_markers.tcl $(BACKEND_KEY_GRT))
BACKEND_KEY_IDEAL := $(call stage_key,$(BACKEND_KEYS)/ideal.key,,$(BACKEND_CONSTRAINT_FILES))
BACKEND_KEY_ECO := $(call stage_key,$(BACKEND_KEYS)/eco.key,,flow/eco.tcl flow/eco_timing.tcl flow/route_markers.tcl \
  $(FLOW_CONSTRAINTS) $(BACKEND_KEY_ROUTE))
BACKEND_KEY_FINISH := $(call stage_key,$(BACKEND_KEYS)/finish.key,,$(BACKEND_KEY_ECO))
BACKEND_KEY_DEF := $(call stage_key,$(BACKEND_KEYS)/def.key,,flow/backend_def.tcl)

.PHONY: backend cts grt route eco finish gds clock-tree clock-tree-final backend-reports backend-pictures input-hold \
  timing-groups clock-phase clock-phase-negative

backend: finish gds backend-reports backend-pictures clock-tree-final input-hold

# the placement step writes its constraints beside the database
$(BACKEND_PLACED)/3_place.sdc: $(BACKEND_PLACED)/3_place.odb
	test -s $@

$(BACKEND_RESULTS)/3_place.odb: $(BACKEND_PLACED)/3_place.odb $(BACKEND_PLACED)/3_place.sdc
	mkdir -p $(BACKEND_RESULTS)
	cp $(BACKEND_PLACED)/3_place.sdc $(BACKEND_RESULTS)/3_place.sdc
	cp $(BACKEND_PLACED)/3_place.odb $@

# constraints without the input drivers, for the hold scenes of an ideal PHY driver
BACKEND_CONSTRAINTS = $(abspath $(dir $(FLOW_SDC)))
BACKEND_IDEAL = $(BACKEND_ABS)/constraints_ideal

$(BACKEND_IDEAL)/copied: $(BACKEND_KEY_IDEAL)
	rm -rf $(BACKEND_IDEAL) && mkdir -p $(BACKEND_IDEAL)
	for file in $(BACKEND_CONSTRAINT_FILES); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$file > $(BACKEND_IDEAL)/$$(basename $$file); \
	done
	@grep -q set_driving_cell $(BACKEND_CONSTRAINT_FILES) || { echo "no set_driving_cell in $(BACKEND_CONSTRAINTS)"; exit 1; }
	@! grep -l set_driving_cell $(BACKEND_IDEAL)/*.sdc || { echo "set_driving_cell left in the copies"; exit 1; }
	touch $@

BACKEND_SCENES = BACKEND_CONSTRAINTS=$(BACKEND_CONSTRAINTS) BACKEND_IDEAL_CONSTRAINTS=$(BACKEND_IDEAL)

# clock tree, with its repair
cts: $(BACKEND_RESULTS)/4_cts.odb

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(BACKEND_IDEAL)/copied $(BACKEND_KEY_CTS)
	$(BACKEND_SCENES) $(BACKEND_MAKE) do-cts

# global route
grt: $(BACKEND_RESULTS)/5_1_grt.odb

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_KEY_GRT)
	$(BACKEND_MAKE) do-5_1_grt

# detailed route, antennas and fill cells
route: $(BACKEND_RESULTS)/5_route.odb

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb $(BACKEND_KEY_ROUTE)
	$(BACKEND_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# last repair on the routed wires, with the router run again on the nets it touched
eco: $(BACKEND_RESULTS)/5_4_eco.odb

$(BACKEND_RESULTS)/5_4_eco.odb: $(BACKEND_RESULTS)/5_route.odb $(BACKEND_IDEAL)/copied $(BACKEND_KEY_ECO)
	mkdir -p $(BACKEND_REPORTS)
	$(BACKEND_SCENES) ECO_REPORT=$(abspath $(BACKEND_REPORTS))/eco.txt \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(BACKEND_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(BACKEND_BUILD)/eco.log; exit 1; }
	column -t $(BACKEND_REPORTS)/eco.txt

# The final database, DEF, netlist and parasitics are written from the ECO's result. Metal fill
# is off on this platform, so the ECO's database stands as the fill stage's.
finish: $(BACKEND_RESULTS)/6_final.def

$(BACKEND_RESULTS)/6_final.def: $(BACKEND_RESULTS)/5_4_eco.odb $(BACKEND_KEY_FINISH)
	cp $(BACKEND_RESULTS)/5_4_eco.odb $(BACKEND_RESULTS)/6_1_fill.odb
	cp $(BACKEND_RESULTS)/5_4_eco.sdc $(BACKEND_RESULTS)/6_1_fill.sdc
	cp $(BACKEND_RESULTS)/5_4_eco.sdc $(BACKEND_RESULTS)/6_final.sdc
	$(BACKEND_MAKE) do-6_report

# GDS, merged with the cells' and macros' layouts
gds: $(BACKEND_RESULTS)/6_final.gds

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.def
	$(BACKEND_MAKE) do-gds

# DEF of a stage's database
$(BACKEND_BUILD)/%.def: $(BACKEND_RESULTS)/%.odb $(BACKEND_KEY_DEF)
	BACKEND_STAGE=$* BACKEND_DEF_OUT=$(abspath $@) \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/backend_def.tcl RUN_LOG_NAME_STEM=def_$* > /dev/null

# clock tree figures in both rates at both corners
CLOCK_MODES = ddr8400 ddr8000 ddr6400
CLOCK_CORNERS = slow fast
CLOCK_LEFS = $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)
CLOCK_LIBS_slow = $(FLOW_SLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)
CLOCK_LIBS_fast = $(subst _SS_nldm,_FF_nldm,$(FLOW_SLOW_CELL_LIBS)) $(FLOW_MACRO_LIBS)

# one mode at one corner: $(1) mode, $(2) corner, $(3) folder, $(4) DEF, $(5) SPEF or empty
clock_run = CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_LIBS="$(CLOCK_LIBS_$(2))" CLOCK_DEF=$(4) CLOCK_SPEF=$(5) \
  CLOCK_RC=$(ASAP7)/setRC.tcl CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=constraints/$(1).sdc \
  CLOCK_OUT=$(3)/clocks_$(1)_$(2).txt \
  $(BACKEND_PIN) $(OPENROAD) -no_init -no_splash -exit flow/clock_report.tcl > $(3)/clocks_$(1)_$(2).log 2>&1

BACKEND_KEY_CLOCKS := $(call stage_key,$(BACKEND_KEYS)/clocks.key,$(CLOCK_MODES) $(CLOCK_CORNERS),\
  flow/clock_report.tcl flow/clock_check.py $(FLOW_CONSTRAINTS))

# every mode and corner side by side, then the judgement: $(1) folder, $(2) DEF, $(3) SPEF or empty
define clock_figures
mkdir -p $(1)
rm -f $(1)/clocks_*.txt $(1)/check.txt
@$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call clock_run,$(mode),$(corner),$(1),$(2),$(3)) & )) wait
$(PYTHON) flow/clock_check.py --dir $(1) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) > $(1)/check.tmp \
  || { cat $(1)/check.tmp; exit 1; }
mv $(1)/check.tmp $(1)/check.txt
cat $(1)/check.txt
endef

clock-tree: $(BACKEND_REPORTS)/cts/check.txt

$(BACKEND_REPORTS)/cts/check.txt: $(BACKEND_BUILD)/4_cts.def $(BACKEND_KEY_CLOCKS)
	$(call clock_figures,$(BACKEND_REPORTS)/cts,$(abspath $<),)

clock-tree-final: $(BACKEND_REPORTS)/final/check.txt

$(BACKEND_REPORTS)/final/check.txt: $(BACKEND_RESULTS)/6_final.def $(BACKEND_KEY_CLOCKS)
	$(call clock_figures,$(BACKEND_REPORTS)/final,$(abspath $<),$(BACKEND_RESULTS)/6_final.spef)

# shortest core_clk high and low phase at every clock pin, in each functional mode at both
# corners, held to 450 ps plus the allowance that the integration notes give the chip
PHASE_NOTES ?= doc/integration.rst
PHASE_REPORTS = $(BACKEND_REPORTS)/phase
BACKEND_KEY_PHASE := $(call stage_key,$(BACKEND_KEYS)/phase.key,$(CLOCK_MODES) $(CLOCK_CORNERS),\
  flow/clock_phase.tcl $(FLOW_CONSTRAINTS))

# one mode at one corner: $(1) mode, $(2) corner, $(3) folder
phase_run = CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_LIBS="$(CLOCK_LIBS_$(2))" CLOCK_DEF=$(abspath $(BACKEND_RESULTS)/6_final.def) \
  CLOCK_SPEF=$(abspath $(BACKEND_RESULTS)/6_final.spef) CLOCK_RC=$(ASAP7)/setRC.tcl CLOCK_MODE=$(1) CLOCK_CORNER=$(2) \
  CLOCK_SDC=constraints/$(1).sdc CLOCK_OUT=$(3)/phase_$(1)_$(2).txt \
  $(BACKEND_PIN) $(OPENROAD) -no_init -no_splash -exit flow/clock_phase.tcl > $(3)/phase_$(1)_$(2).log 2>&1

$(PHASE_REPORTS)/figures.txt: $(BACKEND_RESULTS)/6_final.def $(BACKEND_KEY_PHASE)
	mkdir -p $(PHASE_REPORTS)
	rm -f $(PHASE_REPORTS)/phase_*.txt $@
	@$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call phase_run,$(mode),$(corner),$(PHASE_REPORTS)) & )) wait
	grep -h '^shortest_\|^mode\|^corner' $(PHASE_REPORTS)/phase_*.txt > $@.tmp
	mv $@.tmp $@

clock-phase: $(PHASE_REPORTS)/figures.txt
	$(PYTHON) flow/phase_check.py --dir $(PHASE_REPORTS) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) \
	  --notes $(PHASE_NOTES)

# The same check with each allowance of the notes raised 5 ps beyond what the layout gives. It
# must fail in every mode.
PHASE_NEGATIVE = $(BACKEND_ABS)/phase_negative
clock-phase-negative: $(PHASE_REPORTS)/figures.txt
	mkdir -p $(PHASE_NEGATIVE)
	$(PYTHON) flow/phase_check.py --dir $(PHASE_REPORTS) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) \
	  --notes $(PHASE_NOTES) --raise 5 > $(PHASE_NEGATIVE)/check.txt; test $$? -eq 1
	cat $(PHASE_NEGATIVE)/check.txt
	test $$(grep -c '^FAIL ' $(PHASE_NEGATIVE)/check.txt) -ge $(words $(CLOCK_MODES))

# routed timing of every mode at both corners, one session each, on the final extraction
BACKEND_MODES = ddr8400 ddr8000 ddr6400 scan_shift
BACKEND_TIMING = $(BACKEND_REPORTS)/timing
BACKEND_KEY_TIMING := $(call stage_key,$(BACKEND_KEYS)/timing.key,$(BACKEND_MODES) $(CLOCK_CORNERS),\
  flow/backend_timing.tcl $(FLOW_CONSTRAINTS))

backend-reports: $(BACKEND_TIMING)/summary.txt

$(BACKEND_TIMING)/summary.txt: $(BACKEND_RESULTS)/6_final.def $(BACKEND_KEY_TIMING)
	mkdir -p $(BACKEND_TIMING)
	rm -f $(BACKEND_TIMING)/timing_*.txt $@
	@$(foreach mode,$(BACKEND_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  BACKEND_MODE=$(mode) BACKEND_CORNER=$(corner) BACKEND_MODE_SDC=$(abspath $(dir $(FLOW_SDC))$(mode).sdc) \
	  BACKEND_TIMING_OUT=$(abspath $(BACKEND_TIMING))/timing_$(mode)_$(corner).txt \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/backend_timing.tcl RUN_LOG_NAME_STEM=timing_$(mode)_$(corner) \
	  > $(BACKEND_TIMING)/timing_$(mode)_$(corner).log 2>&1 & )) wait
	@for mode in $(BACKEND_MODES); do for corner in $(CLOCK_CORNERS); do \
	  file=$(BACKEND_TIMING)/timing_$${mode}_$${corner}.txt; \
	  test -s $$file || { echo "no timing for $$mode at $$corner"; exit 1; }; \
	  echo $$(cat $$file); \
	done; done > $@.tmp
	mv $@.tmp $@
	cat $@

# the same timing split by path group, with the flow's extraction or with the SPEF of each corner
# named in GROUPS_SPEF_slow and GROUPS_SPEF_fast
BACKEND_GROUPS ?= $(BACKEND_REPORTS)/groups
BACKEND_KEY_GROUPS := $(call stage_key,$(BACKEND_KEYS)/groups.key,$(BACKEND_MODES) $(CLOCK_CORNERS),\
  flow/timing_groups.tcl $(FLOW_CONSTRAINTS))

timing-groups: $(BACKEND_GROUPS)/summary.txt

$(BACKEND_GROUPS)/summary.txt: $(BACKEND_RESULTS)/6_final.def $(BACKEND_KEY_GROUPS)
	mkdir -p $(BACKEND_GROUPS)
	rm -f $(BACKEND_GROUPS)/groups_*.txt $@
	@$(foreach mode,$(BACKEND_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  BACKEND_MODE=$(mode) BACKEND_CORNER=$(corner) BACKEND_MODE_SDC=$(abspath $(dir $(FLOW_SDC))$(mode).sdc) \
	  GROUPS_SPEF=$(GROUPS_SPEF_$(corner)) GROUPS_OUT=$(abspath $(BACKEND_GROUPS))/groups_$(mode)_$(corner).txt \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_groups.tcl RUN_LOG_NAME_STEM=groups_$(mode)_$(corner) \
	  > $(BACKEND_GROUPS)/groups_$(mode)_$(corner).log 2>&1 & )) wait
	@for mode in $(BACKEND_MODES); do for corner in $(CLOCK_CORNERS); do \
	  file=$(BACKEND_GROUPS)/groups_$${mode}_$${corner}.txt; \
	  test -s $$file || { echo "no group timing for $$mode at $$corner"; exit 1; }; \
	  cat $$file; \
	done; done > $@.tmp
	mv $@.tmp $@
	cat $@

# Hold from the inputs at the fast corner, with the PHY's driver and with an ideal one, for each
# rate in a session of its own
BACKEND_INPUT_RATES = ddr8400 ddr8000 ddr6400
BACKEND_INPUTS = $(BACKEND_REPORTS)/inputs
BACKEND_KEY_INPUTS := $(call stage_key,$(BACKEND_KEYS)/inputs.key,$(BACKEND_INPUT_RATES),\
  flow/eco_inputs.tcl $(FLOW_CONSTRAINTS))

# $(1) stage, $(2) its database, $(3) its parasitics or empty for an extraction, $(4) the target that writes them
define input_hold
$(BACKEND_INPUTS)/$(1).txt: $(4) $(BACKEND_IDEAL)/copied $(BACKEND_KEY_INPUTS)
	mkdir -p $(BACKEND_INPUTS)
	rm -f $(BACKEND_INPUTS)/$(1)_*.txt $$@
	@$$(foreach rate,$(BACKEND_INPUT_RATES),$$(foreach driver,phy ideal,\
	  INPUTS_DB=$(BACKEND_RESULTS)/$(2) INPUTS_SPEF=$(3) INPUTS_RATE=$$(rate) INPUTS_DRIVER=$$(driver) \
	  INPUTS_SDC=$$(if $$(filter ideal,$$(driver)),$(BACKEND_IDEAL),$(BACKEND_CONSTRAINTS))/$$(rate).sdc \
	  INPUTS_OUT=$(abspath $(BACKEND_INPUTS))/$(1)_$$(rate)_$$(driver).txt \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_inputs.tcl RUN_LOG_NAME_STEM=inputs_$(1)_$$(rate)_$$(driver) \
	  > $(BACKEND_INPUTS)/$(1)_$$(rate)_$$(driver).log 2>&1 & )) wait
	@for rate in $(BACKEND_INPUT_RATES); do for driver in phy ideal; do \
	  file=$(BACKEND_INPUTS)/$(1)_$$$${rate}_$$$${driver}.txt; \
	  test -s $$$$file || { echo "no input hold for $$$$rate with the $$$$driver driver"; exit 1; }; \
	  cat $$$$file; \
	done; done > $$@.tmp
	mv $$@.tmp $$@
	column -t $$@
endef
$(eval $(call input_hold,route,5_route.odb,,$(BACKEND_RESULTS)/5_route.odb))
$(eval $(call input_hold,final,6_final.odb,$(BACKEND_RESULTS)/6_final.spef,$(BACKEND_RESULTS)/6_final.def))

input-hold: $(BACKEND_INPUTS)/route.txt $(BACKEND_INPUTS)/final.txt

# pictures of the routed layout and of the clock nets
BACKEND_KEY_PICTURES := $(call stage_key,$(BACKEND_KEYS)/pictures.key,,flow/backend_picture.tcl)

backend-pictures: $(BACKEND_REPORTS)/routed.png

$(BACKEND_REPORTS)/routed.png: $(BACKEND_RESULTS)/6_final.def $(BACKEND_KEY_PICTURES)
	mkdir -p $(BACKEND_REPORTS)
	BACKEND_DEF_IN=$(abspath $<) BACKEND_PICTURES=$(abspath $(BACKEND_REPORTS)) QT_QPA_PLATFORM=offscreen \
	  $(BACKEND_MAKE) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/backend_picture.tcl RUN_LOG_NAME_STEM=pictures > /dev/null
	test -s $@ && test -s $(BACKEND_REPORTS)/clock_tree.png

# Hold buffers of the final database by group, at the fast corner with an ideal driver. The
# flow's own mode is used because it leaves scan_en free, so that the buffers on the scan enable
# lie on timed paths, which the rates' modes cut with their case analysis.
BACKEND_HOLD = $(BACKEND_REPORTS)/hold
BACKEND_HOLD_MODE = $(basename $(notdir $(FLOW_SDC)))
BACKEND_KEY_HOLD := $(call stage_key,$(BACKEND_KEYS)/hold.key,$(BACKEND_HOLD_MODE),\
  flow/hold_buffers.tcl $(FLOW_CONSTRAINTS))

.PHONY: hold-buffers

hold-buffers: $(BACKEND_HOLD)/$(BACKEND_HOLD_MODE).tsv

$(BACKEND_HOLD)/$(BACKEND_HOLD_MODE).tsv: $(BACKEND_RESULTS)/6_final.def $(BACKEND_IDEAL)/copied $(BACKEND_KEY_HOLD)
	mkdir -p $(BACKEND_HOLD)
	rm -f $@
	HOLD_DB=$(BACKEND_RESULTS)/6_final.odb HOLD_SDC=$(BACKEND_IDEAL)/$(BACKEND_HOLD_MODE).sdc HOLD_OUT=$(abspath $@) \
	  $(BACKEND_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_$(BACKEND_HOLD_MODE) \
	  > $(BACKEND_HOLD)/$(BACKEND_HOLD_MODE).log 2>&1 || { tail -20 $(BACKEND_HOLD)/$(BACKEND_HOLD_MODE).log; exit 1; }
	column -t $@
