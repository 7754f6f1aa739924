# Release 1.1, the error log ECO. The patches in eco/ go on a copy of the released sources,
# and the layout is release 1.0's routed database with the changed cones taken in by script.
ifndef BACKEND_RESULTS
include flow/backend.mk
endif

ECO1 = build/eco1
ECO1_KEYS = $(ECO1)/keys
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

# patched copy of the sources and its design description
ECO1_SOURCE = $(ECO1)/src
ECO1_DESIGN = $(ECO1_SOURCE)/design.json
ECO1_COPIED = $(wildcard rtl/*.sv rtl/macros/*.sv tb/* tools/* tests/cases/*)
ECO1_KEY_SOURCE := $(call stage_key,$(ECO1_KEYS)/source.key,,$(ECO1_PATCHES) $(ECO1_COPIED) design.json flow/eco_design.py)

$(ECO1_DESIGN): $(ECO1_KEY_SOURCE)
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb tools $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	@test -n "$(ECO1_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) flow/eco_design.py --copy $(ECO1_SOURCE) design.json > $@.tmp
	mv $@.tmp $@

.PHONY: eco1-source eco1-synth eco1 eco1-backend eco1-handoff
eco1-source: $(ECO1_DESIGN)

# synthesis of the patched sources, with the release's script and settings
ECO1_FLOW = $(ECO1)/flow
ECO1_NETLIST = $(ECO1_FLOW)/synth/lcp.v
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(FLOW_RTL))

eco1-synth: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(ECO1_FLOW) FLOW_RTL="$(ECO1_RTL)" $(ECO1_NETLIST)

$(ECO1_NETLIST): eco1-synth ;

# the registers whose next state the patch changes, and their fan-in cones in the new netlist
ECO1_REGISTERS = u_error_log.corrected_count* u_error_log.uncorrectable_count* u_error_log.mismatch_count* \
  u_error_log.first_*
ECO1_CONES = $(ECO1)/cones.tcl
ECO1_KEY_CONES := $(call stage_key,$(ECO1_KEYS)/cones.key,$(ECO1_REGISTERS),flow/eco_cones.py)

$(ECO1_CONES): $(ECO1_NETLIST) $(ECO1_KEY_CONES)
	$(PYTHON) flow/eco_cones.py --netlist $(ECO1_NETLIST) --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
	  --registers $(ECO1_REGISTERS) --out $@.tmp
	mv $@.tmp $@

# the change on release 1.0's final database, then its final views
ECO1_BACKEND = $(ECO1)/backend
ECO1_WORK = $(abspath $(ECO1_BACKEND))/orfs
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/lcp/base
ECO1_REPORTS = $(ECO1_BACKEND)/reports
ECO1_MAKE = $(subst WORK_HOME=$(BACKEND_WORK),WORK_HOME=$(ECO1_WORK),$(BACKEND_MAKE))

# New cells may move this far from the middle of their connections to find free sites (um).
ECO1_MAX_DISPLACEMENT = 40 10

# The new cones come from synthesis unsized. Their repair aims above the setup slack that
# sign-off measured on release 1.0 (42.0 ps), because the flow's own mode reads about 8 ps
# more slack than sign-off on these paths (run 010), and at the release's hold margin.
ECO1_SETUP_MARGIN = 55
ECO1_HOLD_MARGIN = 5

ECO1_KEY_LAYOUT := $(call stage_key,$(ECO1_KEYS)/layout.key,$(ECO1_MAX_DISPLACEMENT) $(ECO1_SETUP_MARGIN) \
  $(ECO1_HOLD_MARGIN),flow/eco_functional.tcl flow/eco_netlist.tcl flow/eco_timing.tcl $(FLOW_CONSTRAINTS))

eco1: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_CONES) $(BACKEND_RESULTS)/6_final.def $(BACKEND_IDEAL)/copied $(ECO1_KEY_LAYOUT)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(BACKEND_SCENES) ECO_START_DB=$(BACKEND_RESULTS)/6_final.odb ECO_CONES=$(abspath $(ECO1_CONES)) \
	  ECO_OUT_DB=$@ ECO_REPORT=$(abspath $(ECO1_REPORTS))/eco.txt ECO_PLAN=$(abspath $(ECO1_REPORTS))/plan.txt \
	  ECO_MAX_DISPLACEMENT="$(ECO1_MAX_DISPLACEMENT)" ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
	  $(ECO1_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=eco1 > $(ECO1_BACKEND)/eco.log 2>&1 \
	  || { tail -30 $(ECO1_BACKEND)/eco.log; exit 1; }
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	column -t $(ECO1_REPORTS)/eco.txt

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_MAKE) do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_MAKE) do-gds

eco1-backend: $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.gds

# hand-off views of release 1.1, written from the ECO's layout by the release's rules
ECO1_LAYOUT = $(patsubst $(CURDIR)/%,%,$(ECO1_RESULTS))
ECO1_HANDOFF = $(ECO1)/handoff

eco1-handoff: eco1-backend
	$(MAKE) --no-print-directory HANDOFF=$(ECO1_HANDOFF) HANDOFF_LAYOUT=$(ECO1_LAYOUT) handoff

# the project's own checks of the ECO's layout and of the patched sources, as for release 1.0's
ECO1_DEF = $(ECO1_LAYOUT)/6_final.def
ECO1_FINAL_NETLIST = $(ECO1_LAYOUT)/6_final.v
ECO1_SPEF = $(ECO1_LAYOUT)/6_final.spef
ECO1_CHECKS = $(ECO1)/checks

.PHONY: eco1-final-checks eco1-random-starts eco1-units eco1-switch

eco1-final-checks: eco1-backend
	$(PYTHON) tests/checks/check_floorplan.py --def $(ECO1_DEF)
	$(PYTHON) tests/checks/slvt_share.py $(ECO1_DEF)
	XPROP_OUT=$(ECO1_CHECKS)/xprop tests/xprop/run.sh $(ECO1_FINAL_NETLIST) $(ECO1_DESIGN)
	SCAN_OUT=$(ECO1_CHECKS)/scan tests/scan/run.sh $(ECO1_FINAL_NETLIST)
	$(PYTHON) flow/power_sources.py --check signoff/lcp_eco1.toml $(ECO1_DEF)

eco1-random-starts: $(ECO1_DESIGN)
	BENCH_WORK=$(abspath $(ECO1_CHECKS))/random_start RANDOM_START_JOBS=$(RANDOM_START_JOBS) BENCH_THREADS=1 \
	  $(ECO1_SOURCE)/tb/run_random_starts.sh

eco1-switch: eco1-backend
	SWITCH_OUT=$(ECO1_CHECKS)/switch tests/switch/run.sh $(ECO1_FINAL_NETLIST) $(ECO1_SPEF)

# the exceptions of the frozen check, written again from the ECO's list of removed cells
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_RESULTS)/6_1_fill.odb
	$(PYTHON) flow/eco_frozen.py --plan $(ECO1_REPORTS)/plan.txt --update signoff/lcp_eco1.toml

# The ECO's netlist proved against the patched RTL by the flow's equivalence recipe, with the
# stages of the patched synthesis as hints. Sign-off's own comparison with the resynthesized
# netlist leaves a few encoder registers undecided (run 010), and this proof stands in for it.
ECO1_EQUIV = $(ECO1)/equiv
ECO1_FUNCTIONAL = $(ECO1)/functional.v

.PHONY: eco1-equiv
eco1-equiv: FLOW_EQUIV_DIR = $(ECO1_EQUIV)
eco1-equiv: FLOW_EQUIV_NETLIST = $(ECO1_FUNCTIONAL)
eco1-equiv: FLOW_STAGES = $(ECO1_FLOW)/synth/stages
eco1-equiv: FLOW_RTL = $(ECO1_RTL)
eco1-equiv: eco1-backend
	ECO_DB=$(ECO1_RESULTS)/6_final.odb ECO_FUNCTIONAL_OUT=$(abspath $(ECO1_FUNCTIONAL)) \
	  $(PLACE_ROUTE) -no_init -exit flow/eco_functional_netlist.tcl > $(ECO1)/functional.log 2>&1 \
	  || { tail -20 $(ECO1)/functional.log; exit 1; }
	$(prove)

# layers whose shapes differ between the GDS of release 1.0 and of release 1.1
.PHONY: eco1-layers
eco1-layers: $(BACKEND_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_REPORTS)
	$(PYTHON) flow/gds_changes.py --before $(BACKEND_RESULTS)/6_final.gds --after $(ECO1_RESULTS)/6_final.gds \
	  --top $(FLOW_TOP) > $(ECO1_REPORTS)/layers.txt
	tail -1 $(ECO1_REPORTS)/layers.txt

# pictures of release 1.1 and of the area that holds the ECO's cells
.PHONY: eco1-pictures
eco1-pictures: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(ECO1_REPORTS)
	ECO_DEF_IN=$< ECO_PICTURES=$(abspath $(ECO1_REPORTS)) QT_QPA_PLATFORM=offscreen \
	  $(ECO1_MAKE) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_picture.tcl RUN_LOG_NAME_STEM=eco1_pictures > $(ECO1_BACKEND)/pictures.log 2>&1 \
	  || { tail -20 $(ECO1_BACKEND)/pictures.log; exit 1; }
	grep 'eco: new cells' $(ECO1_BACKEND)/pictures.log

# Release 1.1's reference netlist for sign-off: release 1.0's synthesis with the changed
# registers' cones replaced by the patched synthesis's, spliced as the layout takes them in, so
# that every cell outside the cones is the released one. The check fails on any other difference.
ECO1_REFERENCE_DIR = $(ECO1)/reference
ECO1_REFERENCE = $(ECO1_REFERENCE_DIR)/lcp.v
ECO1_KEY_REFERENCE := $(call stage_key,$(ECO1_KEYS)/reference.key,$(ECO1_REGISTERS),\
  flow/eco_reference.tcl flow/eco_netlist.tcl flow/eco_reference_check.py flow/eco_cones.py)
ECO1_REFERENCE_CHECK = $(PYTHON) flow/eco_reference_check.py --released $(FLOW_NETLIST) \
  --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) --registers $(ECO1_REGISTERS)

# $(1) register left on its released cone or empty, $(2) netlist
define eco1_reference
mkdir -p $(dir $(2))
ECO_TOP=$(FLOW_TOP) ECO_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
  ECO_LIBS="$(FLOW_SLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)" ECO_RELEASED_NETLIST=$(FLOW_NETLIST) \
  ECO_CONES=$(ECO1_CONES) ECO_REFERENCE_LEAVE='$(1)' ECO_REFERENCE_OUT=$(2).tmp \
  $(PLACE_ROUTE) -no_init -exit flow/eco_reference.tcl > $(dir $(2))reference.log 2>&1 \
  || { tail -20 $(dir $(2))reference.log; exit 1; }
grep '^reference:' $(dir $(2))reference.log
endef

.PHONY: eco1-reference eco1-reference-equiv eco1-reference-negative eco1-reference-bad-proof
eco1-reference: $(ECO1_REFERENCE)

$(ECO1_REFERENCE): $(FLOW_NETLIST) $(ECO1_CONES) $(ECO1_KEY_REFERENCE)
	$(call eco1_reference,,$@)
	$(ECO1_REFERENCE_CHECK) --reference $@.tmp > $(ECO1_REFERENCE_DIR)/check.txt \
	  || { cat $(ECO1_REFERENCE_DIR)/check.txt; exit 1; }
	cat $(ECO1_REFERENCE_DIR)/check.txt
	mv $@.tmp $@

# the reference proved against the patched RTL by the flow's equivalence recipe; scan_out stays
# on both sides, tied low in the RTL and in synthesis
eco1-reference-equiv: FLOW_EQUIV_DIR = $(ECO1_REFERENCE_DIR)/equiv
eco1-reference-equiv: FLOW_EQUIV_NETLIST = $(ECO1_REFERENCE)
eco1-reference-equiv: FLOW_EQUIV_REMOVED =
eco1-reference-equiv: FLOW_STAGES = $(ECO1_FLOW)/synth/stages
eco1-reference-equiv: FLOW_RTL = $(ECO1_RTL)
eco1-reference-equiv: $(ECO1_REFERENCE)
	$(prove)

# The negative case of both checks. The check must reject the patched copy's own synthesis, and
# the proof must find CORRECTED bit 0 wrong in a reference that leaves its released cone in place.
# Only the checker's own verdict of not proved, with that register as the differing point, passes:
# a crash, a refusal or a missing report fails.
ECO1_REFERENCE_BAD = $(ECO1)/reference_bad
ECO1_REFERENCE_LEFT = u_error_log.corrected_count[0]

eco1-reference-bad-proof: FLOW_EQUIV_DIR = $(ECO1_REFERENCE_BAD)/equiv
eco1-reference-bad-proof: FLOW_EQUIV_NETLIST = $(ECO1_REFERENCE_BAD)/lcp.v
eco1-reference-bad-proof: FLOW_EQUIV_REMOVED =
eco1-reference-bad-proof: FLOW_STAGES = $(ECO1_FLOW)/synth/stages
eco1-reference-bad-proof: FLOW_RTL = $(ECO1_RTL)
eco1-reference-bad-proof:
	$(prove)

eco1-reference-negative: $(ECO1_REFERENCE)
	mkdir -p $(ECO1_REFERENCE_BAD)
	! $(ECO1_REFERENCE_CHECK) --reference $(ECO1_NETLIST) > $(ECO1_REFERENCE_BAD)/check.txt
	tail -1 $(ECO1_REFERENCE_BAD)/check.txt
	$(call eco1_reference,$(ECO1_REFERENCE_LEFT),$(ECO1_REFERENCE_BAD)/lcp.v)
	mv $(ECO1_REFERENCE_BAD)/lcp.v.tmp $(ECO1_REFERENCE_BAD)/lcp.v
	! $(MAKE) --no-print-directory eco1-reference-bad-proof
	$(PYTHON) tools/proof_outcome.py --report $(ECO1_REFERENCE_BAD)/equiv/report.json \
	  --result $(ECO1_REFERENCE_BAD)/equiv/result.txt --register '$(ECO1_REFERENCE_LEFT)'

# Release 1.1's hold buffers by the groups of ports and registers that they serve, with each
# group's worst hold slack at the fast corner with the ideal driver, as built and without them.
# Measurements for a later recovery of area and power. They change nothing.
ECO1_HOLD = $(ECO1_REPORTS)/hold
ECO1_HOLD_RATES = ddr8000 ddr6400

.PHONY: eco1-hold-buffers
eco1-hold-buffers: $(ECO1_RESULTS)/6_final.def $(BACKEND_IDEAL)/copied
	mkdir -p $(ECO1_HOLD)
	rm -f $(ECO1_HOLD)/*.tsv
	@$(foreach rate,$(ECO1_HOLD_RATES),\
	  HOLD_DB=$(ECO1_RESULTS)/6_final.odb HOLD_SDC=$(BACKEND_IDEAL)/$(rate).sdc HOLD_OUT=$(abspath $(ECO1_HOLD))/$(rate).tsv \
	  $(ECO1_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_$(rate) \
	  > $(ECO1_HOLD)/$(rate).log 2>&1 & ) wait
	@for rate in $(ECO1_HOLD_RATES); do \
	  test -s $(ECO1_HOLD)/$$rate.tsv || { tail -20 $(ECO1_HOLD)/$$rate.log; exit 1; }; \
	  echo "$$rate"; column -t -s "$$(printf '\t')" $(ECO1_HOLD)/$$rate.tsv; \
	done

# release 1.1's workload power by kind and its cells by threshold voltage, read from the
# sign-off run of make signoff
ECO1_SIGNOFF = build/signoff/lcp_eco1

.PHONY: eco1-power-split eco1-measurements
eco1-power-split: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(ECO1_REPORTS)
	$(PYTHON) flow/power_split.py --signoff $(ECO1_SIGNOFF) --def $(ECO1_DEF) \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) --macro-lib $(FLOW_MACRO_LIBS) > $(ECO1_REPORTS)/power_split.txt
	cat $(ECO1_REPORTS)/power_split.txt

eco1-measurements: eco1-power-split eco1-hold-buffers
