# ECO 1, a switch for each prediction source, made on release 1.0.1's final database
# The frozen RTL, bench, model and vectors stay as released. The ECO's changes to them are patches, applied here to
# a copy of the frozen sources in build/eco1/src, where the patched model writes every run's vectors again. The
# layout change is scripted on a copy of release 1.0.1's final database, which make signoff's flow builds first.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(addprefix eco/eco1/,rtl.patch model.patch tb.patch)
ECO1_FROZEN := rtl tb model tests/cases design.json
STAMP_FILES_eco1_sources = $(ECO1_PATCHES) $(shell find $(ECO1_FROZEN) -type f -not -name '*.pyc' | sort)
ECO1_APPLIED := $(ECO1_SRC)/patches.applied
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_CONFIG := signoff/delta_prefetcher_eco1.toml
ECO1_WORK := $(CURDIR)/$(ECO1)/flow
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/delta_prefetcher/base
ECO1_START := $(CURDIR)/$(ECO1)/start
ECO1_NETLISTS := $(ECO1)/netlist
ECO1_HANDOFF := $(ECO1)/handoff

.PHONY: eco1 eco1-sources eco1-function eco1-layout eco1-compare eco1-timing eco1-handoff eco1-release-views \
        eco1-signoff eco1-checks eco1-equivalence eco1-xcheck

eco1-sources: $(ECO1_APPLIED)

# Patched copy, with the runs' vectors written again by the patched model and its unit tests run
$(ECO1_APPLIED): $(call stamp,eco1_sources)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases > $(CURDIR)/$(ECO1)/cases.log
	cd $(ECO1_SRC) && $(PYTHON) -m unittest model/test_model.py 2> $(CURDIR)/$(ECO1)/model_tests.log \
	  || { tail -n 20 $(CURDIR)/$(ECO1)/model_tests.log; exit 1; }
	sha256sum $(ECO1_PATCHES) > $@

# Sign-off's lock, design and bench checks on the patched copy, through the ECO's own configuration
eco1-function: $(ECO1_APPLIED)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1-function -j $(SIGNOFF_THREADS)

include tools/eco1.mk

# Start: release 1.0.1's final database, copied so that the release's own results stay as they are
STAMP_FILES_eco1_layout = $(addprefix eco/eco1/,scan_netlist.py control_read_back.py cell_list.tcl eco_layout.tcl) \
                          tools/eco1_netlist.tcl
$(ECO1_START)/6_final.odb: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(@D)/
	cp $(RESULTS)/6_final.sdc $(@D)/6_final.sdc

# The changed netlist in the released scan form: every flop keeps its released master and chain place, and each new
# flop goes into one of the shortest clk chains, so that chains 0 to 14 stay balanced within one flop, just ahead of
# that chain's flop nearest to the register that the new flops sit beside. The chains, their clocks and the flops'
# places come from the start's netlist and DEF. The links file names each new flop with the flop that it now precedes.
ECO1_ANCHOR := u_registers.throttle_enable
ECO1_LINKS := $(ECO1_NETLISTS)/scan_links.txt
$(ECO1_NETLISTS)/delta_prefetcher.scan.v $(ECO1_LINKS) &: $(ECO1_SYNTH_NETLIST) $(ECO1_START)/6_final.odb \
  $(call stamp,eco1_layout)
	mkdir -p $(@D)
	$(PYTHON) eco/eco1/scan_netlist.py $(ECO1_SYNTH_NETLIST) $(ECO1_START)/6_final.v \
	  --output $(ECO1_NETLISTS)/delta_prefetcher.scan.v --near '$(ECO1_ANCHOR)' --def $(ECO1_START)/6_final.def \
	  --links $(ECO1_LINKS)

# CONTROL's read-back as an addition to the released read mux. Synthesis rebuilt the whole mux of bits 7:4, which
# the netlist update would otherwise take over cell by cell.
$(ECO1_NETLISTS)/delta_prefetcher.eco.v: $(ECO1_NETLISTS)/delta_prefetcher.scan.v $(SYNTH_NETLIST)
	$(PYTHON) eco/eco1/control_read_back.py $< $(SYNTH_NETLIST) --output $@

# Netlist update on the routed database, then the clock and scan-enable pins of the new flops, placement of the new
# cells on the free sites nearest them, slew buffers, routing of the changed nets, fill and the final outputs
ECO_THREADS ?= 4
ECO1_FLOW = $(FLOW) WORK_HOME=$(ECO1_WORK) NUM_CORES=$(ECO_THREADS) ECO_START=$(ECO1_START) \
  ECO_NETLIST=$(CURDIR)/$(ECO1_NETLISTS)/delta_prefetcher.eco.v ECO_ANCHOR=$(ECO1_ANCHOR) ECO_MAX_NEW_CELLS=80 \
  ECO_SCAN_LINKS=$(CURDIR)/$(ECO1_LINKS) ECO1_SCRIPTS=$(CURDIR)/eco/eco1

