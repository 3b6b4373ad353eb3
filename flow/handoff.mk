# Hand-off views for slice integration, from the closing ECO's database

# The final database that the views are written from, by default the closing ECO's. An ECO on the released layout
# names its own, with a hand-off folder of its own.
HANDOFF := build/handoff
HANDOFF_SOURCE ?= $(ECO_RESULTS)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_TIMING := $(HANDOFF_WORK)/timing
HANDOFF_CORNERS := slow fast
HANDOFF_MODEL_MODES := func shift
HANDOFF_TIMING_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_RUN ?=
HANDOFF_STA ?= openroad
HANDOFF_LOGS := $(HANDOFF_WORK)/logs/asap7/delta_prefetcher/base
SIGNOFF_PROCS ?= /opt/signoff/sdc.tcl

# The flow's run target keeps its logs under WORK_HOME, so the hand-off sessions get a work folder of their own.
HANDOFF_FLOW = $(FLOW) WORK_HOME=$(CURDIR)/$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS)

# Released views, committed in views/ and compared by sign-off with the ones built here. A model is named by its
# corner, and the shift-mode models by mode and corner.
model_view = delta_prefetcher_$(if $(filter shift,$(1)),shift_)$(2).lib
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(call model_view,$(mode),$(corner))))
RELEASED_VIEWS := delta_prefetcher.lef $(HANDOFF_MODELS) delta_prefetcher_pins.csv

HANDOFF_COPIES := $(addprefix $(HANDOFF)/delta_prefetcher.,odb def v)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/delta_prefetcher.spef $(HANDOFF)/delta_prefetcher.gds \
                 $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/delta_prefetcher_$(mode).sdc)
HANDOFF_CHECKED := $(HANDOFF_REPORTS)/clock_trunks.rpt $(HANDOFF_REPORTS)/aged_timing.rpt \
                   $(HANDOFF_REPORTS)/sdc_comparison.rpt $(HANDOFF_REPORTS)/views.rpt

# Content stamps of the hand-off's own scripts, kept beside its work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
handoff_stamp = $(HANDOFF_STAMPS)/$(1).sha
$(HANDOFF_STAMPS)/%.sha: always
	@mkdir -p $(@D)
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_FILES_handoff_abstract = flow/scripts/handoff_abstract.tcl
STAMP_FILES_handoff_extraction = flow/scripts/handoff_extraction.tcl
STAMP_FILES_handoff_model = flow/scripts/handoff_model.tcl
$(foreach mode,$(HANDOFF_MODEL_MODES),\
  $(eval STAMP_FILES_handoff_model_sdc_$(mode) = constraints/delta_prefetcher_$(mode).sdc))
STAMP_FILES_handoff_pins = flow/pin_order.py
STAMP_FILES_handoff_timing = $(addprefix flow/scripts/handoff_,load.tcl timing.tcl aged_timing.tcl trunks.tcl)
STAMP_FILES_handoff_sdc = flow/scripts/handoff_load.tcl flow/scripts/handoff_sdc.tcl
STAMP_FILES_handoff_views = $(addprefix flow/scripts/handoff_,load.tcl views.tcl database.tcl) flow/pin_places.py \
                            $(RELEASE_ABSTRACT)
$(foreach mode,$(HANDOFF_MODES),\
  $(eval STAMP_FILES_handoff_constraints_$(mode) = constraints/delta_prefetcher_$(mode).sdc))

.PHONY: handoff handoff-views handoff-reports release-views check-handoff-sdc check-handoff-views \
        test-handoff-sdc test-handoff-views test-handoff-abstract pin-places check-pin-places check-release-pins \
        test-pin-places clean-handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKED)
handoff-views: $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS))
handoff-reports: $(HANDOFF_REPORTS)/clock_trunks.rpt $(HANDOFF_REPORTS)/aged_timing.rpt

# The views just built become the committed ones
release-views: handoff-views
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) views/

