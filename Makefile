# ==============================================================================
# Makefile -- arneb_sru build
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
OPENROAD   ?= openroad
SIGNOFF    ?= signoff
NUM_CORES  ?= 6

BUILD      ?= build/flow
WORK       := $(abspath $(BUILD)/orfs)
RESULTS    := $(WORK)/results/ihp-sg13g2/arneb_sru/base
LOGS       := $(WORK)/logs/ihp-sg13g2/arneb_sru/base
STAMPS     := $(BUILD)/stamps
OUTLINE_MK := $(abspath $(BUILD)/outline.mk)
PLACED     := $(RESULTS)/3_place.odb

VERILOG_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK) \
  VERILOG_FILES="$(abspath $(VERILOG_FILES))" OUTLINE_MK=$(OUTLINE_MK) \
  NUM_CORES=$(NUM_CORES)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stage's hash
# file is rewritten only when the hash differs, so its date moves with its
# content, and each hash takes in the previous stage's.

# design.json counts only through its file list, so that bench edits keep the netlist.
SYNTH_INPUTS     := $(VERILOG_FILES) flow/config.mk flow/synth_keep.tcl flow/synth_gate.tcl \
  flow/gate_groups.py
OUTLINE_INPUTS   := $(STAMPS)/synth.hash flow/outline.tcl
FLOORPLAN_INPUTS := $(STAMPS)/outline.hash flow/config.mk constraints/func.sdc \
  flow/floorplan_keep.tcl flow/pads.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     := $(STAMPS)/floorplan.hash flow/scan_stitch.tcl flow/place_keep.tcl \
  flow/port_cells.tcl flow/post_place.tcl
CTS_INPUTS       := $(STAMPS)/place.hash flow/pre_cts.tcl flow/post_cts.tcl flow/sram_diodes.tcl
GRT_INPUTS       := $(STAMPS)/cts.hash flow/post_grt.tcl
ROUTE_INPUTS     := $(STAMPS)/grt.hash flow/pre_route.tcl flow/post_route.tcl flow/route_check.tcl
ECO_INPUTS       := $(STAMPS)/route.hash flow/extract.tcl flow/spef_corners.tcl \
  flow/eco_func.tcl flow/setup_budget.tcl flow/eco.tcl flow/route_check.tcl flow/eco_pins.tcl \
  constraints/func.sdc constraints/shift.sdc
ECO_POWER_INPUTS := $(STAMPS)/eco.hash flow/eco_power.tcl flow/spef_corners.tcl \
  flow/route_check.tcl constraints/func.sdc

define content_hash
$(STAMPS)/$(1).hash: FORCE $(filter %.hash,$(2))
	@mkdir -p $(STAMPS)
	@{ echo "$(VERILOG_FILES)"; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_hash,synth,$(SYNTH_INPUTS)))
