SHELL := bash
.DEFAULT_GOAL := all

# Report targets read a build as it stands. Called alone, they leave the keys of the build stages
# untouched, so that a report asked from another checkout never rebuilds a layout under a run.
REPORT_GOALS = hold-buffers clock-tree clock-tree-final backend-reports backend-pictures input-hold \
  final-checks units handoff-check handoff-notes-negative pin-edges-negative power-sources \
  timing-groups clock-phase clock-phase-negative
ifneq ($(MAKECMDGOALS),)
ifeq ($(filter-out $(REPORT_GOALS),$(MAKECMDGOALS)),)
export STAMP_KEEP = synth floorplan layout export cts grt route ideal eco finish def
endif
endif

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include tools/proofs.mk

SIGNOFF ?= signoff
CI_BUILD = build/ci

.PHONY: all ci function units checks final-checks model vectors signoff power-sources proofs-release20-wrappers

all: backend handoff

# testbench, coverage, mutants and the design description, judged by sign-off
function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/lcp.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_BUILD)/function

# unit tests of the clock unit, the decoder, the error log and the reference model, the register
# clock gates' edges in the workload, with the gates as built, all forced open, one held open and
# every latch held open, and the held phase's count of lines through the reorder macros without
# its host stall
units:
	tests/clocks/run.sh
	tests/units/run_decode.sh
	BENCH_WORK=$(abspath $(CI_BUILD))/error_log tb/run_error_log.sh
	BENCH_WORK=$(abspath $(CI_BUILD))/gating tests/gating/run.sh
	BENCH_WORK=$(abspath $(CI_BUILD))/gating_open tests/gating/run_negative.sh
	BENCH_WORK=$(abspath $(CI_BUILD))/gating_one tests/gating/run_negative_gate.sh
	BENCH_WORK=$(abspath $(CI_BUILD))/gating_latch tests/gating/run_negative_latch.sh
	BENCH_WORK=$(abspath $(CI_BUILD))/held_negative tb/run_held_negative.sh
	$(PYTHON) -m pytest -q model/test_model.py

# floorplan, scan and cell-mix targets of the placed design, reset values, scan shift
checks: place
	$(PYTHON) tests/checks/check_floorplan.py
	$(PYTHON) tests/checks/slvt_share.py $(FLOW_DEF)
	tests/xprop/run.sh $(FLOW_NETLIST)
	tests/scan/run.sh $(FLOW_PLACED_NETLIST)

# The landing checks run side by side. Each step is pinned to cores of its own, with as many
# threads, and writes its log to build/ci/logs. The function run takes four cores, for sign-off's
# -j 4, and the unit tests four more. The flow takes seven through placement, then five for the
# early run, whose twelve timing runs (four modes at three corners) fit there in three rounds, and two for the proof and the checks
# of the placed design. A step runs whatever the others gave. After a failed placement the early
# run ends before the next step starts, because both would rebuild the layout.
CI_LOGS = $(CI_BUILD)/logs
CI_STEPS = function units place equiv early checks

# $(1) first core and $(2) count, wrapping round on a machine with fewer cores
ci_cores = $$($(PYTHON) -c 'import os; cores = sorted(os.sched_getaffinity(0)); \
  print(",".join(str(cores[n % len(cores)]) for n in range($(1), $(1) + $(2))))')

# $(1) step, $(2) first core, $(3) cores, $(4) settings
ci_step = { start=$$(date +%s); \
  taskset -c $(call ci_cores,$(2),$(3)) $(MAKE) --no-print-directory -j1 $(4) $(1) > $(CI_LOGS)/$(1).log 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); echo "$$status $$seconds $(3)" > $(CI_LOGS)/$(1).status; \
  echo "ci: $(1) $$( ((status)) && echo failed || echo passed) in $$seconds s"; }

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(call ci_step,function,0,4) & \
	$(call ci_step,units,4,4) & \
	{ $(call ci_step,place,8,7,FLOW_THREADS=7); \
	  $(call ci_step,early,8,5,FLOW_THREADS=5) & \
	  grep -q '^0 ' $(CI_LOGS)/place.status || wait $$!; \
	  $(call ci_step,equiv,13,2,FLOW_THREADS=2); \
	  $(call ci_step,checks,13,2,FLOW_THREADS=2); \
	  wait; } & \
	wait
	@for step in $(CI_STEPS); do echo "ci: log of $$step"; cat $(CI_LOGS)/$$step.log; done
	@failed=""; \
	printf '%-22s %-7s %8s %6s\n' step result seconds cores; \
	for step in $(CI_STEPS); do \
	  status=missing seconds=- cores=-; \
	  test -f $(CI_LOGS)/$$step.status && read status seconds cores < $(CI_LOGS)/$$step.status; \
	  test "$$status" = 0 && result=passed || { result=failed; failed="$$failed $$step"; }; \
	  printf '%-22s %-7s %8s %6s\n' $$step $$result $$seconds $$cores; \
	done; \
	for step in $$failed; do echo "ci: last lines of $$step"; tail -30 $(CI_LOGS)/$$step.log; done; \
	test -z "$$failed" || { echo "ci: failed:$$failed"; exit 1; }