# Final database, layout and netlist
# The final stage writes the database and netlist together with the DEF, which stands for all of them here.
$(HANDOFF_COPIES): $(HANDOFF)/delta_prefetcher.%: $(HANDOFF_SOURCE)/6_final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.$* $@

$(HANDOFF)/delta_prefetcher.gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics
# The router's own extraction reads the worst setup path about 8 ps slower than sign-off's extraction of the same
# layout (run record r14), so the hand-off is extracted as sign-off extracts it: the kit's rules, and the kit's
# resistance on every via cut. One extraction serves every corner.
$(HANDOFF)/delta_prefetcher.spef: $(HANDOFF_SOURCE)/6_final.def $(call handoff_stamp,handoff_extraction)
	@mkdir -p $(HANDOFF_WORK)
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$< SPEF=$@.new RULES=$(ASAP7)/rcx_patterns.rules \
	  WIRE_RC=$(ASAP7)/setRC.tcl $(HANDOFF_STA) -exit -no_init flow/scripts/handoff_extraction.tcl \
	  > $(HANDOFF_WORK)/extraction.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/extraction.log; exit 1; }
	mv $@.new $@

# Abstract
$(HANDOFF)/delta_prefetcher.lef: $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_WORK)/delta_prefetcher_model_func.sdc \
  $(call handoff_stamp,handoff_abstract)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  DATABASE=$(HANDOFF_SOURCE)/6_final.odb MODEL_SDC=$(CURDIR)/$(HANDOFF_WORK)/delta_prefetcher_model_func.sdc \
	  ABSTRACT_LEF=$(CURDIR)/$@ > /dev/null || { tail -n 20 $(HANDOFF_LOGS)/handoff_abstract.log; exit 1; }

# Timing models, one session for each mode and corner
# write_timing_model counts a clock port's driving cell into every arc, so the models are written from a copy of
# each mode's SDC without its set_driving_cell lines. With both corners loaded, the fast model would get the slow
# clock-to-output. The functional models hold scan_en by case analysis, so scan shift has models of its own, in
# which scan_en and the scan ports have their arcs to both clocks.
define handoff_model_sdc_rule
$(HANDOFF_WORK)/delta_prefetcher_model_$(1).sdc: $(call handoff_stamp,handoff_model_sdc_$(1))
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' constraints/delta_prefetcher_$(1).sdc > $$@
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(eval $(call handoff_model_sdc_rule,$(mode))))

define handoff_model_rule
$(HANDOFF)/$(call model_view,$(1),$(2)): $(HANDOFF_SOURCE)/6_final.def $(HANDOFF)/delta_prefetcher.spef \
  $(HANDOFF_WORK)/delta_prefetcher_model_$(1).sdc $(call handoff_stamp,handoff_model)
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$(1)_$(2) \
	  CORNERS=$(2) MODE=$(1) DATABASE=$(HANDOFF_SOURCE)/6_final.odb PARASITICS=$(CURDIR)/$(HANDOFF)/delta_prefetcher.spef \
	  MODEL_SDC=$(CURDIR)/$(HANDOFF_WORK)/delta_prefetcher_model_$(1).sdc LIBERTY_MODEL=$(CURDIR)/$$@ \
	  > /dev/null || { tail -n 20 $(HANDOFF_LOGS)/handoff_model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model_rule,$(mode),$(corner)))))

# Pin order
$(HANDOFF)/delta_prefetcher_pins.csv: $(HANDOFF_SOURCE)/6_final.def $(call handoff_stamp,handoff_pins)
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py $< --output $@

