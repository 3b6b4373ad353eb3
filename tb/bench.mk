# Testbench runs of more than one test, and the bad inputs on which the bench must fail

BENCH_CHECKS_WORK ?= build/bench_checks
BENCH_CHECKS_BUILD ?= build/bench
BENCH_PAIR := source_enables,training
BENCH_CASES_1052 := tests/cases/clk_1052ps
BENCH_RUN = BENCH_BUILD=$(BENCH_CHECKS_BUILD) bash tools/run_bench.sh verilator

.PHONY: bench-check-runs test-bench-checks

# The two-test run of design.json at 1.052 ns, and the same pair on the 1.176 ns vectors
bench-check-runs:
	PERIOD_NS=1.052 $(BENCH_RUN) $(BENCH_PAIR) 1 +cases=$(BENCH_CASES_1052)
	PERIOD_NS=1.176 $(BENCH_RUN) $(BENCH_PAIR) 1 +cases=tests/cases

# A run that must end in exit status 1 with the given line and no BENCH PASS
define bench_must_fail
	@mkdir -p $(BENCH_CHECKS_WORK)
	@$(2) >$(BENCH_CHECKS_WORK)/$(1).log 2>&1; test $$? -eq 1 || \
	  { cat $(BENCH_CHECKS_WORK)/$(1).log; echo "$(1): no failure"; exit 1; }
	@! grep -q 'BENCH PASS' $(BENCH_CHECKS_WORK)/$(1).log || \
	  { cat $(BENCH_CHECKS_WORK)/$(1).log; echo "$(1): BENCH PASS after a failure"; exit 1; }
	@grep -q -- "$(strip $(3))" $(BENCH_CHECKS_WORK)/$(1).log || \
	  { cat $(BENCH_CHECKS_WORK)/$(1).log; echo "$(1): no line '$(strip $(3))'"; exit 1; }
	@grep -E '^(test |BENCH)' $(BENCH_CHECKS_WORK)/$(1).log
endef

# A copy of the 1.052 ns vectors in which the first request of one expected file names the next source
define bench_altered_cases
	rm -rf $(1)
	mkdir -p $(1)
	cp $(BENCH_CASES_1052)/* $(1)/
	rm -f $(1)/$(2)
	awk '!done && $$1 == "1" { $$4 = ($$4 + 1) % 4; done = 1 } { print }' $(BENCH_CASES_1052)/$(2) > $(1)/$(2)
	! cmp -s $(BENCH_CASES_1052)/$(2) $(1)/$(2)
endef

# The pair must fail on an altered value in either test's expected file, and regport on a failed check of its
# directed tasks. Those checks lie outside the vectors, so a copy of the bench expects a wrong CONTROL value in the
# last of them, the check after which the bench used to print BENCH PASS in the same time step.
test-bench-checks:
	$(call bench_altered_cases,$(BENCH_CHECKS_WORK)/cases_first_altered,source_enables.exp)
	$(call bench_must_fail,bench_first_altered,\
	  PERIOD_NS=1.052 $(BENCH_RUN) $(BENCH_PAIR) 1 +cases=$(BENCH_CHECKS_WORK)/cases_first_altered,\
	  ^BENCH FAIL: source_enables: request line)
	$(call bench_altered_cases,$(BENCH_CHECKS_WORK)/cases_second_altered,training.exp)
	$(call bench_must_fail,bench_second_altered,\
	  PERIOD_NS=1.052 $(BENCH_RUN) $(BENCH_PAIR) 1 +cases=$(BENCH_CHECKS_WORK)/cases_second_altered,\
	  ^BENCH FAIL: training: request line)
	rm -rf $(BENCH_CHECKS_WORK)/regport_fault
	mkdir -p $(BENCH_CHECKS_WORK)/regport_fault
	sed '/CONTROL after cfg resets alone/s/h0000_0061/h0000_0060/' tb/delta_prefetcher_tb.sv \
	  > $(BENCH_CHECKS_WORK)/regport_fault/delta_prefetcher_tb.sv
	! cmp -s tb/delta_prefetcher_tb.sv $(BENCH_CHECKS_WORK)/regport_fault/delta_prefetcher_tb.sv
	$(call bench_must_fail,bench_regport_fault,\
	  PERIOD_NS=1.052 BENCH_SOURCE=$(BENCH_CHECKS_WORK)/regport_fault/delta_prefetcher_tb.sv \
	  BENCH_BUILD=$(BENCH_CHECKS_WORK)/regport_fault bash tools/run_bench.sh verilator regport 1,\
	  ^BENCH FAIL: regport: CONTROL after cfg resets alone)
	@echo "the bench fails on every bad input, with no BENCH PASS"
