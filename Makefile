# dfs_detector: synthesis and physical flow

REV ?= base
BUILD ?= build/$(REV)
BASE_BUILD ?= build/base
DESIGN_JSON ?= design.json
OUTLINE ?= flow/outline.tcl
THREADS := 8
DRT_THREADS := 12

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
STAMP := $(PYTHON) flow/stamp.py

export REV DESIGN_JSON
export BUILD_DIR := $(BUILD)
export OUTLINE_FILE := $(OUTLINE)

ifeq ($(filter $(REV),base short),)
$(error REV must be base or short, not $(REV))
endif

RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
COMMON := flow/settings.tcl flow/load.tcl
ECO_LIBS := flow/eco_libs.tcl
TIMING := constraints/func.sdc flow/timing_checks.tcl

.PHONY: all flow synth outline floorplan pdn scan gpl stitch dpl cts shift capture grt drt route_check eco final report ir bump-ir ci ci-flow ci-function ci-tracks \
  check-reset-x check-reset-x-negative check-vt check-scan-shift check-scan-shift-negative \
  check-floorplan check-floorplan-negative check-revisions clean-rev signoff own-checks check-scan-shift-final check-clock check-clock-negative check-vt-final check-vt-negative check-revisions-negative FORCE \
  signoff-base signoff-short own-checks-revision own-checks-shared check-revisions-final check-reset-bypass check-reset-bypass-negative
.DELETE_ON_ERROR:

all: flow
flow: dpl report

# OpenROAD orders some of its work by memory address: runs of detailed placement on the same
# database mirrored 29,989, 29,991, 29,992 and 29,993 cells, at eight threads and at one. With address
# randomization off, which every child session inherits, three runs in one folder wrote the same
# database byte for byte, but a run with a longer build path did not, since the environment and the
# paths that a session holds move its heap. So each stage runs with address randomization off, in
# an environment of only the variables that the flow reads, and with the build folder given by its
# path from the checkout's root; two checkouts at paths of different lengths then wrote the same
# database.
PIN_ADDRESSES := setarch $(shell uname -m) -R
OPENROAD_DIR := $(dir $(shell command -v $(OPENROAD)))
STAGE_ENV = env -i PATH=$(OPENROAD_DIR):/usr/bin:/bin FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD) REV=$(REV) \
  DESIGN_JSON=$(DESIGN_JSON) OUTLINE_FILE=$(OUTLINE)
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: it names the installed OpenROAD flow scripts, whose ASAP7 platform the flow reads)
endif

# OpenROAD stage: runs flow/STAGE.tcl, fails on a constraint that matches nothing. Detailed routing
# takes about 30 GB whatever its thread count, so the two revisions' routers take turns, each with
# most of the machine; the route check, which may run the router again, takes the same turn.
define openroad_stage
	@mkdir -p $(BUILD)/logs
	@echo "== $(1) ($(REV))"
	@$(if $(filter drt route_check,$(1)),flock build/.drt.lock) $(STAGE_ENV) $(if $(filter drt route_check,$(1)),THREADS=$(DRT_THREADS)) \
	  $(PIN_ADDRESSES) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || (tail -n 30 $(BUILD)/logs/$(1).log; false)
	@! grep -a -E '(STA|ORD|ODB)-[0-9]+\].*(not found|no valid objects)' $(BUILD)/logs/$(1).log \
	  || (echo "$(1): a constraint or query matches nothing"; rm -f $(BUILD)/$(1).odb; false)
	@grep -a -E '^(macro channels|die |scan|stitch|placed|[A-Z]+: )' $(BUILD)/logs/$(1).log || true
endef

# Stages are redone when the content of their inputs changes, whatever the file dates
define stage
$(BUILD)/stamps/$(1).hash: FORCE $(BUILD)/$(2)
	@$(STAMP) $$@ $(BUILD)/$(2) flow/$(1).tcl $(COMMON) $(3) --word $(REV)
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).hash
	$$(call openroad_stage,$(1))
