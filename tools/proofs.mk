PROOFS_BUILD ?= build/proofs
PROOFS_RELEASE20 ?= d6582c5
PROOFS_SCRIPTS = tests/proofs
PROOFS_MUTANTS = tests/mutants
PROOFS_RUNS = $(PROOFS_BUILD)/runs

# settings of the unit runs of the equivalence checker
PROOFS_CHECKER = env UNIT_CELL_LIBS="$(FLOW_SLOW_CELL_LIBS)" UNIT_MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
  UNIT_DONT_USE="$(FLOW_DONT_USE)" UNIT_THREADS=1 GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/unit_equiv.sh

RELEASE20_UNITS = request reorder write_path decode
MUTANTS = write_path_read_half axi_full_strobe_reset reorder_stored_low axi_full_strobe_load

.PHONY: proofs-release20 proofs-mutants $(foreach unit,$(RELEASE20_UNITS),proofs-release20-$(unit)) \
  proofs-release20-glue proofs-mutant-axi proofs-mutant-reorder proofs-mutant-write-path proofs-mutant-negative

# release 2.0's RTL from its commit, release 2.1's from the checkout
$(PROOFS_BUILD)/release20/rtl/lcp.sv:
	rm -rf $(PROOFS_BUILD)/release20
	mkdir -p $(PROOFS_BUILD)/release20
	git archive $(PROOFS_RELEASE20) rtl | tar -x -C $(PROOFS_BUILD)/release20

proofs-release20-glue: $(PROOFS_BUILD)/release20/rtl/lcp.sv
	$(PROOFS_SCRIPTS)/same_glue.sh $(PROOFS_BUILD)/release20/rtl rtl

$(foreach unit,$(RELEASE20_UNITS),proofs-release20-$(unit)): proofs-release20-%: $(PROOFS_BUILD)/release20/rtl/lcp.sv
	mkdir -p $(PROOFS_RUNS)
	$(PROOFS_SCRIPTS)/prove.sh $(PROOFS_SCRIPTS)/release20_$*.yaml $(PROOFS_BUILD)/release20/rtl rtl \
	  $(PROOFS_RUNS)/release20_$* > $(PROOFS_RUNS)/release20_$*.log 2>&1; \
	  status=$$?; echo "release 2.0 against 2.1, $*: $$(tail -1 $(PROOFS_RUNS)/release20_$*.log)"; exit $$status

# the whole block follows from the units, since nothing else changed
proofs-release20: proofs-release20-glue $(foreach unit,$(RELEASE20_UNITS),proofs-release20-$(unit))
	@echo "release 2.0 against 2.1, lcp: proved by its units, the clock wrappers and the unchanged glue"

# each patch on its own copy of the RTL
$(PROOFS_BUILD)/mutants/%/rtl/lcp.sv: $(PROOFS_MUTANTS)/%.patch
	rm -rf $(PROOFS_BUILD)/mutants/$*
	mkdir -p $(PROOFS_BUILD)/mutants/$*
	cp -r rtl $(PROOFS_BUILD)/mutants/$*/
	patch -s -p1 -d $(PROOFS_BUILD)/mutants/$* < $<

mutant_rtl = $(PROOFS_BUILD)/mutants/$(1)/rtl

define prove_mutant
mkdir -p $(PROOFS_RUNS)
$(PROOFS_SCRIPTS)/prove.sh $(PROOFS_SCRIPTS)/mutant_$(1).yaml rtl $(call mutant_rtl,$(1)) \
  $(PROOFS_RUNS)/mutant_$(1) > $(PROOFS_RUNS)/mutant_$(1).log 2>&1; \
  status=$$?; echo "mutant $(1): $$(tail -1 $(PROOFS_RUNS)/mutant_$(1).log)"; exit $$status
endef

proofs-mutant-axi: $(call mutant_rtl,axi_full_strobe_reset)/lcp.sv
	mkdir -p $(PROOFS_RUNS)
	$(PROOFS_CHECKER) lcp_axi rtl $(call mutant_rtl,axi_full_strobe_reset) $(PROOFS_RUNS)/checker_axi_full_strobe_reset equivalent
	$(call prove_mutant,axi_full_strobe_reset)

proofs-mutant-reorder: $(call mutant_rtl,reorder_stored_low)/lcp.sv
	$(call prove_mutant,reorder_stored_low)

# From reset with every output compared, the mutant changes the DFI write data while wrdata_en is
# low after a reset that cuts a mirrored write, so the proof compares the write data only while
# wrdata_en is high, and both checkers must find the difference without that condition.
proofs-mutant-write-path: $(call mutant_rtl,write_path_read_half)/lcp.sv
	$(call prove_mutant,write_path_read_half)
	BASE_DEPTH=8 $(PROOFS_SCRIPTS)/expect_difference.sh $(PROOFS_SCRIPTS)/mutant_write_path_read_half_zeros.yaml \
	  rtl $(call mutant_rtl,write_path_read_half) $(PROOFS_RUNS)/mutant_write_path_read_half_zeros
	$(PROOFS_CHECKER) lcp_write_path rtl $(call mutant_rtl,write_path_read_half) \
	  $(PROOFS_RUNS)/checker_write_path_read_half different

proofs-mutant-negative: $(call mutant_rtl,axi_full_strobe_load)/lcp.sv
	mkdir -p $(PROOFS_RUNS)
	$(PROOFS_SCRIPTS)/expect_difference.sh $(PROOFS_SCRIPTS)/mutant_axi_full_strobe_reset.yaml \
	  rtl $(call mutant_rtl,axi_full_strobe_load) $(PROOFS_RUNS)/negative_axi_full_strobe_load
	$(PROOFS_CHECKER) lcp_axi rtl $(call mutant_rtl,axi_full_strobe_load) $(PROOFS_RUNS)/checker_axi_full_strobe_load different

proofs-mutants: proofs-mutant-axi proofs-mutant-reorder proofs-mutant-write-path proofs-mutant-negative
