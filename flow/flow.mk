include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_TOP = lcp
FLOW_BUILD = build/flow
FLOW_ABS = $(abspath $(FLOW_BUILD))
FLOW_THREADS ?= 8
FLOW_CPUS ?=
FLOW_PIN = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))
PYTHON ?= python3

# sources and constraints
# the design's own file list, without the macros' models: synthesis takes the macros from Liberty
FLOW_RTL ?= $(filter-out rtl/macros/%,$(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])'))
FLOW_SDC ?= constraints/lcp.sdc
FLOW_SDC_HELPERS = /opt/signoff
CORRECTION_UNITS ?=
FLOW_PARAMETERS = $(if $(CORRECTION_UNITS),CORRECTION_UNITS=$(CORRECTION_UNITS))

# the kit: slow corner for synthesis, both corners for layout
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(ASAP7)/lib/NLDM
FLOW_VTS = L R SL
FLOW_CELL_GROUPS = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
FLOW_SLOW_CELL_LIBS = $(foreach vt,$(FLOW_VTS),$(foreach group,$(FLOW_CELL_GROUPS),\
  $(ASAP7_LIBS)/asap7sc7p5t_$(subst %,$(vt)VT_SS_nldm,$(group))))
FLOW_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32
FLOW_MACRO_LIBS = $(foreach macro,$(FLOW_MACROS),$(ASAP7_LIBS)/$(macro).lib)
FLOW_TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(foreach vt,$(FLOW_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_MACRO_LEFS = $(foreach macro,$(FLOW_MACROS),$(ASAP7)/lef/$(macro).lef)

# DFFHQx4 has no scan twin; the rest is the platform's own list, which the flow would overwrite
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
FLOW_SYNTH = $(FLOW_BUILD)/synth
FLOW_NETLIST = $(FLOW_SYNTH)/lcp.v
FLOW_STAGES = $(FLOW_SYNTH)/stages
FLOW_SYNTH_REPORTS = $(FLOW_SYNTH)/reports
FLOW_SYNTH_LOG = $(FLOW_SYNTH)/synth.log

.PHONY: synth floorplan place equiv early flow cell-counts

# Each stage depends on a key that holds the hash of its sources, its settings and the key of
# the stage before. A key is rewritten only when the hash changes, so that a build folder kept
# over a fresh checkout, where every source has a new date, keeps the stages whose inputs are
# the same. Keys are brought up to date when the makefiles are read, make -n included.
FLOW_KEYS = $(FLOW_BUILD)/keys
STAMP = flow/stamp.sh
# $(1) key file, $(2) settings, $(3) files
stage_key = $(or $(shell $(STAMP) $(1) '$(2)' $(3)),$(error $(1): a file is missing among $(3)))

# the flow's constraint file with the files that it sources from its folder, and every mode's
FLOW_SDC_FILES = $(FLOW_SDC) $(addprefix $(dir $(FLOW_SDC)),$(shell sed -n 's|^source \$$constraints/||p' $(FLOW_SDC))) \
  $(FLOW_SDC_HELPERS)/sdc.tcl
FLOW_CONSTRAINTS = $(sort $(wildcard $(dir $(FLOW_SDC))*.sdc)) $(FLOW_SDC_HELPERS)/sdc.tcl
FLOW_KEY_SYNTH := $(call stage_key,$(FLOW_KEYS)/synth.key,$(FLOW_TOP) $(FLOW_RTL) $(FLOW_PARAMETERS) $(FLOW_SDC) \
  $(FLOW_DONT_USE) $(FLOW_SLOW_CELL_LIBS) $(FLOW_MACRO_LIBS),\
  $(FLOW_RTL) $(FLOW_SDC_FILES) tools/synth.tcl tools/tools.mk flow/flow.mk)

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_KEY_SYNTH)
	$(synthesize)

# floorplan steps sized from the netlist
FLOW_FLOORPLAN = $(FLOW_BUILD)/floorplan

FLOW_KEY_FLOORPLAN := $(call stage_key,$(FLOW_KEYS)/floorplan.key,,flow/floorplan.py $(FLOW_KEY_SYNTH))

$(FLOW_FLOORPLAN)/floorplan.tcl: $(FLOW_NETLIST) $(FLOW_KEY_FLOORPLAN)
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --liberty $(FLOW_SLOW_CELL_LIBS) \
	  --lef $(FLOW_MACRO_LEFS) --out $(FLOW_FLOORPLAN)

# the stock flow, with the synthesized netlist and the constraints as its first results; the
# constraints are sourced where they lie, since they read files beside them
FLOW_ORFS_WORK = $(FLOW_ABS)/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS_WORK)/results/asap7/lcp/base
FLOW_ORFS_LOGS = $(FLOW_ORFS_WORK)/logs/asap7/lcp/base
FLOW_ORFS_REPORTS = $(FLOW_ORFS_WORK)/reports/asap7/lcp/base
FLOW_HOOKS = flow/tapcell.tcl flow/pdn.tcl flow/floorplan_post.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
FLOW_KEY_LAYOUT := $(call stage_key,$(FLOW_KEYS)/layout.key,$(FLOW_SDC) $(FLOW_DONT_USE),\
  flow/config.mk flow/flow.mk $(FLOW_HOOKS) tools/tools.mk $(FLOW_SDC_FILES) $(FLOW_KEY_FLOORPLAN))
