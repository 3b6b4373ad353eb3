# Own checks of the targets that sign-off does not measure, each with a bad case that must fail

OPENROAD ?= openroad
CHECK_THREADS ?= 4
CHECKS_WORK := build/checks
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SS_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
             $(foreach name,fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(ASAP7)/lib/NLDM/$(name).lib)
FF_LIBERTY = $(subst _SS_nldm_,_FF_nldm_,$(SS_LIBERTY))

# Inputs, by default the routed design; CLOCK_DEF times a clock tree before routing on estimated wires
FLOORPLAN_DEF ?= $(RESULTS)/2_floorplan.def
FINAL_DEF ?= $(RESULTS)/6_final.def
PLACED_DEF ?= $(FINAL_DEF)
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_SPEF ?= $(RESULTS)/6_final.spef
SCAN_NETLIST ?= $(FINAL_NETLIST)
CLOCK_SDC ?= constraints/delta_prefetcher_func.sdc
CLOCK_DEF ?=
CLOCK_LAYOUT = $(if $(CLOCK_DEF),DEF=$(CLOCK_DEF) RC_SCRIPT=$(ASAP7)/setRC.tcl,NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF))
CLOCK_TIMING = LEFS="$(CHECK_LEFS)" LIBERTY="$(SS_LIBERTY)" $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)

.PHONY: checks check-utilization check-regions test-regions check-insertion-delay check-clock-trunks check-clock-transition check-slvt \
        placed-instances check-unloaded check-scan-shift test-checks test-utilization test-insertion-delay \
        test-clock-transition test-clock-trunks test-slvt test-placed-instances test-unloaded test-scan-shift \
        report-macro-clocks test-macro-clocks check-spares test-spares

checks: check-utilization check-regions check-insertion-delay check-clock-trunks check-clock-transition check-slvt \
        placed-instances check-unloaded check-scan-shift check-spares

check-utilization: $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(PYTHON) checks/utilization.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) --lef $(CHECK_LEFS)

# Planned and placed utilization of each floorplan region, by default on the routed design
REGION_DEF ?= $(PLACED_DEF)
REGION_USAGE ?= $(MODULE_USAGE)
check-regions: $(REGION_DEF) $(REGION_USAGE)
	$(PYTHON) checks/region_utilization.py --def $(REGION_DEF) --lef $(CHECK_LEFS) --usage $(REGION_USAGE)

check-insertion-delay:
	$(CLOCK_LAYOUT) SDC=$(CLOCK_SDC) $(CLOCK_TIMING) checks/insertion_delay.tcl

check-clock-transition:
	$(CLOCK_LAYOUT) SDC=$(CLOCK_SDC) $(CLOCK_TIMING) checks/clock_transition.tcl

check-clock-trunks:
	@mkdir -p $(CHECKS_WORK)
	$(PYTHON) checks/clock_trunk_share.py $(FINAL_DEF) --lef $(CHECK_LEFS) --nets $(CHECKS_WORK)/clock_nets.txt

check-slvt:
	$(PYTHON) checks/slvt_share.py $(FINAL_DEF) --lef $(CHECK_LEFS)

PLACED_SYNTH ?= $(SYNTH_NETLIST)
placed-instances:
	$(PYTHON) checks/placed_instances.py $(FINAL_DEF) --lef $(CHECK_LEFS) --synth $(PLACED_SYNTH)

check-unloaded:
	$(PYTHON) checks/unloaded_cells.py $(FINAL_DEF) --lef $(CHECK_LEFS)

# Spare clusters by kind and region, and the largest distance from a logic cell to each kind
check-spares:
	$(PYTHON) checks/spare_report.py $(FINAL_DEF) --lef $(CHECK_LEFS)