# Libraries of the timing sessions, by corner, as sign-off loads them
# The kit's clock gates give their falling edge an arc with a condition on ENA and SE. When scan_en is held at 1
# the timer then disables the default arc as well, and no rising edge passes a gate in shift. The copies drop that
# condition.
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
handoff_gates = $(foreach vt,RVT LVT SLVT,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
handoff_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
                    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
                  $(call handoff_gates,$(1)) \
                  $(foreach name,fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(ASAP7)/lib/NLDM/$(name).lib)

$(HANDOFF_LIBERTY)/%.lib: $(ASAP7)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	@! cmp -s $< $@ || { echo "$<: no clock-gate arc condition to drop"; rm $@; exit 1; }

# Timing sessions on the routed block, one for each mode and corner
HANDOFF_DB := $(HANDOFF)/delta_prefetcher.def $(HANDOFF)/delta_prefetcher.spef
HANDOFF_SESSION = LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(HANDOFF)/delta_prefetcher.def \
  SPEF=$(HANDOFF)/delta_prefetcher.spef RUN="$(HANDOFF_RUN)" \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),LIBERTY_$(corner)="$(call handoff_liberty,$(call kit_corner,$(corner)))")
HANDOFF_TCL = $(HANDOFF_STA) -exit -no_init -threads $(HANDOFF_THREADS)
handoff_session_failed = { tail -n 20 $(1); exit 1; }

# Committed constraints as sign-off reads them. Each session also writes its section of the aged-timing report and
# the reference pins that sign-off's at_mean_arrival chose, and the functional one at SS writes the trunk report.
define handoff_timing_rules
$(HANDOFF_TIMING)/committed_$(1)_$(2).slacks $(HANDOFF_TIMING)/committed_$(1)_$(2).rpt \
  $(HANDOFF_TIMING)/committed_$(1)_$(2).references \
  $(if $(filter func_slow,$(1)_$(2)),$(HANDOFF_TIMING)/clock_trunks.rpt) &: \
  $(call handoff_stamp,handoff_constraints_$(1)) $(HANDOFF_DB) $(call handoff_gates,$(call kit_corner,$(2))) \
  $(call handoff_stamp,handoff_timing)
	@mkdir -p $(HANDOFF_TIMING)
	@echo "timing of $(1) at $(2) with the committed SDC"
	@MODE=$(1) CORNER=$(2) KIT_CORNER=$(call kit_corner,$(2)) SDC=constraints/delta_prefetcher_$(1).sdc \
	  PROCS=$(SIGNOFF_PROCS) \
	  SLACKS=$(HANDOFF_TIMING)/committed_$(1)_$(2).slacks REPORT=$(HANDOFF_TIMING)/committed_$(1)_$(2).rpt \
	  REFERENCES=$(HANDOFF_TIMING)/committed_$(1)_$(2).references \
	  $(if $(filter func_slow,$(1)_$(2)),TRUNKS=$(HANDOFF_TIMING)/clock_trunks.rpt) $(HANDOFF_SESSION) \
	  $(HANDOFF_TCL) flow/scripts/handoff_timing.tcl > $(HANDOFF_TIMING)/committed_$(1)_$(2).log 2>&1 \
	  || $(call handoff_session_failed,$(HANDOFF_TIMING)/committed_$(1)_$(2).log)

# Hand-off constraints in a fresh session, without the sign-off procedures
$(HANDOFF_TIMING)/handoff_$(1)_$(2).slacks: $(HANDOFF)/delta_prefetcher_$(1).sdc $(HANDOFF_DB) \
  $(call handoff_gates,$(call kit_corner,$(2))) $(call handoff_stamp,handoff_timing)
	@mkdir -p $(HANDOFF_TIMING)
	@echo "timing of $(1) at $(2) with the hand-off SDC"
	@MODE=$(1) CORNER=$(2) KIT_CORNER=$(call kit_corner,$(2)) SDC=$$< SLACKS=$$@ $(HANDOFF_SESSION) \
	  $(HANDOFF_TCL) flow/scripts/handoff_timing.tcl > $$(@:.slacks=.log) 2>&1 \
	  || $(call handoff_session_failed,$$(@:.slacks=.log))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  $(eval $(call handoff_timing_rules,$(mode),$(corner)))))

