# views for chip integration, written from the routed layout as it stands
ifndef BACKEND_RESULTS
include flow/backend.mk
endif

HANDOFF ?= build/handoff
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS ?= 4
HANDOFF_CPUS ?=
HANDOFF_PIN = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_RUN = $(HANDOFF_PIN) $(PLACE_ROUTE) -threads $(HANDOFF_THREADS) -no_init -exit
TCLSH ?= tclsh

# The layout is named from the project's root, while the back end names its own targets by
# absolute paths. Make then takes these files by their dates alone and never remakes a
# finished layout from its sources. Only a missing file of the back end's own results calls
# the back end, once. A layout given elsewhere is taken as it is.
HANDOFF_BACKEND_LAYOUT = $(patsubst $(CURDIR)/%,%,$(BACKEND_RESULTS))
HANDOFF_LAYOUT ?= $(HANDOFF_BACKEND_LAYOUT)
HANDOFF_DEF = $(HANDOFF_LAYOUT)/6_final.def
HANDOFF_GDS = $(HANDOFF_LAYOUT)/6_final.gds
HANDOFF_NETLIST = $(HANDOFF_LAYOUT)/6_final.v
HANDOFF_SPEF = $(HANDOFF_LAYOUT)/6_final.spef
HANDOFF_LAYOUT_FILES = $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)

ifeq ($(HANDOFF_LAYOUT),$(HANDOFF_BACKEND_LAYOUT))
$(HANDOFF_LAYOUT_FILES) &:
	$(MAKE) --no-print-directory -f flow/backend.mk backend
endif

# the layout is read from its DEF, as sign-off reads it
HANDOFF_LEFS = $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

# corners from the kit's SS, TT and FF sets of the flow's thresholds
# The macros have a typical view only, which serves at every corner.
HANDOFF_CORNERS = slow typical fast
HANDOFF_LIBS_slow = $(FLOW_SLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)
HANDOFF_LIBS_typical = $(subst _SS_nldm,_TT_nldm,$(FLOW_SLOW_CELL_LIBS)) $(FLOW_MACRO_LIBS)
HANDOFF_LIBS_fast = $(subst _SS_nldm,_FF_nldm,$(FLOW_SLOW_CELL_LIBS)) $(FLOW_MACRO_LIBS)

# The slow and fast models take the macros' typical view, so their macro arcs are estimates.
HANDOFF_ESTIMATE_slow = yes
HANDOFF_ESTIMATE_fast = yes
HANDOFF_LIB_NOTE = $(strip $(if $(HANDOFF_ESTIMATE_$(2)),\
  Estimate: the $(2) corner of the cells with the typical view of the SRAM macros and its derate in the constraints.))

# modes, and the mode and corner of each timing model
# Shift is timed by the chip for the scan chains that pass through the block, at the slow corner.
HANDOFF_MODES = ddr8400 ddr8000 ddr6400 scan_shift
HANDOFF_MODELS = ddr8400:slow ddr8400:typical ddr8400:fast ddr8000:slow ddr8000:typical ddr8000:fast ddr6400:slow ddr6400:typical ddr6400:fast scan_shift:slow
HANDOFF_CONSTRAINTS = constraints
HANDOFF_GROUPS = dfi0_ dfi1_ sch_ host_ axi_ scan_
HANDOFF_TIMED_GROUPS = axi_
HANDOFF_TOLERANCE_PS = 10

# the chip's own cfg_clk, read from the notes' Tcl block of each functional mode
HANDOFF_NOTES = doc/integration.rst

# The block's signals and supply straps end on M7, and the chip's grid crosses it from M8.
HANDOFF_TOP_LAYER = M7

HANDOFF_MODEL_NAMES = $(subst :,_,$(HANDOFF_MODELS))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/lcp_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach model,$(HANDOFF_MODEL_NAMES),$(HANDOFF)/lcp_$(model).lib)
HANDOFF_READS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_REPORTS)/read_$(mode)_$(corner).txt))
HANDOFF_CONTEXTS = $(foreach model,$(HANDOFF_MODEL_NAMES),$(HANDOFF_REPORTS)/model_$(model).txt)
HANDOFF_VIEWS = $(HANDOFF)/lcp.gds $(HANDOFF)/lcp.lef $(HANDOFF)/lcp.v $(HANDOFF)/lcp.spef \
  $(HANDOFF_LIBERTY) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-notes-negative pin-edges-negative

# checks of the view check that are known to fail on these views and must still fail there
HANDOFF_LISTED_MISSES ?=

