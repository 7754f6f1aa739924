GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# the layout tool, under the name that the flow's make files use
PLACE_ROUTE = $(LAYPNR)

# the simulator is run through tools/simulate, which maps the project's options onto its own
SIMULATE = tools/simulate

# synthesis: tools/synth.tcl reads its settings from the environment
define synthesize
mkdir -p $(dir $(FLOW_NETLIST)) $(FLOW_SYNTH_REPORTS)
rm -rf $(FLOW_STAGES)
env SYNTH_TOP=$(FLOW_TOP) \
    SYNTH_OUT=$(FLOW_NETLIST).tmp \
    SYNTH_STAGES=$(FLOW_STAGES) \
    SYNTH_REPORTS=$(FLOW_SYNTH_REPORTS) \
    SYNTH_THREADS=$(FLOW_THREADS) \
    SYNTH_CELL_LIBS="$(FLOW_SLOW_CELL_LIBS)" \
    SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
    SYNTH_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
    SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
    SYNTH_PARAMETERS="$(FLOW_PARAMETERS)" \
    SYNTH_SOURCES="$(FLOW_RTL)" \
    SYNTH_SDC=$(FLOW_SDC) \
    SYNTH_SDC_DIR=$(FLOW_SDC_HELPERS) \
    $(FLOW_PIN) $(GATESYN) tools/synth.tcl > $(FLOW_SYNTH_LOG) 2>&1 \
  || { tail -20 $(FLOW_SYNTH_LOG); exit 1; }
mv $(FLOW_NETLIST).tmp $(FLOW_NETLIST)
grep -E 'FLOW-04[0-2]|PROOF-001' $(FLOW_SYNTH_LOG)
endef

# the stock flow on the layout tool; the netlist and its constraints are given, so make must
# not rebuild them from sources (-o)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(FLOW_ORFS_RESULTS)/1_2_yosys.v -o $(FLOW_ORFS_RESULTS)/1_2_yosys.sdc

# reference of the RTL and the check against the last netlist; the checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with the inputs one below.
# The scan cells are read from a copy of the sequential Liberty that states them true
# (tools/scan_liberty.py).
EQUIV_SEQUENTIAL_LIBS = $(foreach lib,$(FLOW_SLOW_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))
EQUIV_LIBS = $(filter-out $(EQUIV_SEQUENTIAL_LIBS),$(FLOW_SLOW_CELL_LIBS)) \
  $(addprefix in/lib/,$(notdir $(EQUIV_SEQUENTIAL_LIBS))) $(FLOW_MACRO_LIBS)

define prove
rm -rf $(FLOW_EQUIV_DIR) && mkdir -p $(FLOW_EQUIV_DIR)/in
cp $(FLOW_EQUIV_NETLIST) $(FLOW_EQUIV_DIR)/in/netlist.v
cp -r $(FLOW_STAGES) $(FLOW_EQUIV_DIR)/in/stages
$(PYTHON) tools/scan_liberty.py --out $(FLOW_EQUIV_DIR)/in/lib $(EQUIV_SEQUENTIAL_LIBS)
$(GATESYN) ref --top $(FLOW_TOP) $(foreach lib,$(FLOW_SLOW_CELL_LIBS) $(FLOW_MACRO_LIBS),--lib $(lib)) \
  $(foreach parameter,$(FLOW_PARAMETERS),-G $(parameter)) \
  $(foreach port,$(FLOW_EQUIV_REMOVED),--remove-port $(port)) \
  --findings $(FLOW_EQUIV_DIR)/in/findings.txt -o $(FLOW_EQUIV_DIR)/in/reference.v $(FLOW_RTL) \
  > $(FLOW_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(FLOW_EQUIV_DIR)/reference.log; exit 1; }
@{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(strip $(FLOW_EQUIV_CLOCKS)))]"; \
  echo "control_rule: off"; \
  echo "constants: $(FLOW_EQUIV_CONSTANTS)"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "budget_wall_s: $(FLOW_EQUIV_WALL)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(FLOW_EQUIV_DIR)/job.yaml
cd $$(realpath $(FLOW_EQUIV_DIR)) && $(FLOW_PIN) $(EQCHECK) --config job.yaml > result.txt 2>&1; \
  status=$$?; tail -5 result.txt; exit $$status
endef

comma := ,
space := $(empty) $(empty)