# The same layout with one cluster taken out by the layout tool: the logic that only that cluster reached is then
# farther than 20 um from every spare of its kinds
SPARE_CLUSTER_REMOVED ?= spare_c93
test-spares: $(FINAL_DEF)
	@mkdir -p $(CHECKS_WORK)
	LEFS="$(CHECK_LEFS)" DEF=$(FINAL_DEF) PATTERN='$(SPARE_CLUSTER_REMOVED)_*' OUT=$(CHECKS_WORK)/spare_cluster_removed.def \
	  $(OPENROAD) -exit -no_init checks/remove_cells.tcl >$(CHECKS_WORK)/spare_cluster_removed.log
	$(call expect_failure,spare_cluster_removed,\
	  $(PYTHON) checks/spare_report.py $(CHECKS_WORK)/spare_cluster_removed.def --lef $(CHECK_LEFS),\
	  FAIL spares: .* clusters without the plan's mix\|FAIL spares: a logic cell at .* um from the nearest)

check-scan-shift:
	$(PYTHON) checks/scan_shift.py $(SCAN_NETLIST) --work $(CHECKS_WORK)/scan_shift

# Clock arrival of every macro against its launching and capturing flops, at SS and FF, for the run records
report-macro-clocks:
	@mkdir -p $(CHECKS_WORK)
	set -o pipefail; $(CLOCK_LAYOUT) SDC=$(CLOCK_SDC) CORNER=SS $(CLOCK_TIMING) checks/macro_clock_arrival.tcl \
	  | tee $(CHECKS_WORK)/macro_clock_arrival_ss.log
	set -o pipefail; $(CLOCK_LAYOUT) SDC=$(CLOCK_SDC) CORNER=FF LEFS="$(CHECK_LEFS)" LIBERTY="$(FF_LIBERTY)" \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/macro_clock_arrival.tcl \
	  | tee $(CHECKS_WORK)/macro_clock_arrival_ff.log

# Netlist of a DEF, for a scan simulation before routing (SCAN_NETLIST=build/checks/3_place.v)
$(CHECKS_WORK)/%.v: $(RESULTS)/%.def checks/write_netlist.tcl
	@mkdir -p $(CHECKS_WORK)
	LEFS="$(CHECK_LEFS)" DEF=$< NETLIST=$@ $(OPENROAD) -exit -no_init checks/write_netlist.tcl >$(CHECKS_WORK)/$*.netlist.log

# A bad case: the check must exit 1 and print the expected line
define expect_failure
	@mkdir -p $(CHECKS_WORK)
	@$(2) >$(CHECKS_WORK)/$(1).log 2>&1; test $$? -eq 1 || { cat $(CHECKS_WORK)/$(1).log; echo "$(1): no failure"; exit 1; }
	@grep -q -- "$(strip $(3))" $(CHECKS_WORK)/$(1).log || \
	  { cat $(CHECKS_WORK)/$(1).log; echo "$(1): no line '$(strip $(3))'"; exit 1; }
	@grep -- "$(strip $(3))" $(CHECKS_WORK)/$(1).log
endef

test-checks: test-utilization test-regions test-insertion-delay test-clock-trunks test-clock-transition test-slvt \
             test-placed-instances test-unloaded test-scan-shift test-macro-clocks test-spares

test-utilization:
	$(call expect_failure,utilization_over_outline,\
	  $(PYTHON) checks/utilization.py --floorplan tests/cases/utilization_over_outline.def --lef $(CHECK_LEFS),\
	  FAIL utilization: 54.52% at the floorplan)
	$(call expect_failure,utilization_placed_over,\
	  $(PYTHON) checks/utilization.py --placed tests/cases/utilization_placed_over.def --lef $(CHECK_LEFS),\
	  FAIL utilization: 67.00% placed)

test-regions:
	$(call expect_failure,region_planned_over,\
	  $(PYTHON) checks/region_utilization.py --def tests/cases/region_planned_over.def --lef $(CHECK_LEFS) \
	    --usage tests/cases/region_usage_west_over.txt,\
	  FAIL region west half: .* planned 96.8% .* placed 28.9%)
	$(call expect_failure,region_placed_over,\
	  $(PYTHON) checks/region_utilization.py --def tests/cases/region_placed_over.def --lef $(CHECK_LEFS) \
	    --usage tests/cases/region_usage_small.txt,\
	  FAIL region west half: .* placed 72.2%)

test-insertion-delay:
	$(call expect_failure,clock_tree_too_deep,\
	  DEF=tests/cases/clock_tree_too_deep.def RC_SCRIPT=$(ASAP7)/setRC.tcl \
	  SDC=tests/cases/clock_case.sdc $(CLOCK_TIMING) checks/insertion_delay.tcl,\
	  FAIL insertion delay: .* above 350 ps)

test-clock-transition:
	$(call expect_failure,clock_leaf_overloaded,\
	  DEF=tests/cases/clock_leaf_overloaded.def RC_SCRIPT=$(ASAP7)/setRC.tcl \
	  SDC=tests/cases/clock_case.sdc $(CLOCK_TIMING) checks/clock_transition.tcl,\
	  FAIL clock transition: 65 pins above 60 ps)

test-clock-trunks:
	$(call expect_failure,clock_trunk_low_layers,\
	  $(PYTHON) checks/clock_trunk_share.py tests/cases/clock_trunk_low_layers.def --lef $(CHECK_LEFS),\
	  FAIL clock trunk share: 24.46% of 41.4 um on M6 and M7)
	$(call expect_failure,clock_trunk_mixed,\
	  $(PYTHON) checks/clock_trunk_share.py tests/cases/clock_trunk_mixed.def --lef $(CHECK_LEFS),\
	  FAIL clock trunk share: 1 mixed net.*: clock_trunk$$)

test-macro-clocks:
	$(call expect_failure,macro_clocks_no_macro,\
	  DEF=tests/cases/clock_tree_too_deep.def RC_SCRIPT=$(ASAP7)/setRC.tcl \
	  SDC=tests/cases/clock_case.sdc CORNER=SS $(CLOCK_TIMING) checks/macro_clock_arrival.tcl,\
	  FAIL macro clock arrival: no SRAM macro)

test-slvt:
	$(call expect_failure,slvt_over_share,\
	  $(PYTHON) checks/slvt_share.py tests/cases/slvt_over_share.def --lef $(CHECK_LEFS),\
	  FAIL SLVT share: 50.00%)

test-placed-instances:
	$(call expect_failure,placed_instances_truncated,\
	  $(PYTHON) checks/placed_instances.py tests/cases/placed_instances_truncated.def --lef $(CHECK_LEFS),\
	  FAIL placed instances: .* ends before END DESIGN)

test-unloaded:
	$(call expect_failure,unloaded_buffer,\
	  $(PYTHON) checks/unloaded_cells.py tests/cases/unloaded_buffer.def --lef $(CHECK_LEFS),\
	  FAIL unloaded cells: 1 with no load on any output: second)
	$(call expect_failure,unloaded_spare_lookalike,\
	  $(PYTHON) checks/unloaded_cells.py tests/cases/unloaded_spare.def --lef $(CHECK_LEFS),\
	  FAIL unloaded cells: 2 with no load on any output: nand_spare_c01 .*, u_registers_spare_c02_nor)

test-scan-shift:
	$(call expect_failure,scan_chain_cut,\
	  $(PYTHON) checks/scan_shift.py tests/cases/scan_chain_cut.v --work $(CHECKS_WORK)/scan_chain_cut,\
	  FAIL scan shift: chain 5: scan_out\[5\] does not give scan_in\[5\] back)