$(ECO1_RESULTS)/6_eco_netlist.odb: $(ECO1_NETLISTS)/delta_prefetcher.eco.v $(ECO1_LINKS)
	$(ECO1_FLOW) run RUN_SCRIPT=$(ECO1_NETLIST_UPDATE) RUN_LOG_NAME_STEM=6_eco_netlist

$(addprefix $(ECO1_RESULTS)/6_final.,odb def v spef) &: $(ECO1_RESULTS)/6_eco_netlist.odb
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1/eco_layout.tcl RUN_LOG_NAME_STEM=6_eco_layout

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_FLOW) do-gds

eco1-layout: $(ECO1_RESULTS)/6_final.gds

# Cells added, removed, resized and moved against the start, by name
$(ECO1_RESULTS)/cells_compare.txt $(ECO1_RESULTS)/cells_added.txt &: $(ECO1_RESULTS)/6_final.def
	$(PYTHON) eco/eco1/compare_cells.py $(ECO1_RESULTS)/cells_start.txt $(ECO1_RESULTS)/cells_final.txt \
	  --added $(ECO1_RESULTS)/cells_added.txt > $(ECO1_RESULTS)/cells_compare.txt

eco1-compare: $(ECO1_RESULTS)/cells_compare.txt
	cat $<

# Table loop before and after, at SS and FF, on each database's hand-off extraction
ECO1_TIMING := $(ECO1)/timing
define eco1_table_loop
$(ECO1_TIMING)/table_loop_$(1)_$(2).rpt: $(3)/delta_prefetcher.def $(3)/delta_prefetcher.spef \
  $(call handoff_gates,$(call kit_corner,$(2))) $(ECO1_RESULTS)/cells_added.txt
	@mkdir -p $$(@D)
	MODE=func CORNER=$(2) KIT_CORNER=$(call kit_corner,$(2)) SDC=constraints/delta_prefetcher_func.sdc \
	  PROCS=$(SIGNOFF_PROCS) PROJECT=$(CURDIR) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  DEF=$(3)/delta_prefetcher.def SPEF=$(3)/delta_prefetcher.spef ADDED_CELLS=$(ECO1_RESULTS)/cells_added.txt \
	  LIBERTY_$(2)="$(call handoff_liberty,$(call kit_corner,$(2)))" \
	  $(HANDOFF_TCL) eco/eco1/table_loop.tcl > $$@ 2>&1
endef
$(foreach corner,slow fast,$(eval $(call eco1_table_loop,release,$(corner),build/handoff)) \
  $(eval $(call eco1_table_loop,eco,$(corner),$(ECO1_HANDOFF))))

eco1-timing: $(foreach side,release eco,$(foreach corner,slow fast,$(ECO1_TIMING)/table_loop_$(side)_$(corner).rpt))
	grep -H "slack" $^

# Hand-off views of the ECO's database, by release 1.0.1's view scripts in a folder of their own
eco1-handoff: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff-views check-handoff-views HANDOFF=$(ECO1_HANDOFF) \
	  HANDOFF_SOURCE=$(ECO1_RESULTS)

eco1-release-views: eco1-handoff
	@mkdir -p views/eco1
	cp $(addprefix $(ECO1_HANDOFF)/,$(RELEASED_VIEWS)) views/eco1/

# The ECO's whole sign-off and the project's own checks on its database. A failing own check does not stop the
# others, and the target fails at the end.
eco1-signoff: eco1-layout $(ECO1_SYNTH_NETLIST) eco1-handoff
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/delta_prefetcher_eco1 $(SIGNOFF_ARGS)

eco1-checks: eco1-layout $(ECO1_MODULE_USAGE)
	status=0; \
	$(MAKE) -k --no-print-directory checks test-checks check-floorplan report-macro-clocks \
	  CHECK_DEF=$(ECO1_RESULTS)/6_final.def FINAL_DEF=$(ECO1_RESULTS)/6_final.def \
	  FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v FINAL_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  PLACED_SYNTH=$(ECO1_SYNTH_NETLIST) REGION_USAGE=$(ECO1_MODULE_USAGE) CHECKS_WORK=$(ECO1)/checks \
	  || status=1; \
	$(MAKE) --no-print-directory eco1-equivalence eco1-xcheck eco1-compare || status=1; \
	exit $$status

# Release 1.0.1's database, the ECO on it, its views, its sign-off and the own checks
eco1: eco1-signoff eco1-checks
