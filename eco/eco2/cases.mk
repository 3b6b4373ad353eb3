# ECO 2's case check, on the patched copy of the frozen sources in $(ECO2_SRC)

ECO2 ?= build/eco2
ECO2_SRC ?= $(ECO2)/src
ECO2_CASES := eco/eco2/cases
PYTHON ?= python3

# A copy patched in the model alone, where no rule of the ECO's makes the whole patched copy. Include this file after
# that rule, which sets ECO2_APPLIED.
ifndef ECO2_APPLIED
ECO2_APPLIED := $(ECO2_SRC)/model.applied
$(ECO2_APPLIED): eco/eco2/model.patch $(shell find model tests/cases -type f -not -name '*.pyc')
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model design.json $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco2/model.patch
	touch $@
endif

.PHONY: eco2-check-cases eco2-test-check-cases

# The patched model writes the locked runs and ECO 2's run again, each folder at its own clk period, and the
# committed files must match them byte for byte, both ways. The model's unit tests run on the same copy.
eco2-check-cases: $(ECO2_APPLIED)
	$(PYTHON) eco/eco2/check_cases.py --source $(ECO2_SRC) --locked tests/cases --cases $(ECO2_CASES) \
	  --work $(ECO2)/cases
	cd $(ECO2_SRC) && $(PYTHON) -m unittest model/test_model.py

# One byte of a copy of the 1.052 ns training vectors altered: an idle cycle's pf_valid set to 1
ECO2_ALTERED := $(ECO2)/cases_altered
eco2-test-check-cases: $(ECO2_APPLIED)
	rm -rf $(ECO2_ALTERED) $(ECO2_ALTERED)_written
	mkdir -p $(ECO2_ALTERED)
	cp -r $(ECO2_CASES)/. $(ECO2_ALTERED)/
	printf '1' | dd of=$(ECO2_ALTERED)/clk_1052ps/training.exp bs=1 seek=96 conv=notrunc status=none
	! cmp -s $(ECO2_CASES)/clk_1052ps/training.exp $(ECO2_ALTERED)/clk_1052ps/training.exp
	@$(PYTHON) eco/eco2/check_cases.py --source $(ECO2_SRC) --locked tests/cases --cases $(ECO2_ALTERED) \
	  --work $(ECO2_ALTERED)_written > $(ECO2_ALTERED).log 2>&1; \
	  test $$? -eq 1 || { cat $(ECO2_ALTERED).log; echo "eco2 cases_altered: no failure"; exit 1; }
	@grep -- "FAIL cases: $(ECO2_ALTERED)/clk_1052ps/training.exp differs from its generator's output" \
	  $(ECO2_ALTERED).log || { cat $(ECO2_ALTERED).log; echo "eco2 cases_altered: not refused as altered"; exit 1; }
