# Power on the workload by class and by module, from a sign-off run's per-instance table and activity
# POWER_RUN names the sign-off run's folder, whose power, activity and parasitics it reads.

POWER_RUN ?= build/signoff/delta_prefetcher
POWER_WORK := build/power
POWER_DATABASE ?= $(ECO_RESULTS)/6_final.odb
POWER_NETLIST ?= $(ECO_RESULTS)/6_final.v

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_WORK)
	PLATFORM_LIB=$(ASAP7)/lib/NLDM DATABASE=$(abspath $(POWER_DATABASE)) SPEF=$(abspath $(POWER_RUN))/parasitics/TT.spef \
	  ACTIVITY=$(abspath $(POWER_RUN))/activity/activity.tcl OUTPUT=$(abspath $(POWER_WORK))/registers_clock.tsv \
	  $(OPENROAD_EXE) -exit -no_init -threads 2 runs/power/flop_clock_power.tcl > $(POWER_WORK)/registers_clock.log 2>&1 \
	  || { tail -n 20 $(POWER_WORK)/registers_clock.log; exit 1; }
	$(PYTHON) runs/power/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv \
	  --registers $(POWER_WORK)/registers_clock.tsv --netlist $(POWER_NETLIST) \
	  --activity $(POWER_RUN)/activity/activity.tcl --limits signoff/delta_prefetcher.limits.toml \
	  --title "Power on the workload, $(POWER_RUN)" > $(POWER_WORK)/breakdown.txt
	cat $(POWER_WORK)/breakdown.txt