$(1): $(BUILD)/$(1).odb
endef

# Synthesis, once for both revisions
$(BASE_BUILD)/stamps/synth.hash: FORCE
	@test -f $(DESIGN_JSON) || (echo "$(DESIGN_JSON) does not exist"; false)
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/settings.tcl
$(BASE_BUILD)/1_synth.v: $(BASE_BUILD)/stamps/synth.hash
	@mkdir -p $(BASE_BUILD)/logs
	@echo "== synth"
	@BUILD_DIR=$(BASE_BUILD) $(YOSYS) -c flow/synth.tcl > $(BASE_BUILD)/logs/synth.log 2>&1 \
	  || (tail -n 30 $(BASE_BUILD)/logs/synth.log; false)
	@cat $(BASE_BUILD)/reports/synth_summary.txt
ifneq ($(BUILD),$(BASE_BUILD))
$(BUILD)/1_synth.v: $(BASE_BUILD)/1_synth.v
	@mkdir -p $(BUILD)/reports
	cp $< $@
	cp $(BASE_BUILD)/reports/synth_stat.txt $(BASE_BUILD)/reports/synth_summary.txt $(BUILD)/reports/
endif
synth: $(BUILD)/1_synth.v

# The outline is sized once from the base netlist and committed; rerun before RTL freeze only
outline: $(BASE_BUILD)/1_synth.v
	BUILD_DIR=$(BASE_BUILD) OUTLINE_FILE=$(OUTLINE) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/size_outline.tcl > $(BASE_BUILD)/logs/outline.log 2>&1 \
	  || (tail -n 30 $(BASE_BUILD)/logs/outline.log; false)
	@grep -E '^(base|short) ' $(BASE_BUILD)/logs/outline.log
$(OUTLINE):
	@echo "$(OUTLINE) is missing: run 'make outline' and commit it"; false

$(eval $(call stage,floorplan,1_synth.v,$(OUTLINE)))
$(eval $(call stage,pdn,floorplan.odb,$(OUTLINE)))
$(eval $(call stage,scan,pdn.odb,))
$(eval $(call stage,gpl,scan.odb,$(TIMING)))
$(eval $(call stage,stitch,gpl.odb,))
$(eval $(call stage,dpl,stitch.odb,$(TIMING)))
$(eval $(call stage,cts,dpl.odb,$(TIMING)))
$(eval $(call stage,shift,cts.odb,$(TIMING) constraints/shift.sdc))
$(eval $(call stage,capture,shift.odb,$(TIMING) constraints/capture.sdc))
$(eval $(call stage,grt,capture.odb,$(TIMING)))
$(eval $(call stage,drt,grt.odb,))
$(eval $(call stage,route_check,drt.odb,))
$(eval $(call stage,eco,route_check.odb,$(TIMING) $(ECO_LIBS) flow/extract.tcl flow/eco_check.tcl constraints/shift.sdc constraints/capture.sdc))

# Final database, netlist, DEF and GDS
$(BUILD)/stamps/final.hash: FORCE $(BUILD)/eco.odb
	@$(STAMP) $@ $(BUILD)/eco.odb flow/final.tcl flow/stream_gds.sh flow/timing_checks.tcl $(ECO_LIBS) $(COMMON) --word $(REV)
$(BUILD)/6_final.odb: $(BUILD)/stamps/final.hash
	$(call openroad_stage,final)
	@bash flow/stream_gds.sh $(BUILD) || (rm -f $@; false)
	@$(KLAYOUT_PYTHON) flow/layout_image.py $(BUILD)/6_final.def $(BUILD)/reports/routed.png
final: $(BUILD)/6_final.odb

# Placed layout picture
report: $(BUILD)/reports/placed.png
$(BUILD)/reports/placed.png: $(BUILD)/dpl.odb flow/layout_image.py
	$(KLAYOUT_PYTHON) flow/layout_image.py $(BUILD)/dpl.def $@

