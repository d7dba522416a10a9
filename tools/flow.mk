# tools of the flow and the steps that hold their own options

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_RUN = $(SYNTH) $(TOOLS_DIR)/synth.tcl
PNR_RUN = $(PNR) -threads $(NUM_CORES) -no_splash -no_init -exit -log

# equivalence of the placed netlist with the RTL
# The checker refuses links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below.
EQUIV_DIR = $(realpath $(RESULTS_DIR))/equiv
EQUIV_WALL = 1800

equiv: $(RESULTS_DIR)/repair.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	NETLIST_OUT=$(EQUIV_DIR)/in/net.v $(PNR_RUN) $(EQUIV_DIR)/netlist.log $(FLOW_DIR)/netlist.tcl
	$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    -G STAGING_DEPTH=$(STAGING_DEPTH) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, reg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(RESULTS_DIR))/synth_stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

.PHONY: equiv