$(eval $(call content_hash,outline,$(OUTLINE_INPUTS)))
$(eval $(call content_hash,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_hash,place,$(PLACE_INPUTS)))
$(eval $(call content_hash,cts,$(CTS_INPUTS)))
$(eval $(call content_hash,grt,$(GRT_INPUTS)))
$(eval $(call content_hash,route,$(ROUTE_INPUTS)))
$(eval $(call content_hash,eco,$(ECO_INPUTS)))
$(eval $(call content_hash,eco_power,$(ECO_POWER_INPUTS)))

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage saves its database (1_synth.odb, 2_floorplan.odb, 3_place.odb,
# 4_cts.odb, 5_1_grt.odb, 5_route.odb, and 5_route.odb again after the ECO)
# and logs its run time in $(BUILD)/stamps/STAGE.done.

.PHONY: all synth outline floorplan place cts grt route eco eco-power
all: place
synth:     $(STAMPS)/synth.done
outline:   $(STAMPS)/outline.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
eco-power: $(STAMPS)/eco_power.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@start=$$(date +%s); \
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $@

$(STAMPS)/outline.done: $(STAMPS)/outline.hash | $(STAMPS)/synth.done
	RESULTS_DIR=$(RESULTS) OUTLINE_MK=$(OUTLINE_MK) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/outline.tcl \
	  2>&1 | tee $(BUILD)/outline.log
	@cp $(OUTLINE_MK) $@

# Synthesis takes only the clock period from the SDC (ABC_CLOCK_PERIOD_IN_PS),
# so the floorplan reads the committed SDC afresh.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash | $(STAMPS)/outline.done
	@start=$$(date +%s); \
	cp constraints/func.sdc $(RESULTS)/1_synth.sdc && \
	$(ORFS) do-floorplan && \
	echo "floorplan $$(( $$(date +%s) - start )) s" | tee $@

$(STAMPS)/place.done: $(STAMPS)/place.hash | $(STAMPS)/floorplan.done
	@start=$$(date +%s); \
	$(ORFS) do-place && \
	echo "place $$(( $$(date +%s) - start )) s" | tee $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash | $(STAMPS)/place.done
	@start=$$(date +%s); \
	$(ORFS) do-cts && \
	echo "cts $$(( $$(date +%s) - start )) s" | tee $@
	@$(call stage_windows,cts,4_cts.odb,placement)

$(STAMPS)/grt.done: $(STAMPS)/grt.hash | $(STAMPS)/cts.done
	@start=$$(date +%s); \
	$(ORFS) do-5_1_grt && \
	echo "grt $$(( $$(date +%s) - start )) s" | tee $@
	@$(call stage_windows,grt,5_1_grt.odb,placement)

$(STAMPS)/route.done: $(STAMPS)/route.hash | $(STAMPS)/grt.done
	@start=$$(date +%s); \
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_base.odb && \
	echo "route $$(( $$(date +%s) - start )) s" | tee $@

# $(call stage_windows,STAGE,ODB,PARASITICS) writes the lane windows of one
# stage's database at each corner to $(BUILD)/windows, each corner in a
# session of its own as sign-off loads them. PARASITICS is 'placement' or
# the stem of a SPEF whose _slow and _fast copies the stage extracted. The
# transmit rows show at once which stage moved a window. own-signoff judges
# the final layout, so a miss here stops no stage.
define stage_windows
mkdir -p $(BUILD)/windows; \
for corner in slow fast; do \
  spef=$(3); [ "$(3)" = placement ] || spef=$(RESULTS)/$(3)_$$corner.spef; \
  LAYOUT_ODB=$(RESULTS)/$(2) CORNER=$$corner PARASITICS=$$spef FUNC_SDC=constraints/func.sdc \
    REPORT=$(BUILD)/windows/$(1)_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/report_windows.tcl \
    > $(BUILD)/windows/$(1)_$$corner.log 2>&1; \
  grep -hE '^(FAIL|Error|lane windows)' $(BUILD)/windows/$(1)_$$corner.log | sed 's/^/$(1): /'; \
  grep -hE '^tx' $(BUILD)/windows/$(1)_$$corner.rpt 2>/dev/null | sed 's/^/$(1): /'; \
done; true
endef

# The ECO starts from the routed database's copy, so that it can run again,
# and leaves its result as 5_route.odb for the final stage. Three functional
# rounds (setup, slew, capacitance, and power in the last) come first, then
# shift-mode hold within the functional setup slack that the last round
# leaves at each pin, and a last functional round that only sizes cells and
# clocks no register later, for the paths that the shift round's routing
# slowed (r17: -0.038 ns at slow after it). A round that makes setup worse
# hands its input on, and a register clocked later by one round can take a
# second buffer in the next.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash | $(STAMPS)/route.done
	@start=$$(date +%s); \
	EXTRACT_ODB=5_route_base.odb EXTRACT_SPEF=5_4_eco_before.spef \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract && \
	{ $(call stage_windows,route,5_route_base.odb,5_4_eco_before); } && \
	FUNC_SDC=$(abspath constraints/func.sdc) ECO_IN_ODB=5_route_base.odb \
	  ECO_IN_SPEF=5_4_eco_before.spef ECO_OUT_ODB=5_4_eco_func1.odb \
	  ECO_STEM=5_4_eco_func1 ECO_REMOVE_CHAINS=1 \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_func.tcl) RUN_LOG_NAME_STEM=5_4_eco_func1 && \
	{ $(call stage_windows,eco_func1,5_4_eco_func1.odb,5_4_eco_func1_after); } && \
	FUNC_SDC=$(abspath constraints/func.sdc) ECO_IN_ODB=5_4_eco_func1.odb \
	  ECO_IN_SPEF=5_4_eco_func1_after.spef ECO_OUT_ODB=5_4_eco_func2.odb \
	  ECO_STEM=5_4_eco_func2 ECO_REMOVE_CHAINS=0 \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_func.tcl) RUN_LOG_NAME_STEM=5_4_eco_func2 && \
	{ $(call stage_windows,eco_func2,5_4_eco_func2.odb,5_4_eco_func2_after); } && \
	FUNC_SDC=$(abspath constraints/func.sdc) ECO_IN_ODB=5_4_eco_func2.odb \
	  ECO_IN_SPEF=5_4_eco_func2_after.spef ECO_OUT_ODB=5_4_eco_func.odb \
	  ECO_STEM=5_4_eco_func ECO_REMOVE_CHAINS=0 ECO_RECOVER_POWER=1 \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_func.tcl) RUN_LOG_NAME_STEM=5_4_eco_func && \
	{ $(call stage_windows,eco_func,5_4_eco_func.odb,5_4_eco_func_after); } && \
	ECO_IN_ODB=5_4_eco_func.odb ECO_IN_SPEF=5_4_eco_func_after.spef \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/setup_budget.tcl) RUN_LOG_NAME_STEM=5_4_eco_budget && \
	SHIFT_SDC=$(abspath constraints/shift.sdc) ECO_IN_ODB=5_4_eco_func.odb \
	  ECO_IN_SPEF=5_4_eco_func_after.spef \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
	{ $(call stage_windows,eco_shift,5_route.odb,5_4_eco_after); } && \
	FUNC_SDC=$(abspath constraints/func.sdc) ECO_IN_ODB=5_route.odb \
	  ECO_IN_SPEF=5_4_eco_after.spef ECO_OUT_ODB=5_4_eco_func4.odb \
	  ECO_STEM=5_4_eco_func4 ECO_REMOVE_CHAINS=0 ECO_USEFUL_SKEW=0 \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_func.tcl) RUN_LOG_NAME_STEM=5_4_eco_func4 && \
	cp $(RESULTS)/5_4_eco_func4.odb $(RESULTS)/5_route.odb && \
	{ $(call stage_windows,eco_func4,5_route.odb,5_4_eco_func4_after); } && \
	echo "eco $$(( $$(date +%s) - start )) s" | tee $@

