SHELL := bash
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk

SIGNOFF ?= signoff
CI_BUILD = build/ci

.PHONY: all ci function units checks final-checks model vectors signoff

all: backend handoff

# testbench, coverage, mutants and the design description, judged by sign-off
function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/lcp.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_BUILD)/function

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

# the landing checks, in the order of their cost
ci: function units place equiv early checks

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

# every result from a clean checkout to GDS, then the sign-off command on it
signoff: final-checks
	$(SIGNOFF) run signoff/lcp.toml -j 6 --out build/signoff/lcp