# Static IR estimate of the grid on the placed database (not part of CI)
ir: $(BUILD)/dpl.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/ir_estimate.tcl > $(BUILD)/logs/ir.log 2>&1 \
	  || (tail -n 30 $(BUILD)/logs/ir.log; false)
	@grep -a -E '^(Net|Total power|Average IR drop|Worstcase IR drop|Percentage drop) *:' $(BUILD)/logs/ir.log

# Drop with the grid fed from an assumed bump array instead of the block's M9 pins, an integration
# estimate outside sign-off: 16 um pads, 50 um pitch per rail, rows at BUMP_ROWS (um from the south edge)
BUMP_ROWS ?= 35,85
bump-ir: $(BUILD)/views/dfs_detector.lef
	@mkdir -p $(BUILD)/bump
	$(PYTHON) scripts/bump_feed.py $< $(BUILD)/bump/feed.toml --rows $(BUMP_ROWS)
	flock -s build/.drt.lock signoff run $(BUILD)/bump/feed.toml -D rev=$(REV) --only ir --out build/signoff/bump-$(REV)

# Floorplan and scan targets held against the placed base database
check-floorplan: $(BASE_BUILD)/dpl.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BASE_BUILD)/dpl.odb $(BASE_BUILD)/scan_chains.txt

# The same check must fail on a database with one pin moved to the wrong edge
check-floorplan-negative: $(BASE_BUILD)/dpl.odb
	@mkdir -p $(BASE_BUILD)/negative
	@INPUT_DB=$(BASE_BUILD)/dpl.odb OUTPUT_DB=$(BASE_BUILD)/negative/moved_pin.odb MOVE_PORT=rx0_valid \
	  $(OPENROAD) -exit -no_init flow/move_pin.tcl > $(BASE_BUILD)/negative/move_pin.log 2>&1
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --start $(BASE_BUILD)/scan.odb \
	    $(BASE_BUILD)/negative/moved_pin.odb $(BASE_BUILD)/scan_chains.txt > $(BASE_BUILD)/negative/check.log 2>&1; then \
	  echo "check-floorplan passed a database with rx0_valid on the east edge"; false; \
	elif grep -q "FAIL pin sides: rx0_valid on the east edge" $(BASE_BUILD)/negative/check.log; then \
	  echo "check-floorplan rejects rx0_valid on the east edge, as expected"; \
	else cat $(BASE_BUILD)/negative/check.log; echo "check-floorplan failed for another reason"; false; fi

# Pins kept between the two revisions
check-revisions:
	$(MAKE) REV=base dpl
	$(MAKE) REV=short dpl
	$(OPENROAD) -python -exit scripts/check_floorplan.py --revision short --compare build/base/dpl.odb \
	  build/short/dpl.odb build/short/scan_chains.txt

# The pin comparison must fail on a copy of the base revision with one pin moved
check-revisions-negative: check-floorplan-negative
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py --start $(BASE_BUILD)/scan.odb --compare build/short/dpl.odb \
	    $(BASE_BUILD)/negative/moved_pin.odb $(BASE_BUILD)/scan_chains.txt > $(BASE_BUILD)/negative/compare.log 2>&1; then \
	  echo "pin comparison passed a database with rx0_valid moved"; false; \
	elif grep -q "^FAIL pins against the other revision" $(BASE_BUILD)/negative/compare.log; then \
	  grep "^FAIL pins against" $(BASE_BUILD)/negative/compare.log; \
	  echo "pin comparison rejects a moved rx0_valid, as expected"; \
	else cat $(BASE_BUILD)/negative/compare.log; echo "pin comparison failed for another reason"; false; fi

# Continuous integration: base revision through placement, with its checks
ci-flow:
	$(MAKE) REV=base dpl report
	$(MAKE) check-floorplan check-floorplan-negative