# Constraints that stand alone: the committed SDC with the reference pins of every corner written in
$(HANDOFF)/delta_prefetcher_%.sdc: $(call handoff_stamp,handoff_constraints_%) $(call handoff_stamp,handoff_sdc) \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_TIMING)/committed_%_$(corner).references)
	SDC=constraints/delta_prefetcher_$*.sdc PROCS=$(SIGNOFF_PROCS) OUTPUT=$@ \
	  REFERENCES="$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	    $(corner) $(HANDOFF_TIMING)/committed_$*_$(corner).references)" \
	  tclsh flow/scripts/handoff_sdc.tcl

# Reports
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(mode)_$(corner)))

$(HANDOFF_REPORTS)/aged_timing.rpt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TIMING)/committed_$(session).rpt)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_REPORTS)/clock_trunks.rpt: $(HANDOFF_TIMING)/clock_trunks.rpt
	@mkdir -p $(@D)
	cp $< $@

# Hand-off constraints against the committed ones: worst setup and hold, overall and by port group, within 1 ps
HANDOFF_SDC_TOLERANCE_PS := 1.0
check-handoff-sdc: $(HANDOFF_REPORTS)/sdc_comparison.rpt

$(HANDOFF_REPORTS)/sdc_comparison.rpt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/delta_prefetcher_$(mode).sdc) \
  $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TIMING)/committed_$(session).slacks \
    $(HANDOFF_TIMING)/handoff_$(session).slacks) flow/scripts/handoff_compare.tcl
	@mkdir -p $(@D)
	tclsh flow/scripts/handoff_compare.tcl $(HANDOFF_SDC_TOLERANCE_PS) $(filter %.sdc %.slacks,$^) | tee $@.log; \
	  test $${PIPESTATUS[0]} -eq 0 && mv $@.log $@

# The comparison must fail on a hand-off SDC that sources a file outside the hand-off, and on one whose setup
# uncertainty is 5 ps larger
HANDOFF_TEST := $(HANDOFF_WORK)/test
test-handoff-sdc: $(HANDOFF_TIMING)/committed_func_slow.slacks $(HANDOFF)/delta_prefetcher_func.sdc $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_TEST)
	! tclsh flow/scripts/handoff_compare.tcl $(HANDOFF_SDC_TOLERANCE_PS) tests/cases/handoff_sdc_outside.sdc \
	  $(HANDOFF_TIMING)/committed_func_slow.slacks $(HANDOFF_TIMING)/committed_func_slow.slacks \
	  > $(HANDOFF_TEST)/outside.log
	grep "FAIL hand-off constraints: .*handoff_sdc_outside.sdc:.* outside the hand-off" $(HANDOFF_TEST)/outside.log
	cat $(HANDOFF)/delta_prefetcher_func.sdc tests/cases/handoff_sdc_uncertainty.sdc \
	  > $(HANDOFF_TEST)/delta_prefetcher_func.sdc
	@echo "timing of func at slow with the hand-off SDC and the larger uncertainty"
	@MODE=func CORNER=slow KIT_CORNER=SS SDC=$(HANDOFF_TEST)/delta_prefetcher_func.sdc \
	  SLACKS=$(HANDOFF_TEST)/uncertainty_func_slow.slacks $(HANDOFF_SESSION) \
	  $(HANDOFF_TCL) flow/scripts/handoff_timing.tcl > $(HANDOFF_TEST)/uncertainty_func_slow.log 2>&1 \
	  || $(call handoff_session_failed,$(HANDOFF_TEST)/uncertainty_func_slow.log)
	! tclsh flow/scripts/handoff_compare.tcl $(HANDOFF_SDC_TOLERANCE_PS) $(HANDOFF_TEST)/delta_prefetcher_func.sdc \
	  $(HANDOFF_TIMING)/committed_func_slow.slacks $(HANDOFF_TEST)/uncertainty_func_slow.slacks \
	  > $(HANDOFF_TEST)/uncertainty.log
	grep "FAIL hand-off constraints: func_slow: setup all slack differs by -5" $(HANDOFF_TEST)/uncertainty.log
	@echo "the comparison fails on both bad hand-off constraints"

# Each view opened once in a fresh session: the database in the layout tool, the GDS in KLayout, the abstract, pin
# order and models in OpenROAD, and the netlist linked with the kit's libraries, its SPEF and each mode's SDC. The
# slice integrates release 1.0's abstract, so every signal pin of the new abstract must also keep release 1.0's
# direction, layer, edge and rectangle.
check-handoff-views: $(HANDOFF_REPORTS)/views.rpt

RELEASE_ABSTRACT := views/release-1.0/delta_prefetcher.lef

HANDOFF_VIEW_SESSION = LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" TECH_LEF=$(TECH_LEF) \
  ABSTRACT=$(HANDOFF)/delta_prefetcher.lef PINS=$(HANDOFF)/delta_prefetcher_pins.csv \
  NETLIST=$(HANDOFF)/delta_prefetcher.v SPEF=$(HANDOFF)/delta_prefetcher.spef \
  LIBERTY="$(call handoff_liberty,SS)"

$(HANDOFF_REPORTS)/views.rpt: $(HANDOFF_VIEWS) $(call handoff_gates,SS) $(call handoff_stamp,handoff_views)
	@mkdir -p $(@D) $(HANDOFF_WORK)/views
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_database.tcl RUN_LOG_NAME_STEM=handoff_database \
	  DATABASE=$(CURDIR)/$(HANDOFF)/delta_prefetcher.odb ABSTRACT=$(CURDIR)/$(HANDOFF)/delta_prefetcher.lef \
	  > /dev/null || { tail -n 20 $(HANDOFF_LOGS)/handoff_database.log; exit 1; }
	grep -E '^(PASS|FAIL) ' $(HANDOFF_LOGS)/handoff_database.log > $@.log
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; box = layout.top_cell().dbbox(); \
	  empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty()); \
	  ok = tops == ["delta_prefetcher"]; \
	  print(("PASS" if ok else "FAIL") + " GDS: top cells %s, %.3f x %.3f um, empty cells %s" \
	    % (" ".join(tops), box.width(), box.height(), " ".join(empty) or "none")); sys.exit(0 if ok else 1)' \
	  $(HANDOFF)/delta_prefetcher.gds >> $@.log
	@for mode in $(HANDOFF_MODES); do \
	  echo "netlist, SPEF and $$mode SDC"; \
	  VIEW=netlist MODE=$$mode SDC=$(HANDOFF)/delta_prefetcher_$$mode.sdc \
	    INPUTS=$(HANDOFF_WORK)/views/inputs_$$mode.txt $(HANDOFF_VIEW_SESSION) \
	    $(HANDOFF_TCL) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/views/views_$$mode.log 2>&1 \
	    || $(call handoff_session_failed,$(HANDOFF_WORK)/views/views_$$mode.log); \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/views/views_$$mode.log >> $@.log; \
	done
	@echo "abstract, pin order and timing models"
	@VIEW=abstract MODELS="$(HANDOFF_MODEL_LIST)" $(HANDOFF_INPUT_LISTS) \
	  $(HANDOFF_VIEW_SESSION) $(HANDOFF_TCL) flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_WORK)/views/views_abstract.log 2>&1 \
	  || $(call handoff_session_failed,$(HANDOFF_WORK)/views/views_abstract.log)
	grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/views/views_abstract.log >> $@.log
	$(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --compare $(HANDOFF)/delta_prefetcher.lef | tee -a $@.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.log $@
	cat $@

HANDOFF_MODEL_LIST = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                       $(mode) $(HANDOFF)/$(call model_view,$(mode),$(corner))))
HANDOFF_INPUT_LISTS = $(foreach mode,$(HANDOFF_MODEL_MODES),INPUTS_$(mode)=$(HANDOFF_WORK)/views/inputs_$(mode).txt)

