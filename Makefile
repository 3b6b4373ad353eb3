# Delta prefetcher: synthesis through routing and GDS on ASAP7

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Content stamps
# The checkout is laid anew in each session while build/ is kept, so a stage is redone when the content of its
# inputs changes, not their dates. A stamp is rewritten only when the checksum of its files changes, and a stage
# depends on the stamp instead of the files.
STAMPS := build/stamps
stamp = $(STAMPS)/$(1).sha

.PHONY: always
$(STAMPS)/%.sha: always
	@mkdir -p $(STAMPS)
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk
include tools/layout.mk

FLOW_SDC ?= constraints/delta_prefetcher_flow.sdc
PYTHON ?= python3

ASAP7 := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS := $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram7_64x21.lef $(ASAP7)/lef/fakeregfile_128x64.lef
CELL_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef

# Layout flow
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/delta_prefetcher/base
ECO_WORK := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/delta_prefetcher/base
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,floorplan.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,first_placement.tcl scan_stitch.tcl region_anchor.tcl region_release.tcl \
                 spare_cells.tcl)
CTS_SCRIPTS := $(addprefix flow/scripts/,clock_tree_pre.tcl clock_procs.tcl clock_regions.tcl clock_trunk.tcl \
               clock_gated_trees.tcl clock_tree_post.tcl clock_tap_roots.tcl clock_region_balance.tcl clock_macros.tcl clock_slew.tcl \
               clock_trunk_rule.tcl scan_restitch.tcl clock_tree_repair.tcl)
ROUTE_SCRIPTS := $(addprefix flow/scripts/,global_route.tcl)
FINAL_SCRIPTS := $(addprefix flow/scripts/,final_report.tcl)

# The platform sets its own list of unused cells, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
        SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
        DONT_USE_CELLS='$(DONT_USE)'

.PHONY: floorplan place detail cts global-route route final gds timing-placed check-floorplan \
        test-check-floorplan outline clean-flow check-unloaded-placed

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
detail: $(RESULTS)/3_place.odb $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