# Everything CI runs on a landing: the flow, the bench checks and the OPEN_TRACKS
# builds side by side (8, 4 and 4 threads), then the early constraint check
SIGNOFF_CONFIG := signoff/dfs_detector.toml
ci:
	$(MAKE) -j3 --output-sync=target ci-flow ci-function ci-tracks
	signoff run $(SIGNOFF_CONFIG) --early $(BASE_BUILD)/dpl.odb --out build/signoff/early-ci
	$(MAKE) check-reset-x check-reset-x-negative check-reset-bypass check-reset-bypass-negative check-vt

# Whole sign-off: both revisions to GDS side by side, the command on each as soon as its GDS is
# there, and the own checks on both final databases. Every part runs even when an earlier one
# fails; the target fails if any did. After a change that moves the figures, SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_JOBS ?= 2
signoff:
	$(MAKE) REV=base synth
	@status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) --output-sync=target signoff-base signoff-short || status=1; \
	$(MAKE) -k own-checks-shared || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; exit $$status

# A revision's own checks run while the other revision routes. The command itself takes a shared
# hold on the routing lock, since a run and a router together need more memory than the machine has.
signoff-base signoff-short: signoff-%:
	$(MAKE) REV=$* final
	@status=0; \
	$(MAKE) -k REV=$* own-checks-revision || status=1; \
	flock -s build/.drt.lock signoff run $(SIGNOFF_CONFIG) -D rev=$* --out build/signoff/$* $(SIGNOFF_ARGS) || status=1; \
	exit $$status

own-checks:
	@status=0; \
	$(MAKE) -k REV=base own-checks-revision || status=1; \
	$(MAKE) -k REV=short own-checks-revision || status=1; \
	$(MAKE) -k own-checks-shared || status=1; \
	exit $$status

own-checks-shared:
	$(MAKE) -k check-floorplan check-floorplan-negative check-revisions-final check-revisions-negative check-vt-negative \
	  check-reset-x check-reset-x-negative check-reset-bypass check-reset-bypass-negative check-scan-shift-negative \
	  check-clock-negative

own-checks-revision: check-vt-final check-scan-shift-final check-clock

# Pins kept between the two final databases
check-revisions-final: build/base/6_final.odb build/short/6_final.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py --revision short --compare build/base/6_final.odb \
	  build/short/6_final.odb build/short/scan_chains.txt

# Own checks: four-state reset simulation, Vt mix, scan shift through every chain
check-reset-x:
	bash scripts/four_state_reset.sh

check-reset-bypass:
	bash scripts/reset_bypass.sh

check-reset-bypass-negative:
	@mkdir -p build/checks
	@if bash scripts/reset_bypass.sh --break > build/checks/reset_bypass_break.log 2>&1; then \
	  echo "reset bypass check passed RTL without the test mode bypass"; false; \
	elif grep -q '^FAIL reset bypass: ' build/checks/reset_bypass_break.log; then \
	  grep '^FAIL reset bypass: ' build/checks/reset_bypass_break.log; \
	  echo "reset bypass check rejects RTL without the test mode bypass, as expected"; \
	else tail -n 20 build/checks/reset_bypass_break.log; echo "reset bypass check failed for another reason"; false; fi

check-reset-x-negative:
	@mkdir -p build/checks
	@if bash scripts/four_state_reset.sh --break > build/checks/four_state_break.log 2>&1; then \
	  echo "four-state check passed RTL without the pready reset"; false; \
	else echo "four-state check rejects RTL without the pready reset, as expected"; fi

check-vt: $(BASE_BUILD)/dpl.odb
	$(OPENROAD) -python -exit scripts/vt_mix.py $(BASE_BUILD)/dpl.odb

check-vt-final: $(BUILD)/6_final.odb
	$(OPENROAD) -python -exit scripts/vt_mix.py $(BUILD)/6_final.odb

