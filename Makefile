SHELL := bash
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco2.mk

SIGNOFF ?= signoff
CI_BUILD = build/ci

.PHONY: all ci function function-eco1 units checks final-checks model vectors signoff power-sources

all: backend handoff eco1-backend eco1-handoff eco1-reference eco2-backend eco2-handoff

# testbench, coverage, mutants and the design description, judged by sign-off
function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/lcp.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_BUILD)/function

# the same on release 1.1's patched copy; the copy fails to build when a patch does not apply
function-eco1: eco1-source
	$(SIGNOFF) run signoff/lcp_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_BUILD)/function_eco1
	BENCH_WORK=$(abspath $(ECO1_CHECKS))/error_log bash $(ECO1_SOURCE)/tb/run_error_log.sh

# unit tests of the clock unit, the decoder and the reference model
units:
	tests/clocks/run.sh
	tests/units/run_decode.sh
	$(PYTHON) -m pytest -q model/test_model.py

# floorplan, scan and cell-mix targets of the placed design, reset values, scan shift
checks: place
	$(PYTHON) tests/checks/check_floorplan.py
	$(PYTHON) tests/checks/slvt_share.py $(FLOW_DEF)
	tests/xprop/run.sh $(FLOW_NETLIST)
	tests/scan/run.sh $(FLOW_PLACED_NETLIST)

# The landing checks run side by side. Each step is pinned to cores of its own, with as many
# threads, and writes its log to build/ci/logs. The function runs take four cores each, for
# sign-off's -j 4. The flow takes seven through placement, then five for the early run, whose
# nine timing runs fit there in two rounds, and two for the proofs and the checks of the placed
# design. A step runs whatever the others gave. After a failed placement the early run ends
# before the next step starts, because both would rebuild the layout.
CI_LOGS = $(CI_BUILD)/logs
CI_STEPS = function eco1-source function-eco1 units place equiv eco1-reference-equiv early checks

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
	@$(call ci_step,eco1-source,0,4); \
	{ $(call ci_step,units,0,4); $(call ci_step,function,0,4); } & \
	$(call ci_step,function-eco1,4,4) & \
	{ $(call ci_step,place,8,7,FLOW_THREADS=7); \
	  $(call ci_step,early,8,5,FLOW_THREADS=5) & \
	  grep -q '^0 ' $(CI_LOGS)/place.status || wait $$!; \
	  $(call ci_step,equiv,13,2,FLOW_THREADS=2); \
	  $(call ci_step,eco1-reference-equiv,13,2,FLOW_THREADS=2); \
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

# the project's own checks of the routed layout: clock tree, floorplan, SLVT share, reset values, scan shift
FINAL_DEF = $(BACKEND_RESULTS)/6_final.def
FINAL_NETLIST = $(BACKEND_RESULTS)/6_final.v

final-checks: backend
	$(PYTHON) tests/checks/check_floorplan.py --def $(FINAL_DEF)
	$(PYTHON) tests/checks/slvt_share.py $(FINAL_DEF)
	tests/xprop/run.sh $(FINAL_NETLIST)
	tests/scan/run.sh $(FINAL_NETLIST)
	tests/clocks/run.sh

# Checks that judge the routed design beside sign-off, each ending nonzero on a miss. All of
# them run, and so do the three sign-off runs, which start first and run beside the checks,
# so that one miss hides no other. Every view is built before either starts, and the checks
# write only into folders of their own, which sign-off does not read.
FINAL_SPEF = $(BACKEND_RESULTS)/6_final.spef
RANDOM_START_JOBS ?= 4
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGURATIONS = lcp lcp_eco1 lcp_eco2

# every result from a clean checkout to GDS and the hand-off views, the sign-off command on the
# three configurations side by side, and the own checks of each release
signoff: all
	@failed=""; \
	mkdir -p build/signoff; \
	for name in $(SIGNOFF_CONFIGURATIONS); do \
	  $(SIGNOFF) run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$name \
	    > build/signoff/$$name.log 2>&1 & \
	  eval "pid_$$name=$$!"; \
	done; \
	$(MAKE) --no-print-directory -k final-checks || failed="$$failed final-checks"; \
	$(PYTHON) flow/power_sources.py --check signoff/lcp.toml $(FINAL_DEF) || failed="$$failed power-sources"; \
	RANDOM_START_JOBS=$(RANDOM_START_JOBS) BENCH_THREADS=1 tb/run_random_starts.sh || failed="$$failed random-starts"; \
	tests/switch/run.sh $(FINAL_NETLIST) $(FINAL_SPEF) || failed="$$failed rate-switch"; \
	$(MAKE) --no-print-directory eco1-final-checks || failed="$$failed eco1-final-checks"; \
	$(MAKE) --no-print-directory eco1-equiv || failed="$$failed eco1-equiv"; \
	$(MAKE) --no-print-directory eco1-reference-equiv || failed="$$failed eco1-reference-equiv"; \
	$(MAKE) --no-print-directory eco1-reference-negative || failed="$$failed eco1-reference-negative"; \
	BENCH_WORK=$(abspath $(ECO1_CHECKS))/error_log bash $(ECO1_SOURCE)/tb/run_error_log.sh || failed="$$failed eco1-error-log"; \
	$(MAKE) --no-print-directory eco1-random-starts || failed="$$failed eco1-random-starts"; \
	$(MAKE) --no-print-directory eco1-switch || failed="$$failed eco1-rate-switch"; \
	$(MAKE) --no-print-directory eco2-final-checks || failed="$$failed eco2-final-checks"; \
	$(MAKE) --no-print-directory eco2-pin-edges-negative || failed="$$failed eco2-pin-edges-negative"; \
	$(MAKE) --no-print-directory eco2-notes-negative || failed="$$failed eco2-notes-negative"; \
	$(MAKE) --no-print-directory eco2-switch || failed="$$failed eco2-rate-switch"; \
	for name in $(SIGNOFF_CONFIGURATIONS); do \
	  eval "pid=\$$pid_$$name"; \
	  wait $$pid || failed="$$failed sign-off-$$name"; \
	  tail -3 build/signoff/$$name.log; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# the feed points of the sign-off configurations, written again from the final DEFs
power-sources: $(FINAL_DEF) eco1-backend eco2-backend
	$(PYTHON) flow/power_sources.py --update signoff/lcp.toml $(FINAL_DEF)
	$(PYTHON) flow/power_sources.py --update signoff/lcp_eco1.toml $(ECO1_DEF)
	$(PYTHON) flow/power_sources.py --update signoff/lcp_eco2.toml $(ECO2_DEF)
