# ECO 2, register TRAINING, made in metal only on release 1.4's final database
# Release 1.4's RTL, model and vectors stay as released. ECO 2's changes to them are patches and vectors of its own
# in eco/eco2, applied here to a copy of the released sources in build/eco2/src.

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(addprefix eco/eco2/,rtl.patch model.patch)
ECO2_FROZEN := rtl tb model tests/cases design.json
STAMP_FILES_eco2_sources = $(ECO2_PATCHES) $(shell find $(ECO2_FROZEN) -type f -not -name '*.pyc' | sort)
ECO2_APPLIED := $(ECO2_SRC)/patches.applied
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_CONFIG := signoff/delta_prefetcher_eco2.toml

.PHONY: eco2 eco2-sources eco2-function eco2-training

eco2-sources: $(ECO2_APPLIED)

# Patched copy, with the model's unit tests run on it
$(ECO2_APPLIED): $(call stamp,eco2_sources)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model design.json $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && $(PYTHON) -m unittest model/test_model.py 2> $(CURDIR)/$(ECO2)/model_tests.log \
	  || { tail -n 20 $(CURDIR)/$(ECO2)/model_tests.log; exit 1; }
	sha256sum $(ECO2_PATCHES) > $@

include eco/eco2/cases.mk

# Sign-off's lock, design, bench, coverage and mutant checks on the patched copy, through ECO 2's configuration
eco2-function: $(ECO2_APPLIED)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2-function \
	  -j $(SIGNOFF_THREADS)


# ECO 2's run on the RTL and both netlists
# Sign-off takes twelve runs from design.json and leaves an extra bench out of its netlist runs and its release, so
# a scratch configuration gives sign-off the training run as its only run, for its bench and gate-level checks.
ECO2_TRAINING := $(ECO2)/training
eco2-training: $(ECO2_APPLIED)
	mkdir -p $(ECO2_TRAINING)
	$(PYTHON) -c "import json; d = json.load(open('eco/eco2/design.json')); \
	  d['bench']['plusargs'] = ['+test=training +cases=eco/eco2/cases/clk_1052ps']; \
	  json.dump(d, open('$(ECO2_TRAINING)/design.json', 'w'), indent=2)"
	sed -e 's|^design = .*|design = "$(ECO2_TRAINING)/design.json"|' -e '/^\[\[extra_bench\]\]/,/^$$/d' \
	  $(ECO2_CONFIG) > $(ECO2_TRAINING)/training.toml
	! grep -q extra_bench $(ECO2_TRAINING)/training.toml
	signoff run $(ECO2_TRAINING)/training.toml --only design,bench,gatesim --out build/signoff/eco2-training \
	  -j $(SIGNOFF_THREADS)

# Layout: release 1.4's final database, the patch list applied to it, the touched nets routed on M2 to M5 with every
# other net held, and their wiring spliced into the patched layout
ECO2_WORK := $(CURDIR)/$(ECO2)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/delta_prefetcher/base
ECO2_LAYOUT := $(ECO2)/layout
ECO2_PATCH := eco/eco2/patch.txt
ECO2_ROUTE_ENV = TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" ECO_THREADS=4 \
  ECO_PATCH_LIST=$(CURDIR)/$(ECO2_PATCH)

# Synthesis of the patched RTL and the equivalence of the ECO's netlist, which name the team's tools
include tools/eco2.mk

.PHONY: eco2-layout eco2-handoff eco2-release-views eco2-signoff eco2-checks

$(ECO2_LAYOUT)/patched.def: $(ECO_RESULTS)/6_final.def $(ECO2_PATCH) flow/eco_patch_netlist.py flow/eco_splice.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco_patch_netlist.py --lef $(TECH_LEF) $(ECO2_PATCH) $< $@

$(ECO2_LAYOUT)/routed.def: $(ECO2_LAYOUT)/patched.def flow/scripts/eco_metal_route.tcl flow/scripts/global_route.tcl
	$(ECO2_ROUTE_ENV) ECO_PATCHED_DEF=$(CURDIR)/$< ECO_ROUTED_DEF=$(CURDIR)/$@ \
	  ECO_DRC_REPORT=$(CURDIR)/$(ECO2_LAYOUT)/route_drc.rpt \
	  $(OPENROAD_EXE) -exit -no_init flow/scripts/eco_metal_route.tcl > $(ECO2_LAYOUT)/route.log 2>&1 \
	  || { tail -n 20 $(ECO2_LAYOUT)/route.log; exit 1; }
	grep -E 'FLW-054[24]' $(ECO2_LAYOUT)/route.log

