# views for chip integration, written from the routed layout as it stands
ifndef BACKEND_RESULTS
include flow/backend.mk
endif

HANDOFF = build/handoff
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS ?= 4
HANDOFF_CPUS ?=
HANDOFF_PIN = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_RUN = $(HANDOFF_PIN) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_init -exit

# The layout is named from the project's root, while the back end names its own targets by
# absolute paths. Make then takes these files by their dates alone and never remakes a
# finished layout from its sources. Only a missing file calls the back end, once.
HANDOFF_LAYOUT ?= $(patsubst $(CURDIR)/%,%,$(BACKEND_RESULTS))
HANDOFF_DEF = $(HANDOFF_LAYOUT)/6_final.def
HANDOFF_GDS = $(HANDOFF_LAYOUT)/6_final.gds
HANDOFF_NETLIST = $(HANDOFF_LAYOUT)/6_final.v
HANDOFF_SPEF = $(HANDOFF_LAYOUT)/6_final.spef
HANDOFF_LAYOUT_FILES = $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)

$(HANDOFF_LAYOUT_FILES) &:
	$(MAKE) --no-print-directory -f flow/backend.mk backend

# the layout is read from its DEF, as sign-off reads it
HANDOFF_LEFS = $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

# corners from the kit's SS, TT and FF sets of the flow's thresholds
# The macros have a typical view only, which serves at every corner.
HANDOFF_CORNERS = slow typical fast
HANDOFF_LIBS_slow = $(FLOW_SLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)
HANDOFF_LIBS_typical = $(subst _SS_nldm,_TT_nldm,$(FLOW_SLOW_CELL_LIBS)) $(FLOW_MACRO_LIBS)
HANDOFF_LIBS_fast = $(subst _SS_nldm,_FF_nldm,$(FLOW_SLOW_CELL_LIBS)) $(FLOW_MACRO_LIBS)
HANDOFF_CORNER_LIBS = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))")

# modes, the main one first
# The timing models are of the main mode, which runs the core from clk_a.
HANDOFF_MODES = ddr8000 ddr6400 scan_shift
HANDOFF_MAIN_MODE = ddr8000
HANDOFF_MAIN_CLOCK = clk_a
HANDOFF_CONSTRAINTS = $(wildcard constraints/*.sdc)
HANDOFF_SDC_HELPER = $(FLOW_SDC_HELPERS)/sdc.tcl

# The block's signals and supply straps end on M7, and the chip's grid crosses it from M8.
HANDOFF_TOP_LAYER = M7

# Some ports have no arc in the main mode's models. scan_mode and scan_en are held by case
# analysis, so scan_clk reaches no register, and axi_rresp is tied to 0.
HANDOFF_UNTIMED = scan_mode scan_en scan_clk axi_rresp[*]

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/lcp_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lcp_$(corner).lib)
HANDOFF_READS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_REPORTS)/sdc_$(mode)_$(corner).txt))
HANDOFF_VIEWS = $(HANDOFF)/lcp.gds $(HANDOFF)/lcp.lef $(HANDOFF)/lcp.v $(HANDOFF)/lcp.spef \
  $(HANDOFF_LIBERTY) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check

HANDOFF_CHECK = $(PYTHON) tests/checks/handoff.py --views $(HANDOFF) --def $(HANDOFF_DEF) \
  --constraints constraints --top $(FLOW_TOP) --top-layer $(HANDOFF_TOP_LAYER) --modes $(HANDOFF_MODES) \
  --main-clock $(HANDOFF_MAIN_CLOCK) --corners $(HANDOFF_CORNERS) --untimed '$(HANDOFF_UNTIMED)'

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS)
	$(HANDOFF_CHECK)

# the check alone, on views that are already written
handoff-check:
	$(HANDOFF_CHECK)

# layout, netlist and parasitics as the back end wrote them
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
$(HANDOFF)/lcp.lef: $(HANDOFF_DEF) flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_LOGS)
	@echo "abstract $@"
	@HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LEF_OUT=$@ HANDOFF_TOP_LAYER=$(HANDOFF_TOP_LAYER) \
	  $(HANDOFF_RUN) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }

# one constraint file a mode, measured on the layout at every corner
$(HANDOFF)/lcp_%.sdc: constraints/%.sdc $(HANDOFF_CONSTRAINTS) $(HANDOFF_DEF) $(HANDOFF_SPEF) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_REPORTS)
	@echo "constraints $@"
	@HANDOFF_MODE_SDC=$< HANDOFF_SDC_OUT=$@ HANDOFF_CLOCKS_OUT=$(HANDOFF_REPORTS)/clocks_$*.txt \
	  HANDOFF_SDC_HELPER=$(HANDOFF_SDC_HELPER) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_CORNER_LIBS) \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }

# one timing model a corner, each in a session with that corner alone
$(HANDOFF)/lcp_%.lib: $(HANDOFF)/lcp_$(HANDOFF_MAIN_MODE).sdc $(HANDOFF_DEF) $(HANDOFF_SPEF) flow/handoff_model.tcl
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "$*: no corner of that name"; exit 1; }
	mkdir -p $(HANDOFF_LOGS)
	@echo "timing model $@"
	@HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$< HANDOFF_LIB_OUT=$@ HANDOFF_TOP=$(FLOW_TOP) \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(HANDOFF_RUN) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }

# each written constraint file read alone at each corner, for the check
define handoff_read
$(HANDOFF_REPORTS)/sdc_$(1)_$(2).txt: $(HANDOFF)/lcp_$(1).sdc $(HANDOFF_DEF) $(HANDOFF_SPEF) flow/handoff_read.tcl
	@echo "constraints $$< read at $(2)"
	@HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_SDC=$$< HANDOFF_REPORT=$$@ \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(HANDOFF_RUN) flow/handoff_read.tcl > $(HANDOFF_LOGS)/read_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/read_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_read,$(mode),$(corner)))))
