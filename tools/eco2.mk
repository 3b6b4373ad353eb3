# ECO 2's steps that run the team's tools, included by eco/eco2.mk

# Synthesis of the patched RTL, flat for the layout and with its modules kept for the regions' planned area
ECO2_SYNTH_DIR := $(ECO2)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/delta_prefetcher.synth.v
ECO2_MODULE_USAGE := $(ECO2_SYNTH_DIR)/modules/delta_prefetcher.modules.txt

$(ECO2_SYNTH_NETLIST): $(ECO2_APPLIED) tools/synth.tcl $(SYNTH_SDC)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(ECO2_RTL_FILES)" \
	  $(GATESYN) --run-record $(ECO2_SYNTH_DIR)/synth.run.json tools/synth.tcl >$(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(ECO2_SYNTH_DIR)/synth.log

$(ECO2_MODULE_USAGE): $(ECO2_APPLIED) tools/synth_modules.tcl $(SYNTH_SDC)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(ECO2_RTL_FILES)" \
	  $(GATESYN) tools/synth_modules.tcl >$(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -q '^=== design hierarchy ===' $@

# Equivalence of the ECO's netlist with the patched RTL, as for the release (scan_en at 0, scan_out left out)
ECO2_EQ_DIR := $(ECO2)/eqcheck
eco2-equivalence: $(ECO2_RESULTS)/6_final.v $(ECO2_APPLIED)
	rm -rf $(ECO2_EQ_DIR)
	mkdir -p $(ECO2_EQ_DIR)/in
	$(GATESYN) ref --top delta_prefetcher $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(ECO2_EQ_DIR)/in/ref.findings -o $(ECO2_EQ_DIR)/in/ref.v $(ECO2_RTL_FILES) \
	  >$(ECO2_EQ_DIR)/ref.log 2>&1 || { tail -n 30 $(ECO2_EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $< $(ECO2_EQ_DIR)/netlist_ports.v
	python3 tools/tie_scan_inputs.py $(ECO2_EQ_DIR)/netlist_ports.v $(ECO2_EQ_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'delta_prefetcher'"; \
	  echo "verilog_design2_top: 'delta_prefetcher'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } >$(ECO2_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO2_EQ_DIR)) && $(EQCHECK) --config job.yaml

# Four-state run of the patched bench, in the patched copy
eco2-xcheck: $(ECO2_APPLIED)
	cd $(ECO2_SRC) && BENCH_BUILD=$(CURDIR)/$(ECO2)/bench $(CURDIR)/tools/xcheck.sh 1