# The same check must fail when the limit lies below the placed share
check-vt-negative: $(BASE_BUILD)/dpl.odb
	@mkdir -p build/checks
	@if $(OPENROAD) -python -exit scripts/vt_mix.py --limit 1 $(BASE_BUILD)/dpl.odb > build/checks/vt_negative.log 2>&1; then \
	  echo "Vt mix check passed a 1% SLVT limit"; false; \
	elif grep -q "^FAIL: SLVT is" build/checks/vt_negative.log; then \
	  echo "Vt mix check rejects a 1% SLVT limit, as expected"; \
	else cat build/checks/vt_negative.log; echo "Vt mix check failed for another reason"; false; fi

check-scan-shift: $(BASE_BUILD)/dpl.odb
	bash scripts/scan_shift_sim.sh

check-scan-shift-final: $(BUILD)/6_final.odb
	bash scripts/scan_shift_sim.sh --db=$(BUILD)/6_final.odb --chains=$(BUILD)/scan_chains.txt --build=build/checks/scan_final_$(REV)

check-scan-shift-negative: $(BASE_BUILD)/dpl.odb
	@mkdir -p build/checks
	@if bash scripts/scan_shift_sim.sh --break=3 --build=build/checks/scan_break > build/checks/scan_break.log 2>&1; then \
	  echo "scan shift passed a broken chain"; false; \
	elif grep -q "^CHAIN 3 FAIL" build/checks/scan_break.log; then \
	  echo "scan shift rejects a broken chain 3, as expected"; \
	else tail -n 20 build/checks/scan_break.log; echo "scan shift failed for another reason"; false; fi

# Own report of clock insertion delay and skew, SRAM clock pins included
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_DIR ?= build/checks/clock_$(REV)
CLOCK_PARASITICS ?= $(if $(filter %grt.odb,$(CLOCK_DB)),global_route,extraction)
check-clock:
	@mkdir -p $(CLOCK_DIR) && rm -f $(CLOCK_DIR)/clock_summary.txt
	@CLOCK_DB=$(CLOCK_DB) CLOCK_DIR=$(CLOCK_DIR) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/clock_tree_report.tcl > $(CLOCK_DIR)/report.log 2>&1 \
	  || (tail -n 30 $(CLOCK_DIR)/report.log; false)
	@cat $(CLOCK_DIR)/clock_summary.txt

# The same report must fail on a copy of the database with one SRAM clock pin disconnected
check-clock-negative:
	@mkdir -p build/checks/clock_negative
	@INPUT_DB=$(CLOCK_DB) OUTPUT_DB=build/checks/clock_negative/broken_pin.odb BREAK_PIN=u_log.u_bank2.u_macro/clk \
	  $(OPENROAD) -exit -no_init scripts/break_clock_pin.tcl > build/checks/clock_negative/break_pin.log 2>&1 \
	  || (tail -n 30 build/checks/clock_negative/break_pin.log; false)
	@if CLOCK_DB=build/checks/clock_negative/broken_pin.odb CLOCK_DIR=build/checks/clock_negative \
	    CLOCK_PARASITICS=$(CLOCK_PARASITICS) $(OPENROAD) -exit -no_init -threads 4 scripts/clock_tree_report.tcl \
	    > build/checks/clock_negative/report.log 2>&1; then \
	  echo "clock tree report passed a database with u_log.u_bank2.u_macro/clk disconnected"; false; \
	elif grep -q "^FAIL clock sinks without a rising clock arrival: u_log.u_bank2.u_macro/clk$$" build/checks/clock_negative/report.log; then \
	  grep "^FAIL" build/checks/clock_negative/report.log; \
	  echo "clock tree report rejects u_log.u_bank2.u_macro/clk disconnected, as expected"; \
	else tail -n 30 build/checks/clock_negative/report.log; echo "clock tree report failed for another reason"; false; fi

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function-ci

ci-tracks:
	bash tests/run_tracks.sh

clean-rev:
	rm -rf $(BUILD)

include flow/views.mk
