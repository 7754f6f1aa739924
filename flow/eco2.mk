# Release 1.2, the notch pins. A metal-only change on release 1.1's final database: the pins that
# stand inside the notch's edges go onto them, each with a wire on its own layer to join it.
ifndef ECO1_RESULTS
include flow/eco1.mk
endif

ECO2 = build/eco2
ECO2_KEYS = $(ECO2)/keys
ECO2_BACKEND = $(ECO2)/backend
ECO2_WORK = $(abspath $(ECO2_BACKEND))/orfs
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/lcp/base
ECO2_REPORTS = $(ECO2_BACKEND)/reports
ECO2_MAKE = $(subst WORK_HOME=$(BACKEND_WORK),WORK_HOME=$(ECO2_WORK),$(BACKEND_MAKE))
ECO2_KEY_LAYOUT := $(call stage_key,$(ECO2_KEYS)/layout.key,,flow/eco_pins.tcl)

.PHONY: eco2 eco2-backend eco2-handoff
eco2: $(ECO2_RESULTS)/6_1_fill.odb

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_final.def $(ECO2_KEY_LAYOUT)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	ECO_START_DB=$(ECO1_RESULTS)/6_final.odb ECO_OUT_DB=$@ ECO_REPORT=$(abspath $(ECO2_REPORTS))/pins.txt \
	  $(ECO2_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_pins.tcl RUN_LOG_NAME_STEM=eco2 > $(ECO2_BACKEND)/eco.log 2>&1 \
	  || { tail -30 $(ECO2_BACKEND)/eco.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	grep '^pins:' $(ECO2_BACKEND)/eco.log

$(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_MAKE) do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	$(ECO2_MAKE) do-gds

eco2-backend: $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.gds

# hand-off views of release 1.2, where every pin must touch its edge
ECO2_LAYOUT = $(patsubst $(CURDIR)/%,%,$(ECO2_RESULTS))
ECO2_HANDOFF = $(ECO2)/handoff

eco2-handoff: eco2-backend
	$(MAKE) --no-print-directory HANDOFF=$(ECO2_HANDOFF) HANDOFF_LAYOUT=$(ECO2_LAYOUT) HANDOFF_LISTED_MISSES= handoff

# The pin table's edge rule on release 1.1's abstract: it must fail there, on the notch pins alone.
.PHONY: eco2-pin-edges-negative
eco2-pin-edges-negative: eco1-handoff
	mkdir -p $(ECO2_REPORTS)
	! $(PYTHON) tests/checks/pin_edges.py --lef $(ECO1_HANDOFF)/lcp.lef --def $(ECO1_DEF) --top $(FLOW_TOP) \
	  > $(ECO2_REPORTS)/pin_edges_release_1_1.txt
	tail -1 $(ECO2_REPORTS)/pin_edges_release_1_1.txt
	@! grep '^off edge:' $(ECO2_REPORTS)/pin_edges_release_1_1.txt | grep -v -E "off edge: (sch_|axi_|clk_a |clk_b |scan_clk )" \
	  || { echo "pins off an edge other than the notch's"; exit 1; }
	@test $$(grep -c '^off edge:' $(ECO2_REPORTS)/pin_edges_release_1_1.txt) -eq $$(grep -c . $(ECO2_REPORTS)/pins.txt | awk '{print $$1 - 1}') \
	  || { echo "the check names other pins than the $(ECO2_REPORTS)/pins.txt that the ECO moved"; exit 1; }

# The project's own checks of release 1.2's layout. Its netlist is release 1.1's, cell for cell,
# and its pins keep their order along each edge of the L, which sign-off's pin order check reads
# from the die's box alone.
ECO2_DEF = $(ECO2_LAYOUT)/6_final.def
ECO2_FINAL_NETLIST = $(ECO2_LAYOUT)/6_final.v
ECO2_SPEF = $(ECO2_LAYOUT)/6_final.spef
ECO2_CHECKS = $(ECO2)/checks

.PHONY: eco2-final-checks eco2-switch eco2-layers
eco2-final-checks: eco2-backend
	$(PYTHON) tests/checks/check_floorplan.py --def $(ECO2_DEF)
	$(PYTHON) tests/checks/slvt_share.py $(ECO2_DEF)
	cmp $(ECO1_FINAL_NETLIST) $(ECO2_FINAL_NETLIST)
	$(PYTHON) tests/checks/pin_edges.py --def $(ECO2_DEF) --start-def $(ECO1_DEF)
	$(PYTHON) flow/power_sources.py --check signoff/lcp_eco2.toml $(ECO2_DEF)

eco2-switch: eco2-backend
	SWITCH_OUT=$(ECO2_CHECKS)/switch tests/switch/run.sh $(ECO2_FINAL_NETLIST) $(ECO2_SPEF)

# layers whose shapes differ between the GDS of release 1.1 and of release 1.2
eco2-layers: $(ECO1_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_REPORTS)
	$(PYTHON) flow/gds_changes.py --before $(ECO1_RESULTS)/6_final.gds --after $(ECO2_RESULTS)/6_final.gds \
	  --top $(FLOW_TOP) > $(ECO2_REPORTS)/layers.txt
	tail -1 $(ECO2_REPORTS)/layers.txt

# release 1.2's models timed without the notes' cfg_clk, where the axi_ comparison must fail
.PHONY: eco2-notes-negative
eco2-notes-negative: eco2-handoff
	$(MAKE) --no-print-directory HANDOFF=$(ECO2_HANDOFF) HANDOFF_LAYOUT=$(ECO2_LAYOUT) HANDOFF_LISTED_MISSES= \
	  handoff-notes-negative

# release 1.2's power by kind and its cells by threshold voltage, read from the sign-off run of
# make signoff, whose window is the workload's reordered phase
ECO2_SIGNOFF = build/signoff/lcp_eco2

.PHONY: eco2-power-split
eco2-power-split: $(ECO2_RESULTS)/6_final.def
	mkdir -p $(ECO2_REPORTS)
	$(PYTHON) flow/power_split.py --signoff $(ECO2_SIGNOFF) --def $(ECO2_DEF) \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) --macro-lib $(FLOW_MACRO_LIBS) > $(ECO2_REPORTS)/power_split.txt
	cat $(ECO2_REPORTS)/power_split.txt

# the notch's inner corner before and after the ECO
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_RESULTS)/6_final.def
	mkdir -p $(ECO2_REPORTS)
	@$(foreach release,eco1 eco2,\
	  ECO_DEF_IN=$(abspath $($(call eco2_upper,$(release))_DEF)) ECO_PICTURE=$(abspath $(ECO2_REPORTS))/corner_$(release).png \
	  QT_QPA_PLATFORM=offscreen $(ECO2_MAKE) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_pins_picture.tcl RUN_LOG_NAME_STEM=pictures_$(release) \
	  > $(ECO2_BACKEND)/pictures_$(release).log 2>&1 || { tail -20 $(ECO2_BACKEND)/pictures_$(release).log; exit 1; };)
	ls $(ECO2_REPORTS)/corner_*.png
eco2_upper = $(if $(filter eco1,$(1)),ECO1,ECO2)