HANDOFF_CHECK_VIEWS = $(PYTHON) tests/checks/handoff.py --views $(HANDOFF) --def $(HANDOFF_DEF) --top $(FLOW_TOP) \
  --top-layer $(HANDOFF_TOP_LAYER) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
  --listed-misses $(HANDOFF_LISTED_MISSES) \
  --groups $(HANDOFF_GROUPS) --timed-groups $(HANDOFF_TIMED_GROUPS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
  --estimates $(foreach corner,$(HANDOFF_CORNERS),$(if $(HANDOFF_ESTIMATE_$(corner)),$(corner)))
HANDOFF_CHECK = $(HANDOFF_CHECK_VIEWS) --models $(HANDOFF_MODELS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS) $(HANDOFF_CONTEXTS)
	$(HANDOFF_CHECK)

# the check alone, on views that are already written
handoff-check:
	$(HANDOFF_CHECK)

# layout, netlist and parasitics as the back end wrote them; the kit has one set of extraction
# rules, so one parasitics file serves every corner
$(HANDOFF)/lcp.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/lcp.v: $(HANDOFF_NETLIST)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/lcp.spef: $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF)
	cp $< $@

# abstract
$(HANDOFF)/lcp.lef: $(HANDOFF_DEF) flow/handoff_lef.tcl flow/handoff_lef.py
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "abstract $@"
	@HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_TOP_LAYER=$(HANDOFF_TOP_LAYER) \
	  HANDOFF_LEF_RAW=$(HANDOFF_WORK)/abstract.lef HANDOFF_LEF_FACTS=$(HANDOFF_WORK)/abstract.txt \
	  $(HANDOFF_RUN) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	$(PYTHON) flow/handoff_lef.py --raw $(HANDOFF_WORK)/abstract.lef --facts $(HANDOFF_WORK)/abstract.txt \
	  --top $(FLOW_TOP) --out $@.tmp
	mv $@.tmp $@

# each mode's committed constraints run at each corner, with their commands and clock arrivals kept
define handoff_record
$(HANDOFF_WORK)/record_$(1)_$(2).txt: $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) $(HANDOFF_DEF) $(HANDOFF_SPEF) \
    flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "constraints of $(1) run at $(2)"
	@HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) SIGNOFF_ROLE=$(2) \
	  HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS)/$(1).sdc HANDOFF_RECORD=$$@ \
	  $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/record_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/record_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_record,$(mode),$(corner)))))

# one constraint file a mode, with one reference register a clock for every corner
$(HANDOFF)/lcp_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/record_%_$(corner).txt) \
    flow/handoff_sdc_write.tcl
	@echo "constraints $@"
	@HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDC_OUT=$@ \
	  HANDOFF_RECORDS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/record_$*_$(corner).txt)" \
	  $(TCLSH) flow/handoff_sdc_write.tcl

# Each written file is read alone at each corner, with the block's own timing at its port groups.
# Where a model of that mode and corner is asked for, the same session writes it.
define handoff_read
$(HANDOFF_REPORTS)/read_$(1)_$(2).txt $(HANDOFF_WORK)/pins_$(1)_$(2).sdc \
    $(if $(filter $(1):$(2),$(HANDOFF_MODELS)),$(HANDOFF)/lcp_$(1)_$(2).lib) &: \
    $(HANDOFF)/lcp_$(1).sdc $(HANDOFF_DEF) $(HANDOFF_SPEF) flow/handoff_read.tcl flow/handoff_ports.tcl
	mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "constraints $(HANDOFF)/lcp_$(1).sdc read at $(2)$(if $(filter $(1):$(2),$(HANDOFF_MODELS)), with its model)"
	@HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF)/lcp_$(1).sdc HANDOFF_TOP=$(FLOW_TOP) HANDOFF_CORNER=$(2) \
	  HANDOFF_REPORT=$(HANDOFF_REPORTS)/read_$(1)_$(2).txt HANDOFF_PINS_SDC=$(HANDOFF_WORK)/pins_$(1)_$(2).sdc \
	  HANDOFF_GROUPS="$(HANDOFF_GROUPS)" \
	  HANDOFF_LIB_OUT=$(if $(filter $(1):$(2),$(HANDOFF_MODELS)),$(HANDOFF)/lcp_$(1)_$(2).lib) \
	  HANDOFF_LIB_NOTE="$(call HANDOFF_LIB_NOTE,$(1),$(2))" \
	  $(HANDOFF_RUN) flow/handoff_read.tcl > $(HANDOFF_LOGS)/read_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/read_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_read,$(mode),$(corner)))))

# Each model is timed as one instance, with the block's constraints stated at its pins and the
# notes' cfg_clk. With no notes file, cfg_clk is made as the model states it.
handoff_mode = $(firstword $(subst :, ,$(foreach model,$(HANDOFF_MODELS),$(if $(filter $(1),$(subst :,_,$(model))),$(model)))))
define handoff_context
@HANDOFF_TOP=$(FLOW_TOP) HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_MODEL=$(HANDOFF)/lcp_$(1).lib \
  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_PINS_SDC=$(HANDOFF_WORK)/pins_$(1).sdc HANDOFF_NOTES="$(4)" \
  HANDOFF_CONTEXT_NETLIST=$(2)/context_$(1).v HANDOFF_CONTEXT_SDC=$(2)/context_$(1).sdc \
  HANDOFF_REPORT=$(3) HANDOFF_GROUPS="$(HANDOFF_GROUPS)" \
  $(HANDOFF_RUN) flow/handoff_context.tcl > $(5) 2>&1 \
  || { tail -20 $(5); exit 1; }
