# Synthesis and equivalence with the team's tools, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/delta_prefetcher_func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/delta_prefetcher.synth.v

.PHONY: synth equivalence equivalence-layout

synth: $(SYNTH_NETLIST)

STAMP_FILES_synth = tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(call stamp,synth)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(RTL_FILES)" \
	  $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	awk '$$3 ~ /^(DFF|SDF)/ { flops += $$1 } $$3 ~ /^ICG/ { gates += $$1 } $$3 ~ /^fake/ { macros += $$1 } \
	  $$3 == "cells" { total = $$1; area = $$2 } \
	  END { printf "cells %d\nflops %d\nclock_gates %d\nmacros %d\nlogic %d\narea_um2 %.1f\n", \
	        total, flops, gates, macros, total - flops - gates - macros, area }' \
	  $(SYNTH_DIR)/delta_prefetcher.cells.txt >$(SYNTH_DIR)/delta_prefetcher.summary.txt
	cat $(SYNTH_DIR)/delta_prefetcher.summary.txt
	grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log

# Cell usage by module, from a synthesis that keeps the modules, for the floorplan regions' planned area
MODULE_USAGE = $(SYNTH_DIR)/modules/delta_prefetcher.modules.txt
STAMP_FILES_synth_modules = tools/synth_modules.tcl $(RTL_FILES) $(SYNTH_SDC)

.PHONY: synth-modules
synth-modules: $(MODULE_USAGE)

$(MODULE_USAGE): $(call stamp,synth_modules)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(RTL_FILES)" \
	  $(GATESYN) tools/synth_modules.tcl >$(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -q '^=== design hierarchy ===' $@

# Equivalence of a netlist with the RTL
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder with its
# inputs one level below. Scan is compared in functional mode: scan_en is held at 0 and scan_out leaves both sides.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_WALL_S ?= 3600
EQ_LIBS = $(foreach vt,RVT LVT,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	    $(foreach group,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	  $(foreach name,fakeram7_64x21 fakeram_256x64 fakeregfile_128x64,$(KIT_LIB_DIR)/$(name).lib)
comma := ,
empty :=
space := $(empty) $(empty)

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top delta_prefetcher $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) >$(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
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
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } >$(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# Every tool of the team's flow must be installed; a missing one fails the run
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "synthesis, layout, simulation and equivalence tools found"

# Equivalence of a layout netlist with the synthesized one, register by register
# Layout only resizes, buffers, swaps in scan flops and stitches the chains, and keeps register names, so a paired
# proof takes seconds where a proof against the RTL takes many minutes. Together with the proof of the synthesized
# netlist against the RTL (target equivalence) it proves the layout netlist equal to the RTL.
# The layout's spare flops have no partner in the synthesized netlist, and the paired proof refuses the flops whose
# scan inputs they drive. With scan_en held at 0 no scan input is read, so the copy has them tied low: the spare flops
# and the scan links' own buffers then drive nothing, and the proof drops them.
EQ_LAYOUT_NETLIST ?= build/flow/results/asap7/delta_prefetcher/base/3_3_place_gp.v
EQ_LAYOUT_DIR ?= build/eqcheck/layout

equivalence-layout: $(EQ_LAYOUT_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_LAYOUT_DIR)
	mkdir -p $(EQ_LAYOUT_DIR)/in
	python3 tools/remove_port.py scan_out $(SYNTH_NETLIST) $(EQ_LAYOUT_DIR)/in/golden.v
	python3 tools/remove_port.py scan_out $(EQ_LAYOUT_NETLIST) $(EQ_LAYOUT_DIR)/netlist_ports.v
	python3 tools/tie_scan_inputs.py $(EQ_LAYOUT_DIR)/netlist_ports.v $(EQ_LAYOUT_DIR)/in/netlist.v
	{ echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: 'delta_prefetcher'"; \
	  echo "verilog_design2_top: 'delta_prefetcher'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } >$(EQ_LAYOUT_DIR)/job.yaml
	cd $$(realpath $(EQ_LAYOUT_DIR)) && $(EQCHECK) --config job.yaml

# Four-state run of the bench: no control output unknown after reset
.PHONY: xcheck
xcheck:
	BENCH_BUILD=build/bench tools/xcheck.sh 1
