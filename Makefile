SHELL := bash
.DEFAULT_GOAL := all

include flow/flow.mk

SIGNOFF ?= signoff
CI_BUILD = build/ci

.PHONY: all ci function units checks model vectors

all: place

# testbench, mutants and the design description, judged by sign-off
function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/lcp.toml --only lock,design,bench,mutants --out $(CI_BUILD)/function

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