# The power round changes only cells inside the clock balance chains and
# routes their nets again, on the ECO's last database.
$(STAMPS)/eco_power.done: $(STAMPS)/eco_power.hash $(STAMPS)/eco.done
	@start=$$(date +%s); \
	FUNC_SDC=$(abspath constraints/func.sdc) ECO_IN_ODB=5_4_eco_func4.odb \
	  ECO_IN_SPEF=5_4_eco_func4_after.spef ECO_OUT_ODB=5_4_eco_power.odb \
	  ECO_STEM=5_4_eco_power \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_power.tcl) RUN_LOG_NAME_STEM=5_4_eco_power && \
	cp $(RESULTS)/5_4_eco_power.odb $(RESULTS)/5_route.odb && \
	{ $(call stage_windows,eco_power,5_route.odb,5_4_eco_power_after); } && \
	echo "eco-power $$(( $$(date +%s) - start )) s" | tee $@

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------

.PHONY: check-flow early check-floorplan test-floorplan-check test-check-flow ci-flow
check-flow: place
	@for mode in func shift; do \
	  PLACED_ODB=$(PLACED) MODE_SDC=constraints/$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/check_placed.tcl \
	    2>&1 | tee $(BUILD)/check_placed_$$mode.log || exit 1; \
	done

early: place
	$(SIGNOFF) run signoff/arneb_sru.toml --early $(PLACED)