$(ECO2_RESULTS)/6_final.def: $(ECO2_LAYOUT)/patched.def $(ECO2_LAYOUT)/routed.def
	mkdir -p $(@D)
	$(PYTHON) flow/eco_splice.py --lef $(TECH_LEF) $(ECO2_PATCH) $^ $@

# Database, netlist and constraints of the patched layout, for the views and the own checks
$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.v &: $(ECO2_RESULTS)/6_final.def
	LEFS="$(CHECK_LEFS)" DEF=$< DATABASE=$(ECO2_RESULTS)/6_final.odb NETLIST=$(ECO2_RESULTS)/6_final.v \
	  $(OPENROAD_EXE) -exit -no_init flow/scripts/eco_database.tcl > $(ECO2_LAYOUT)/database.log 2>&1 \
	  || { tail -n 20 $(ECO2_LAYOUT)/database.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc

# The merge writes its log into the flow's log folder, which no stage of this flow has made
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	mkdir -p $(ECO2_WORK)/logs/asap7/delta_prefetcher/base
	$(FLOW) WORK_HOME=$(ECO2_WORK) do-gds

eco2-layout: $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.odb

# Hand-off views of the ECO's database, by release 1.4's view scripts in a folder of their own
ECO2_HANDOFF := $(ECO2)/handoff
eco2-handoff: eco2-layout
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(ECO2_HANDOFF) HANDOFF_SOURCE=$(ECO2_RESULTS)

eco2-release-views: eco2-handoff
	@mkdir -p views/eco2
	cp $(addprefix $(ECO2_HANDOFF)/,$(RELEASED_VIEWS)) views/eco2/

# The ECO's whole sign-off and the project's own checks on its database. A failing own check does not stop the
# others, and the target fails at the end.
eco2-signoff: eco2-layout $(ECO2_SYNTH_NETLIST) eco2-handoff
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/delta_prefetcher_eco2 $(SIGNOFF_ARGS)

eco2-checks: eco2-layout $(ECO2_MODULE_USAGE)
	status=0; \
	$(MAKE) -k --no-print-directory check-utilization check-regions check-unloaded check-scan-shift check-slvt \
	  check-floorplan CHECK_DEF=$(ECO2_RESULTS)/6_final.def FINAL_DEF=$(ECO2_RESULTS)/6_final.def \
	  REGION_USAGE=$(ECO2_MODULE_USAGE) \
	  FINAL_NETLIST=$(ECO2_RESULTS)/6_final.v FINAL_SPEF=$(ECO2_RESULTS)/6_final.spef CHECKS_WORK=$(ECO2)/checks \
	  || status=1; \
	$(PYTHON) checks/spare_report.py $(ECO2_RESULTS)/6_final.def --lef $(CHECK_LEFS) --used $(ECO2_PATCH) || status=1; \
	$(MAKE) -k --no-print-directory eco2-check-cases eco2-test-check-cases eco2-equivalence eco2-training || status=1; \
	exit $$status

# Release 1.4's build, the ECO on its final database, its sign-off and the own checks
eco2: eco eco2-signoff eco2-checks

# Setup and hold of every path through the nets that the patch made, at SS and FF in both modes, in the hand-off's
# sessions on the ECO's extraction
.PHONY: eco2-paths eco2-path-sessions
eco2-paths: eco2-handoff
	$(MAKE) --no-print-directory eco2-path-sessions HANDOFF=$(ECO2_HANDOFF) HANDOFF_SOURCE=$(ECO2_RESULTS)

eco2-path-sessions: $(HANDOFF_DB) $(call handoff_gates,SS) $(call handoff_gates,FF)
	@mkdir -p $(ECO2)/timing
	@for session in func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF; do \
	  IFS=: read mode corner kit <<< "$$session"; \
	  MODE=$$mode CORNER=$$corner KIT_CORNER=$$kit SDC=constraints/delta_prefetcher_$$mode.sdc PROCS=$(SIGNOFF_PROCS) \
	    NETS='eco2_*' $(HANDOFF_SESSION) $(HANDOFF_TCL) flow/scripts/eco_path_timing.tcl \
	    > $(ECO2)/timing/paths_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(ECO2)/timing/paths_$${mode}_$$corner.log; exit 1; }; \
	  sed -n '/^Paths through/,$$p' $(ECO2)/timing/paths_$${mode}_$$corner.log; \
	done