# Outline, fixed once the netlist is frozen
outline: $(SYNTH_NETLIST)
	$(PYTHON) flow/outline.py $(SYNTH_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --output flow/outline.mk

# Stages, each saved as a database and restarted only when its inputs change
STAMP_FILES_flow = $(FLOW_SDC) flow/config.mk
STAMP_FILES_floorplan = flow/outline.mk $(FLOORPLAN_SCRIPTS)
STAMP_FILES_place = $(PLACE_SCRIPTS)
STAMP_FILES_cts = $(CTS_SCRIPTS)
STAMP_FILES_route = $(ROUTE_SCRIPTS)
STAMP_FILES_final = $(FINAL_SCRIPTS)

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call stamp,flow)
	$(FLOW) do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamp,floorplan)
	$(FLOW) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(call stamp,place)
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,cts)
	$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,route)
	$(FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(call stamp,final)
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

%.def: %.odb
	DATABASE=$< DEF=$@ $(OPENROAD_EXE) -exit -no_init flow/scripts/write_def.tcl

# Slow-corner setup of the placed design
timing-placed: $(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed

# Floorplan and scan targets on the placed design, by default as CI leaves it after global placement
CHECK_DEF ?= $(RESULTS)/3_3_place_gp.def

check-floorplan: $(CHECK_DEF)
	$(PYTHON) checks/check_floorplan.py --def $< --config flow/config.mk --outline flow/outline.mk \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --stage placed

# The check must fail on a floorplan with known faults, and name each of them
test-check-floorplan:
	@mkdir -p $(FLOW_WORK)
	@$(PYTHON) checks/check_floorplan.py --def tests/cases/floorplan_bad_macro.def \
	  --config tests/cases/floorplan_bad_layers.mk --outline tests/cases/floorplan_outline.mk \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --stage floorplan --skip utilization history chains \
	  > $(FLOW_WORK)/check_floorplan_case.log; test $$? -eq 1
	@while read -r line; do grep -qF -- "$$line" $(FLOW_WORK)/check_floorplan_case.log || \
	  { echo "missing: $$line"; exit 1; }; done < tests/cases/floorplan_bad_macro.expected
	@echo "check_floorplan fails on every fault of the case"

clean-flow:
	rm -rf $(FLOW_WORK)

include checks/checks.mk

# Gate on the globally placed design, once per mode: constraints that match nothing, unconstrained endpoints,
# macros, supplies
check-placed: $(RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/checks/placed_design.tcl RUN_LOG_NAME_STEM=3_check_placed_$$mode \
	    CHECK_SDC=$(CURDIR)/constraints/delta_prefetcher_$$mode.sdc || exit 1; \
	done

# The gate must fail on an SDC with a lookup that matches nothing and with unconstrained endpoints
test-check-placed: $(RESULTS)/3_3_place_gp.odb
	! $(FLOW) run RUN_SCRIPT=$(CURDIR)/checks/placed_design.tcl RUN_LOG_NAME_STEM=3_check_placed_case \
	    CHECK_SDC=$(CURDIR)/tests/cases/placed_gate_bad.sdc > $(FLOW_WORK)/check_placed_case.log 2>&1
	grep -q "port 'no_such_port' not found" $(FLOW_WORK)/check_placed_case.log
	grep -q "unconstrained endpoints" $(FLOW_WORK)/check_placed_case.log
	@echo "placed-design gate fails on the bad constraints"

# Vectors are generated files: the generator must write every committed folder again, each at its own clk period,
# byte for byte. The test alters one byte of a copy of the vectors for 1.052 ns, which the check must refuse.
check-cases:
	$(PYTHON) checks/check_cases.py --cases tests/cases --work build/cases
	$(PYTHON) -m unittest model/test_model.py

test-check-cases:
	rm -rf build/cases_altered
	mkdir -p build/cases_altered
	cp tests/cases/*.stim tests/cases/*.exp tests/cases/*.reg build/cases_altered/
	cp -r tests/cases/clk_1052ps build/cases_altered/
	printf '0' | dd of=build/cases_altered/clk_1052ps/source_enables.exp bs=1 seek=100 conv=notrunc status=none
	$(call expect_failure,cases_altered,\
	  $(PYTHON) checks/check_cases.py --cases build/cases_altered --work build/cases_altered_written,\
	  FAIL cases: build/cases_altered/clk_1052ps/source_enables.exp differs from its generator's output)

# The locked source_enables vectors in tests/cases time their register accesses for the bench's clk at 1.176 ns, and
# tests/cases/clk_1052ps holds the same run's vectors written for 1.052 ns, which design.json's run reads. This check
# runs the bench at design.json's period on the vectors written for it, and its test shows that the 1.176 ns vectors
# fail at that period, which is why the second folder exists.
RATIO_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
RATIO_PERIOD_PS := $(shell $(PYTHON) -c "print(round($(RATIO_PERIOD_NS) * 1000))")
RATIO_CASES := tests/cases/clk_$(RATIO_PERIOD_PS)ps

# Bench runs of more than one test, and the bench's own bad inputs
include tb/bench.mk

.PHONY: check-cases test-check-cases check-clock-ratio test-check-clock-ratio
check-clock-ratio:
	test -f $(RATIO_CASES)/source_enables.stim
	PERIOD_NS=$(RATIO_PERIOD_NS) BENCH_BUILD=build/bench bash tools/run_bench.sh verilator source_enables 1 \
	  +cases=$(RATIO_CASES)

test-check-clock-ratio:
	! PERIOD_NS=$(RATIO_PERIOD_NS) BENCH_BUILD=build/bench bash tools/run_bench.sh verilator source_enables 1 \
	  +cases=tests/cases
	@echo "the source_enables vectors for 1.176 ns fail at $(RATIO_PERIOD_PS) ps, as expected"

# Own derate check on both sign-off modes at every corner role and on the flow's SDC. It must refuse a late cell
# derate of 1.05, a slow-corner macro derate left at the typical 1.19, a slow-corner macro check derate at release
# 1.0's 1.400 (kinder than release 1.3's trace), and a table-loop cell that the kit lacks.
check-derates:
	$(PYTHON) checks/check_derates.py
	$(call expect_failure,derates_late_1p05,\
	  $(PYTHON) checks/check_derates.py tests/cases/func_sdc_late_cell_derate_1p05.sdc,\
	  slow: late cell derate on data paths on the design is 1.05)
	$(call expect_failure,derates_slow_macro_1p19,\
	  $(PYTHON) checks/check_derates.py tests/cases/func_sdc_slow_macro_late_1p19.sdc,\
	  slow: late cell derate on data paths on fakeram_256x64 is 1.19)
	$(call expect_failure,derates_slow_macro_check_1p400,\
	  $(PYTHON) checks/check_derates.py tests/cases/func_sdc_slow_macro_check_1p400.sdc,\
	  slow: late check derate on data paths on fakeram_256x64 is 1.4. expected 1.509)
	$(call expect_failure,derates_unknown_cell,\
	  $(PYTHON) checks/check_derates.py --cells tests/cases/table_loop_cells_unknown_cell.txt,\
	  no TT Liberty view of AND7x1_ASAP7_75t_R)

# The built netlist's own trace of the table loop may give no macro derate harsher than the committed ones. The test
# holds it to a list far kinder than any traced netlist's (late 1.425 at SS), which it must refuse.
.PHONY: check-derate-trace test-derate-trace
check-derate-trace: $(SYNTH_NETLIST)
	$(PYTHON) checks/derate_trace.py --netlist $(SYNTH_NETLIST) --out build/checks/table_loop_cells_built.txt

test-derate-trace: $(SYNTH_NETLIST)
	$(call expect_failure,derate_trace_kind_list,\
	  $(PYTHON) checks/derate_trace.py --netlist $(SYNTH_NETLIST) --cells tests/cases/table_loop_cells_kind.txt,\
	  FAIL derate trace: slow late derate traces)

# Sign-off's function checks, and its early checks on the placed design
SIGNOFF_THREADS ?= 8
signoff-function:
	signoff run signoff/delta_prefetcher.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_THREADS)

signoff-early: $(RESULTS)/3_3_place_gp.def
	signoff run signoff/delta_prefetcher.toml --early $< -j $(SIGNOFF_THREADS)

# Netlist of the globally placed design, for equivalence
PLACED_NETLIST := $(RESULTS)/3_3_place_gp.v
$(PLACED_NETLIST): $(RESULTS)/3_3_place_gp.odb
	DATABASE=$< NETLIST=$@ $(OPENROAD_EXE) -exit -no_init flow/scripts/write_netlist.tcl

# Equivalence of the placed netlist with the RTL, through the synthesized netlist
.PHONY: equivalence-placed
equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence-layout EQ_LAYOUT_NETLIST=$(PLACED_NETLIST)

# Continuous integration: function, constraints, synthesis and the flow through global placement
ci: check-cases test-check-cases check-clock-ratio test-check-clock-ratio bench-check-runs test-bench-checks check-derates xcheck signoff-function synth check-derate-trace test-derate-trace place check-placed test-check-placed check-floorplan \
    test-check-floorplan check-regions-placed test-regions check-unloaded-placed test-unloaded check-spares-placed test-spares-placed \
    equivalence-placed signoff-early \
    check-pin-places test-pin-places test-handoff-abstract

# Region utilization as CI leaves the design, after global placement
check-regions-placed: $(RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory check-regions REGION_DEF=$<

# No cell of the placed design may drive nothing
check-unloaded-placed: $(RESULTS)/3_3_place_gp.def
	$(PYTHON) checks/unloaded_cells.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Spare clusters as placed and legalized, before the clock tree and timing repair add their cells. Global placement
# still leaves some cells between the rows (in the macros' pin channels, for one), so the spread is judged after
# legalization. The placement repair's buffers are left out there, because the clock tree stage places them again:
# on release 1.6's layout three of the four that stood 20.0 to 20.5 um from a spare after legalization moved 18 to
# 37 um, and the final layout, which make check-spares judges with every cell, has each kind within 17.8 um.
.PHONY: check-spares-placed test-spares-placed
check-spares-placed: $(RESULTS)/3_place.def
	$(PYTHON) checks/spare_report.py $< --placed --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The legalized layout with one cluster taken out must fail as well. Cluster 30 stands near the south-west corner,
# and on release 1.6's legalized layout the logic that only it reached is 26 um from the next XOR2 without it.
SPARE_CLUSTER_REMOVED_PLACED ?= spare_c30
test-spares-placed: $(RESULTS)/3_place.def
	@mkdir -p $(CHECKS_WORK)
	LEFS="$(CHECK_LEFS)" DEF=$< PATTERN='$(SPARE_CLUSTER_REMOVED_PLACED)_*' OUT=$(CHECKS_WORK)/spare_cluster_removed_placed.def \
	  $(OPENROAD) -exit -no_init checks/remove_cells.tcl >$(CHECKS_WORK)/spare_cluster_removed_placed.log
	$(call expect_failure,spare_cluster_removed_placed,\
	  $(PYTHON) checks/spare_report.py $(CHECKS_WORK)/spare_cluster_removed_placed.def --placed --lef $(CHECK_LEFS),\
	  FAIL spares: a logic cell at .* um from the nearest)

# Closing ECO on the routed design
include flow/eco.mk
include flow/pictures.mk
include flow/power.mk

# Sign-off: the layout to GDS and its closing ECO, the whole sign-off run, and the project's own checks of what it
# does not measure. The clock checks also run on the routed database before the ECO, which must meet them alone.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv, and --release applies the release bars.
SIGNOFF_NETLIST_DEFS := $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
# A failing own check does not stop the others: each runs, and the target fails at the end.
signoff: eco $(SIGNOFF_NETLIST_DEFS)
	$(MAKE) --no-print-directory handoff-views
	signoff run signoff/delta_prefetcher.toml -j $(SIGNOFF_THREADS) --out build/signoff/delta_prefetcher $(SIGNOFF_ARGS)
	status=0; \
	$(MAKE) -k --no-print-directory checks test-checks check-floorplan xcheck check-clock-ratio test-check-clock-ratio \
	  check-derate-trace test-derate-trace report-macro-clocks \
	  check-release-pins check-pin-places test-pin-places test-handoff-abstract bench-check-runs test-bench-checks \
	  CHECK_DEF=$(ECO_RESULTS)/6_final.def \
	  FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_SPEF=$(ECO_RESULTS)/6_final.spef \
	  || status=1; \
	$(MAKE) -k --no-print-directory check-insertion-delay check-clock-transition check-clock-trunks \
	  FINAL_DEF=$(RESULTS)/6_final.def FINAL_NETLIST=$(RESULTS)/6_final.v FINAL_SPEF=$(RESULTS)/6_final.spef \
	  || status=1; \
	exit $$status

# Hand-off views for slice integration
include flow/handoff.mk
