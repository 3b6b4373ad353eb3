# Closing ECO on the routed design, with its own GDS merge

ECO_WORK ?= $(CURDIR)/build/eco
ECO_RESULTS ?= $(ECO_WORK)/results/asap7/delta_prefetcher/base
ECO_THREADS ?= 4
ECO_FLOW = $(FLOW) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS)
STAMP_FILES_eco = flow/scripts/eco.tcl flow/scripts/clock_procs.tcl

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(addprefix $(ECO_RESULTS)/6_final.,odb def v spef) &: $(RESULTS)/6_final.def $(call stamp,eco)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=$(RESULTS)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds
