# Hand-off views of the final database, each read back by a tool that consumes it

VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_THREADS := 4
STA ?= sta
VIEW_DB := $(BUILD)/6_final.odb
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture
VIEW_FILES := $(addprefix $(VIEWS)/dfs_detector,.gds .lef .v _pg.v .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
export VIEW_THREADS

.PHONY: views views-all views-negative check-revisions-lef check-revisions-lef-negative

# OpenROAD session for one view: flow/SCRIPT.tcl, log NAME, fails on a constraint that matches nothing
define view_session
	@mkdir -p $(BUILD)/logs $(VIEWS)
	@echo "== $(1) ($(REV))"
	@$(3) $(PIN_ADDRESSES) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || (tail -n 30 $(BUILD)/logs/$(1).log; false)
	@! grep -a -E '(STA|ORD|ODB)-[0-9]+\].*(not found|no valid objects)' $(BUILD)/logs/$(1).log \
	  || (echo "$(1): a constraint or query matches nothing"; rm -f $@; false)
	@grep -a -E '^(lef|liberty|netlist|sdc)( [a-z]+)?: ' $(BUILD)/logs/$(1).log || true
endef

views: $(VIEWS)/read_back.txt
	@cat $<

views-all:
	$(MAKE) REV=base BUILD=build/base views
	$(MAKE) REV=short BUILD=build/short views

$(VIEWS)/dfs_detector.gds: $(VIEW_DB)
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.gds $@

$(VIEWS)/dfs_detector.lef: $(VIEW_DB) flow/views_lef.tcl $(COMMON) $(ECO_LIBS)
	$(call view_session,views_lef,views_lef,)

$(VIEWS)/dfs_detector.v $(VIEWS)/dfs_detector_pg.v &: $(VIEW_DB) flow/views_netlist.tcl $(COMMON) $(ECO_LIBS)
	$(call view_session,views_netlist,views_netlist,)

# ASAP7 ships one extraction rules file, so there is one SPEF for all three timing corners
$(VIEWS)/dfs_detector.spef: $(VIEW_DB) flow/views_spef.tcl $(COMMON) $(ECO_LIBS)
	$(call view_session,views_spef,views_spef,)

# write_timing_model counts the driving cell of the clock port into every arc, so the models are
# written from a copy of the functional constraints without set_driving_cell.
$(VIEW_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@test "$$(grep -c '^set_driving_cell ' $<)" = 1 || (echo "$<: expected one set_driving_cell line"; false)
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS)/dfs_detector_%.lib: $(VIEW_DB) $(VIEWS)/dfs_detector.spef $(VIEW_WORK)/func_model.sdc flow/views_liberty.tcl $(COMMON) $(ECO_LIBS)
	$(call view_session,views_liberty_$*,views_liberty,CORNER=$* MODEL_SDC=$(VIEW_WORK)/func_model.sdc)

$(VIEWS)/dfs_detector_%.sdc: $(VIEW_DB) $(VIEWS)/dfs_detector.spef constraints/%.sdc flow/views_sdc.tcl $(COMMON) $(ECO_LIBS)
	$(call view_session,views_sdc_$*,views_sdc,MODE=$*)

# Read-back of every view; the summary is kept only when all pass
$(VIEWS)/read_back.txt: $(VIEW_FILES) scripts/read_views.py scripts/read_views.tcl
	@echo "== read-back ($(REV))"
	@mkdir -p $(BUILD)/logs/read_views
	@OPENROAD=$(OPENROAD) STA=$(STA) $(KLAYOUT_PYTHON) scripts/read_views.py $(VIEWS) --logs $(BUILD)/logs/read_views \
	  > $(BUILD)/logs/read_views.log 2>&1 || (grep -a -E '^(PASS|FAIL|read_views)' $(BUILD)/logs/read_views.log; \
	  echo "views: a view could not be read, see $(BUILD)/logs/read_views.log"; false)
	@grep -a -E '^(PASS|FAIL|read_views)' $(BUILD)/logs/read_views.log > $@

# The read-back must fail on a truncated timing model and on an abstract without its VDD pin
views-negative: $(VIEWS)/dfs_detector_ss.lib $(VIEWS)/dfs_detector_tt.lib $(VIEWS)/dfs_detector_ff.lib $(VIEWS)/dfs_detector.lef
	@rm -rf $(VIEW_WORK)/negative_read && mkdir -p $(VIEW_WORK)/negative_read
	@head -n $$(( $$(wc -l < $(VIEWS)/dfs_detector_ss.lib) / 2 )) $(VIEWS)/dfs_detector_ss.lib > $(VIEW_WORK)/negative_read/dfs_detector_ss.lib
	@cp $(VIEWS)/dfs_detector_tt.lib $(VIEWS)/dfs_detector_ff.lib $(VIEW_WORK)/negative_read/
	@sed '/^ *PIN VDD$$/,/^ *END VDD$$/d' $(VIEWS)/dfs_detector.lef > $(VIEW_WORK)/negative_read/dfs_detector.lef
	@! grep -q '^ *PIN VDD$$' $(VIEW_WORK)/negative_read/dfs_detector.lef || (echo "VDD pin still in the edited LEF"; false)
	@if OPENROAD=$(OPENROAD) STA=$(STA) $(KLAYOUT_PYTHON) scripts/read_views.py $(VIEW_WORK)/negative_read --only liberty,lef \
	    > $(VIEW_WORK)/negative_read/read_back.log 2>&1; then \
	  cat $(VIEW_WORK)/negative_read/read_back.log; echo "read-back passed a truncated model and a LEF without VDD"; false; \
	elif grep -q '^FAIL liberty ss: ' $(VIEW_WORK)/negative_read/read_back.log && grep -q '^FAIL lef: .*no VDD pin' $(VIEW_WORK)/negative_read/read_back.log \
	    && grep -q '^PASS liberty tt: ' $(VIEW_WORK)/negative_read/read_back.log && grep -q '^PASS liberty ff: ' $(VIEW_WORK)/negative_read/read_back.log; then \
	  grep -E '^(PASS|FAIL|read_views)' $(VIEW_WORK)/negative_read/read_back.log; \
	  echo "read-back rejects the truncated SS model and the LEF without VDD, as expected"; \
	else cat $(VIEW_WORK)/negative_read/read_back.log; echo "read-back failed for another reason"; false; fi

# Pins of the two revisions' abstracts: only the north pins may move
check-revisions-lef:
	$(MAKE) REV=base BUILD=build/base build/base/views/dfs_detector.lef
	$(MAKE) REV=short BUILD=build/short build/short/views/dfs_detector.lef
	$(PYTHON) scripts/compare_lef_pins.py build/base/views/dfs_detector.lef build/short/views/dfs_detector.lef

# The comparison must pass a copy with the north edge and its pins lowered as in the short revision,
# and fail the same copy with one west pin moved up by a row
SHORT_LOWERED := 11.88
check-revisions-lef-negative: $(VIEWS)/dfs_detector.lef scripts/compare_lef_pins.py
	@mkdir -p $(VIEW_WORK)/negative_pins
	@$(PYTHON) scripts/compare_lef_pins.py --copy $(VIEW_WORK)/negative_pins/north_lowered.lef --lower-north $(SHORT_LOWERED) $<
	@$(PYTHON) scripts/compare_lef_pins.py $< $(VIEW_WORK)/negative_pins/north_lowered.lef > $(VIEW_WORK)/negative_pins/north_lowered.log 2>&1 \
	  || (cat $(VIEW_WORK)/negative_pins/north_lowered.log; echo "LEF comparison rejects a copy with only north pins moved"; false)
	@grep -E '^(die|PASS|FAIL)' $(VIEW_WORK)/negative_pins/north_lowered.log
	@$(PYTHON) scripts/compare_lef_pins.py --copy $(VIEW_WORK)/negative_pins/west_moved.lef --lower-north $(SHORT_LOWERED) --move-pin rx0_valid 0 0.27 $<
	@if $(PYTHON) scripts/compare_lef_pins.py $< $(VIEW_WORK)/negative_pins/west_moved.lef > $(VIEW_WORK)/negative_pins/west_moved.log 2>&1; then \
	  echo "LEF comparison passed a copy with rx0_valid moved"; false; \
	elif grep -q '^FAIL kept pins: moved rx0_valid (west)$$' $(VIEW_WORK)/negative_pins/west_moved.log; then \
	  grep '^FAIL' $(VIEW_WORK)/negative_pins/west_moved.log; \
	  echo "LEF comparison rejects a moved rx0_valid, as expected"; \
	else cat $(VIEW_WORK)/negative_pins/west_moved.log; echo "LEF comparison failed for another reason"; false; fi