# The view check must fail on a timing model that lacks most of the block's pins, on one whose clock pin allows a
# 97 ps transition, and on a shift model without scan_en's arcs. The bad models come with short lists of the inputs
# that their mode reads.
test-handoff-views: test-handoff-abstract $(HANDOFF)/delta_prefetcher.lef $(HANDOFF)/delta_prefetcher_pins.csv
	@mkdir -p $(HANDOFF_WORK)/views
	@echo "abstract and pin order with bad timing models"
	@! VIEW=abstract MODELS="func tests/cases/handoff_model_missing_pins.lib \
	  func tests/cases/handoff_model_clock_97ps.lib shift tests/cases/handoff_model_shift_no_scan_en.lib" \
	  INPUTS_func=tests/cases/handoff_inputs_func.txt INPUTS_shift=tests/cases/handoff_inputs_shift.txt \
	  $(HANDOFF_VIEW_SESSION) $(HANDOFF_TCL) flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_WORK)/views/views_bad_model.log 2>&1
	grep "FAIL timing model handoff_model_missing_pins.lib: .* pins of the abstract missing" \
	  $(HANDOFF_WORK)/views/views_bad_model.log
	grep "FAIL timing model handoff_model_clock_97ps.lib: clock pin clk allows a 97.46474 ps transition, above 60.0 ps" \
	  $(HANDOFF_WORK)/views/views_bad_model.log
	grep "FAIL timing model handoff_model_shift_no_scan_en.lib: 2 arcs missing for inputs read in shift mode, first {scan_en from cfg_clk} {scan_en from clk}" \
	  $(HANDOFF_WORK)/views/views_bad_model.log
	@echo "the view check fails on each bad timing model"