endef

$(HANDOFF_REPORTS)/model_%.txt: $(HANDOFF)/lcp_%.lib $(HANDOFF_WORK)/pins_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_NOTES) \
    flow/handoff_context.tcl flow/handoff_ports.tcl
	@echo "timing model $< in context"
	$(call handoff_context,$*,$(HANDOFF_WORK),$@,$(HANDOFF_NOTES),$(HANDOFF_LOGS)/model_$*.log)

# One model timed without the notes' cfg_clk. The check must then fail on that model's axi_
# group alone, by more than the tolerance, and a crash or a pass fails this target.
HANDOFF_NEGATIVE = ddr8400:slow
HANDOFF_NEGATIVE_NAME = $(subst :,_,$(HANDOFF_NEGATIVE))
HANDOFF_NEGATIVE_DIR = $(HANDOFF_WORK)/without_notes
HANDOFF_NEGATIVE_REPORT = $(HANDOFF_NEGATIVE_DIR)/model_$(HANDOFF_NEGATIVE_NAME).txt
handoff_space = $(subst ,, )
handoff_either = $(subst $(handoff_space),|,$(strip $(1)))

handoff-notes-negative: $(HANDOFF_VIEWS) $(HANDOFF_READS) $(HANDOFF_CONTEXTS)
	rm -rf $(HANDOFF_NEGATIVE_DIR)
	mkdir -p $(HANDOFF_NEGATIVE_DIR)
	@echo "timing model $(HANDOFF)/lcp_$(HANDOFF_NEGATIVE_NAME).lib in context, without the notes"
	$(call handoff_context,$(HANDOFF_NEGATIVE_NAME),$(HANDOFF_NEGATIVE_DIR),$(HANDOFF_NEGATIVE_REPORT),,$(HANDOFF_NEGATIVE_DIR)/model.log)
	! $(HANDOFF_CHECK_VIEWS) --models $(HANDOFF_NEGATIVE) --model-reports $(HANDOFF_NEGATIVE_DIR) \
	  > $(HANDOFF_NEGATIVE_DIR)/check.txt
	grep -A14 '^FAIL timing model of ' $(HANDOFF_NEGATIVE_DIR)/check.txt
	grep -Eq '^[0-9]+ passed, 1 failed' $(HANDOFF_NEGATIVE_DIR)/check.txt
	grep -Eq '^ +($(call handoff_either,$(HANDOFF_TIMED_GROUPS))) (setup|hold): the model gives .* ps apart$$' \
	  $(HANDOFF_NEGATIVE_DIR)/check.txt
	! grep -E '^ +($(call handoff_either,$(filter-out $(HANDOFF_TIMED_GROUPS),$(HANDOFF_GROUPS)))) (setup|hold):' \
	  $(HANDOFF_NEGATIVE_DIR)/check.txt

# The edge rule on a copy of the abstract whose notch pins stand 0.22 um inside the notch, as
# releases 1.0 and 1.1 had them. The check must fail there on exactly the moved pins.
HANDOFF_INSIDE = $(HANDOFF_WORK)/notch_inside
pin-edges-negative: $(HANDOFF)/lcp.lef $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_INSIDE)
	$(PYTHON) tests/checks/shift_pins.py --lef $(HANDOFF)/lcp.lef --out $(HANDOFF_INSIDE)/lcp.lef \
	  --moved $(HANDOFF_INSIDE)/moved.txt --move 'sch_*' 0 -0.22 --move clk_a 0 -0.22 --move clk_b 0 -0.22 \
	  --move scan_clk 0 -0.22 --move 'axi_*' -0.22 0
	! $(PYTHON) tests/checks/pin_edges.py --lef $(HANDOFF_INSIDE)/lcp.lef --def $(HANDOFF_DEF) --top $(FLOW_TOP) \
	  > $(HANDOFF_INSIDE)/pin_edges.txt
	tail -1 $(HANDOFF_INSIDE)/pin_edges.txt
	sed -n 's/^off edge: \([^ ]*\) .*/\1/p' $(HANDOFF_INSIDE)/pin_edges.txt | sort > $(HANDOFF_INSIDE)/named.txt
	sort $(HANDOFF_INSIDE)/moved.txt | diff - $(HANDOFF_INSIDE)/named.txt \
	  || { echo "the check names other pins than the moved ones"; exit 1; }
