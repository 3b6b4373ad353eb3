# ECO 1, a switch for each prediction source, made on release 1.0's final database
# The frozen RTL, bench, model and vectors stay as released. The ECO's changes to them are patches, applied here to
# a copy of the frozen sources in build/eco1/src, where the patched model writes every run's vectors again.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(addprefix eco/eco1/,rtl.patch model.patch tb.patch)
ECO1_FROZEN := rtl tb model tests/cases design.json
STAMP_FILES_eco1_sources = $(ECO1_PATCHES) $(shell find $(ECO1_FROZEN) -type f -not -name '*.pyc' | sort)
ECO1_APPLIED := $(ECO1_SRC)/patches.applied
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-sources eco1-function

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
ECO1_CONFIG := signoff/delta_prefetcher_eco1.toml
eco1-function: $(ECO1_APPLIED)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1-function -j $(SIGNOFF_THREADS)