# The comparison with release 1.0's abstract must pass on that abstract itself and on release 1.0.1's, and fail on
# one with a pin moved along its edge, on one with a pin on another layer, and on a file that is not there
HANDOFF_ABSTRACT_TEST := $(HANDOFF_WORK)/views/release_abstract
test-handoff-abstract:
	@mkdir -p $(HANDOFF_ABSTRACT_TEST)
	$(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --compare $(RELEASE_ABSTRACT) > $(HANDOFF_ABSTRACT_TEST)/same.log
	grep "^PASS abstract $(RELEASE_ABSTRACT) against $(RELEASE_ABSTRACT): 225 signal pins" \
	  $(HANDOFF_ABSTRACT_TEST)/same.log
	$(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --compare views/delta_prefetcher.lef \
	  > $(HANDOFF_ABSTRACT_TEST)/release_1.0.1.log
	grep "^PASS abstract views/delta_prefetcher.lef against $(RELEASE_ABSTRACT): 225 signal pins" \
	  $(HANDOFF_ABSTRACT_TEST)/release_1.0.1.log
	! $(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --compare tests/cases/handoff_abstract_moved_pin.lef \
	  > $(HANDOFF_ABSTRACT_TEST)/moved_pin.log
	grep "^FAIL abstract .*: 1 of 225 pins differ, first fb_valid rectangle 0 67.584 0.084 67.608 instead of 0 67.776 0.084 67.8$$" \
	  $(HANDOFF_ABSTRACT_TEST)/moved_pin.log
	! $(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --compare tests/cases/handoff_abstract_other_layer.lef \
	  > $(HANDOFF_ABSTRACT_TEST)/other_layer.log
	grep "^FAIL abstract .*: 1 of 225 pins differ, first fb_core\[0\] layer M6 instead of M4$$" \
	  $(HANDOFF_ABSTRACT_TEST)/other_layer.log
	rm -f $(HANDOFF_ABSTRACT_TEST)/absent.lef
	! $(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --compare $(HANDOFF_ABSTRACT_TEST)/absent.lef \
	  > $(HANDOFF_ABSTRACT_TEST)/absent.log
	grep "^FAIL abstract .*absent.lef against .*: .*absent.lef" $(HANDOFF_ABSTRACT_TEST)/absent.log
	@echo "the comparison with release 1.0's abstract passes on its releases and fails on each bad abstract"

# Pin places for the flow, written from release 1.0's abstract
pin-places:
	$(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --output flow/pin_places.csv

# The abstract just built against release 1.0's
check-release-pins: $(HANDOFF)/delta_prefetcher.lef
	$(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --compare $<

# A generated file must be what its generator writes: the pin places written again from release 1.0's abstract,
# byte for byte
PIN_PLACES ?= flow/pin_places.csv
check-pin-places:
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) flow/pin_places.py $(RELEASE_ABSTRACT) --output $(HANDOFF_WORK)/pin_places.csv
	@cmp $(PIN_PLACES) $(HANDOFF_WORK)/pin_places.csv || \
	  { diff $(PIN_PLACES) $(HANDOFF_WORK)/pin_places.csv | head -n 12; \
	  echo "FAIL pin places: $(PIN_PLACES) is not what flow/pin_places.py writes from $(RELEASE_ABSTRACT)"; exit 1; }
	@echo "PASS pin places: $(PIN_PLACES) is what flow/pin_places.py writes from $(RELEASE_ABSTRACT)"

# The check must fail on a copy of the pin places with one pin on another layer
test-pin-places:
	@mkdir -p $(HANDOFF_WORK)
	sed '3s/,M5,/,M7,/' flow/pin_places.csv > $(HANDOFF_WORK)/pin_places_other_layer.csv
	! $(MAKE) --no-print-directory check-pin-places PIN_PLACES=$(HANDOFF_WORK)/pin_places_other_layer.csv \
	  > $(HANDOFF_WORK)/pin_places_other_layer.log 2>&1
	grep "^FAIL pin places: $(HANDOFF_WORK)/pin_places_other_layer.csv is not what" \
	  $(HANDOFF_WORK)/pin_places_other_layer.log
	@echo "the pin places check fails on an edited copy"

clean-handoff:
	rm -rf $(HANDOFF)

# Worst setup of the table loop's two stages and into the macros, at SS in the functional mode, from the hand-off's
# database and extraction, with each worst path in full in table_loop_paths.txt
.PHONY: report-table-loop
report-table-loop: $(HANDOFF_DB) $(call handoff_gates,SS)
	@mkdir -p $(HANDOFF_TIMING)
	@MODE=func CORNER=slow KIT_CORNER=SS SDC=constraints/delta_prefetcher_func.sdc PROCS=$(SIGNOFF_PROCS) \
	  PATH_DETAIL=$(CURDIR)/$(HANDOFF_TIMING)/table_loop_paths.txt \
	  $(HANDOFF_SESSION) $(HANDOFF_TCL) flow/scripts/table_loop_timing.tcl > $(HANDOFF_TIMING)/table_loop.log 2>&1 \
	  || $(call handoff_session_failed,$(HANDOFF_TIMING)/table_loop.log)
	@sed -n '/^Setup of the table loop/,$$p' $(HANDOFF_TIMING)/table_loop.log

# Failing setup endpoints by path class, at SS in the functional mode, from the hand-off's database and extraction.
# PATHS_SLACK sets the slack under which an endpoint is listed (ps).
PATHS_SLACK ?= 0
.PHONY: timing-paths
timing-paths: $(HANDOFF_TIMING)/func_slow.paths
	$(PYTHON) checks/path_classes.py $<

$(HANDOFF_TIMING)/func_slow.paths: $(HANDOFF_DB) $(call handoff_gates,SS) flow/scripts/timing_paths.tcl
	@mkdir -p $(@D)
	@MODE=func CORNER=slow KIT_CORNER=SS SDC=constraints/delta_prefetcher_func.sdc PROCS=$(SIGNOFF_PROCS) \
	  PATHS=$@.new SLACK_LIMIT=$(PATHS_SLACK) $(HANDOFF_SESSION) \
	  $(HANDOFF_TCL) flow/scripts/timing_paths.tcl > $(@:.paths=.paths.log) 2>&1 \
	  || $(call handoff_session_failed,$(@:.paths=.paths.log))
	@mv $@.new $@