check-floorplan: place
	$(PYTHON) tests/check_floorplan.py $(PLACED)

# The checker must reject a known bad floorplan, for the faults it holds.
BAD_FLOORPLAN_FAULTS := "plan wants MX" "not on the west edge" "echo channel has" "ring gap of" \
  "carries a blockage" "without a lockup latch" "not a synchronizer" "north margin" \
  "starting utilization" "MACRO_PLACE_HALO" "not beside its pad" "not its forwarded-clock delay cell" \
  "not its launch register"

test-floorplan-check:
	@if $(PYTHON) tests/check_floorplan.py tests/cases/bad_floorplan.json \
	    > $(BUILD)/bad_floorplan.log; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -q "FAIL: .*$$fault" $(BUILD)/bad_floorplan.log || \
	    { echo "check_floorplan.py missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan.py rejected the bad floorplan for each of its faults"

# The placed-design check must stop on a constraint that matches nothing.
test-check-flow: place
	@if PLACED_ODB=$(PLACED) MODE_SDC=tests/cases/unmatched.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/check_placed.tcl \
	    > $(BUILD)/check_unmatched.log 2>&1; then \
	  echo "check_placed.tcl passed an unmatched constraint"; exit 1; fi
	@grep -q "FAIL: constraint matches nothing: get_ports no_such_port" $(BUILD)/check_unmatched.log || \
	  { echo "check_placed.tcl failed for another reason"; exit 1; }
	@echo "check_placed.tcl stopped on the unmatched constraint"

ci-flow: check-flow early check-floorplan test-floorplan-check test-check-flow

# ------------------------------------------------------------------------------
# Project checks beside the sign-off command
# ------------------------------------------------------------------------------

include flow/checks.mk

# ------------------------------------------------------------------------------
# Final database, sealed and filled GDS, hand-off views, sign-off
# ------------------------------------------------------------------------------

include flow/finish.mk

# make signoff rebuilds the die to its sealed, filled GDS, runs every check of
# the sign-off command in both modes and at every corner, then the project's
# own checks, and fails at the end if either part failed.
# SIGNOFF_ARGS passes options to the sign-off command, such as --record,
# which writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: seal-fill
	@status=0; \
	$(SIGNOFF) run signoff/arneb_sru.toml -D flow=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Views and housekeeping
# ------------------------------------------------------------------------------

.PHONY: gui-place clean-flow
gui-place:
	$(ORFS) gui_3_place

clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------------------

# Each check runs even when an earlier one fails, and the last line counts them.
CI_CHECKS := check-model check-units check-bench check-fourstate ci-flow

.PHONY: ci check-model check-units check-bench check-fourstate
check-model:
	$(PYTHON) -m pytest tests/test_model.py -q

check-units:
	sh tests/run_units.sh

check-bench:
	$(SIGNOFF) run signoff/arneb_sru.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

check-fourstate:
	sh tests/run_fourstate.sh

# The trainphase cases alone, on the RTL as it stands or, with EQ_TAPS=16,
# on a copy of sru_pkg with that equalizer size
EQ_TAPS ?=
.PHONY: check-trainphase
check-trainphase:
	sh tests/run_trainphase.sh $(EQ_TAPS)

# The checks run side by side, since the flow alone takes most of the time.
# Each log is printed whole once all have ended.
CI_LOGS := build/ci

ci:
	@mkdir -p $(CI_LOGS); \
	for check in $(CI_CHECKS); do \
	  { if $(MAKE) --no-print-directory $$check > $(CI_LOGS)/$$check.log 2>&1; \
	    then echo pass; else echo fail; fi > $(CI_LOGS)/$$check.result; } & \
	done; \
	wait; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; cat $(CI_LOGS)/$$check.log; \
	  if grep -qx pass $(CI_LOGS)/$$check.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