# the ordering models, outside CI
model:
	model/murphi/run.sh

vectors:
	$(PYTHON) model/gen_vectors.py

# the project's own checks of the routed layout: clock tree, floorplan, SLVT share, reset values, scan
# shift, and the shortest clock phase with its negative
FINAL_DEF = $(BACKEND_RESULTS)/6_final.def
FINAL_NETLIST = $(BACKEND_RESULTS)/6_final.v

final-checks: backend
	$(PYTHON) tests/checks/check_floorplan.py --def $(FINAL_DEF)
	$(PYTHON) tests/checks/slvt_share.py $(FINAL_DEF)
	tests/xprop/run.sh $(FINAL_NETLIST)
	tests/scan/run.sh $(FINAL_NETLIST)
	tests/clocks/run.sh
	$(MAKE) --no-print-directory clock-phase
	$(MAKE) --no-print-directory clock-phase-negative

# Checks that judge the routed design beside sign-off, each ending nonzero on a miss. All of
# them run, and so does sign-off, which starts first. Every view is built before either starts,
# and the checks write only into folders of their own, which sign-off does not read. The two go
# side by side only when the machine's free memory holds both at their measured peaks (flow
# notes, section Sign-off run), else the checks follow sign-off.
FINAL_SPEF = $(BACKEND_RESULTS)/6_final.spef
RANDOM_START_JOBS ?= 4
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_MEMORY_GIB ?= 20
CHECKS_MEMORY_GIB ?= 2
export SIGNOFF SIGNOFF_JOBS SIGNOFF_ARGS SIGNOFF_MEMORY_GIB CHECKS_MEMORY_GIB RANDOM_START_JOBS PYTHON

# Release 2.3's clock wrappers against release 2.0's, from their cells' functions, and a copy of
# the test mux with its clock0 select inverted, which must differ
WRAPPERS_NEGATIVE = $(PROOFS_BUILD)/wrappers_negative
proofs-release20-wrappers: $(PROOFS_BUILD)/release20/rtl/lcp.sv
	WRAPPER_CELL_LIBS="$(FLOW_SLOW_CELL_LIBS)" tests/proofs/same_wrappers.sh $(PROOFS_BUILD)/release20/rtl rtl \
	  $(PROOFS_RUNS)/wrappers equivalent
	rm -rf $(WRAPPERS_NEGATIVE) && mkdir -p $(WRAPPERS_NEGATIVE)
	sed '/u_clock0 (/,/);/s/\.B(select_n)/.B(select)/' rtl/lcp_clock_mux2.sv > $(WRAPPERS_NEGATIVE)/lcp_clock_mux2.sv
	! cmp -s rtl/lcp_clock_mux2.sv $(WRAPPERS_NEGATIVE)/lcp_clock_mux2.sv
	WRAPPERS=lcp_clock_mux2 WRAPPER_CELL_LIBS="$(FLOW_SLOW_CELL_LIBS)" tests/proofs/same_wrappers.sh rtl \
	  $(WRAPPERS_NEGATIVE) $(PROOFS_RUNS)/wrappers_negative different

proofs-release20: proofs-release20-wrappers

# every result from a clean checkout to GDS and the hand-off views, then sign-off and the own checks
signoff: all
	FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) FINAL_SPEF=$(FINAL_SPEF) flow/signoff.sh

# the feed points of the sign-off configuration, written again from the final DEF
power-sources: $(FINAL_DEF)
	$(PYTHON) flow/power_sources.py --update signoff/lcp.toml $(FINAL_DEF)