FLOW_ORFS_MAKE = $(FLOW_PIN) $(ORFS) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS_WORK) \
  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_ABS) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(FLOW_ORFS_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_FLOORPLAN)/floorplan.tcl $(FLOW_KEY_LAYOUT)
	rm -rf $(FLOW_ORFS_WORK)
	mkdir -p $(FLOW_ORFS_RESULTS)
	echo 'source $(abspath $(FLOW_SDC))' > $(FLOW_ORFS_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

floorplan: $(FLOW_BUILD)/floorplan.def

$(FLOW_ORFS_RESULTS)/2_floorplan.odb: $(FLOW_ORFS_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS_MAKE) floorplan

$(FLOW_BUILD)/floorplan.def: $(FLOW_ORFS_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS_MAKE) 2_floorplan.odb.def > /dev/null
	cp $(FLOW_ORFS_RESULTS)/2_floorplan.odb.def $@

# placement, then the exports that sign-off and the equivalence check read
FLOW_DEF = $(FLOW_BUILD)/placed.def
FLOW_PLACED_NETLIST = $(FLOW_BUILD)/placed.v
FLOW_EQUIV_NETLIST = $(FLOW_BUILD)/placed_functional.v
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_MODES = ddr8400 ddr8000 ddr6400
FLOW_MODE_SDC_ddr8400 ?= constraints/ddr8400.sdc
FLOW_MODE_SDC_ddr8000 ?= constraints/ddr8000.sdc
FLOW_MODE_SDC_ddr6400 ?= constraints/ddr6400.sdc

place: $(FLOW_BUILD)/floorplan.def $(FLOW_DEF) $(FLOW_REPORTS)/paths.txt $(FLOW_REPORTS)/placed.png $(FLOW_REPORTS)/checks.txt

$(FLOW_ORFS_RESULTS)/3_place.odb: $(FLOW_ORFS_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS_MAKE) place

FLOW_KEY_EXPORT := $(call stage_key,$(FLOW_KEYS)/export.key,,flow/export.tcl $(FLOW_KEY_LAYOUT))
FLOW_KEY_PATHS := $(call stage_key,$(FLOW_KEYS)/paths.key,$(FLOW_MODES) $(foreach mode,$(FLOW_MODES),$(FLOW_MODE_SDC_$(mode))),\
  flow/timing.tcl flow/paths.py $(FLOW_CONSTRAINTS) $(FLOW_KEY_EXPORT))
FLOW_KEY_CHECKS := $(call stage_key,$(FLOW_KEYS)/checks.key,,flow/check_flow.py $(FLOW_KEY_EXPORT))
FLOW_KEY_PICTURE := $(call stage_key,$(FLOW_KEYS)/picture.key,,flow/picture.tcl $(FLOW_KEY_EXPORT))

$(FLOW_DEF): $(FLOW_ORFS_RESULTS)/3_place.odb $(FLOW_KEY_EXPORT)
	mkdir -p $(FLOW_REPORTS)
	FLOW_DB=$< FLOW_DEF_OUT=$(abspath $@) FLOW_NETLIST_OUT=$(abspath $(FLOW_PLACED_NETLIST)) \
	  FLOW_FUNCTIONAL_OUT=$(abspath $(FLOW_EQUIV_NETLIST)) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
	  $(FLOW_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl RUN_LOG_NAME_STEM=export > /dev/null

$(FLOW_REPORTS)/paths.txt: $(FLOW_DEF) $(FLOW_KEY_PATHS)
	$(foreach mode,$(FLOW_MODES),\
	  FLOW_DB=$(FLOW_ORFS_RESULTS)/3_place.odb FLOW_MODE=$(mode) \
	  FLOW_MODE_SDC=$(abspath $(FLOW_MODE_SDC_$(mode))) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
	  $(FLOW_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$(mode) > /dev/null &&) true
	$(PYTHON) flow/paths.py $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/timing_$(mode).txt) > $@
	cat $@

$(FLOW_REPORTS)/checks.txt: $(FLOW_DEF) $(FLOW_KEY_CHECKS)
	$(PYTHON) flow/check_flow.py --reports $(FLOW_REPORTS) --logs $(FLOW_ORFS_LOGS) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(FLOW_REPORTS)/placed.png: $(FLOW_DEF) $(FLOW_KEY_PICTURE)
	FLOW_DEF_IN=$(abspath $<) FLOW_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_ORFS_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture > /dev/null

# equivalence of the placed, stitched netlist with the RTL, in functional mode
FLOW_EQUIV_DIR = $(FLOW_BUILD)/equiv
FLOW_EQUIV_REMOVED = scan_out
FLOW_EQUIV_CLOCKS = clk_a clk_b scan_clk
FLOW_EQUIV_CONSTANTS = {scan_en: 0}
FLOW_EQUIV_WALL ?= 1200

equiv: $(FLOW_EQUIV_DIR)/result.txt

FLOW_KEY_EQUIV := $(call stage_key,$(FLOW_KEYS)/equiv.key,$(FLOW_EQUIV_REMOVED) $(FLOW_EQUIV_CLOCKS) $(FLOW_EQUIV_CONSTANTS),\
  tools/scan_liberty.py tools/tools.mk $(FLOW_KEY_EXPORT))

$(FLOW_EQUIV_DIR)/result.txt: $(FLOW_DEF) $(FLOW_KEY_EQUIV)
	$(prove)

# sign-off's early checks on the placed layout
early: $(FLOW_DEF)
	signoff run signoff/lcp.toml --early $(FLOW_DEF) --out $(FLOW_BUILD)/early

flow: place equiv early

# cells and area for each number of correction units, from synthesis and the floorplan sizing
cell-counts:
	for units in 2 3 4; do \
	  $(MAKE) --no-print-directory -f flow/flow.mk CORRECTION_UNITS=$$units FLOW_BUILD=$(FLOW_BUILD)/units$$units \
	    $(FLOW_BUILD)/units$$units/floorplan/floorplan.tcl > /dev/null || exit 1; \
	done
	for units in 2 3 4; do \
	  echo "correction units $$units"; head -5 $(FLOW_BUILD)/units$$units/floorplan/floorplan.txt; \
	done
