# ==============================================================================
# checks.mk -- project checks beside the sign-off command
# ==============================================================================

# Included from the Makefile, whose BUILD, RESULTS, PLACED, OPENROAD, PYTHON,
# FLOW_HOME and NUM_CORES it uses.

CHECKS        := $(BUILD)/checks
TOP_MAKEFILE  := $(firstword $(MAKEFILE_LIST))
LAYOUT_ODB    ?= $(RESULTS)/6_final.odb
SCAN_NETLIST  ?= $(RESULTS)/6_final.v
SIGNOFF_OUT   ?= build/signoff/arneb_sru
SPEF_SLOW     ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_FAST     ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
FUNC_SDC      ?= constraints/func.sdc
CLOCK_SDCS    ?= constraints/func.sdc constraints/shift.sdc

# ------------------------------------------------------------------------------
# Corner sessions
# ------------------------------------------------------------------------------

# $(call corner_sessions,SCRIPT,NAME,SDC,SDCS) runs one OpenROAD session for
# each corner on its extracted SPEF and joins their reports in
# $(CHECKS)/NAME.rpt. Both corners run even when the first fails, and only
# FAIL, error and verdict lines reach the terminal. SPEF_SLOW=placement and
# SPEF_FAST=placement estimate the parasitics from the placement instead.
define corner_sessions
mkdir -p $(CHECKS); \
failed=0; \
for corner in slow fast; do \
  spef=$$(case $$corner in slow) echo $(SPEF_SLOW);; fast) echo $(SPEF_FAST);; esac); \
  rm -f $(CHECKS)/$(2)_$$corner.rpt; \
  if [ "$$spef" != placement ] && [ ! -f "$$spef" ]; then \
    echo "FAIL: $(2) $$corner: no extracted parasitics $$spef"; failed=1; continue; fi; \
  LAYOUT_ODB=$(LAYOUT_ODB) CORNER=$$corner PARASITICS=$$spef FUNC_SDC=$(3) \
  CLOCK_SDCS="$(4)" REPORT=$(CHECKS)/$(2)_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(1) \
    > $(CHECKS)/$(2)_$$corner.log 2>&1; \
  status=$$?; \
  grep -E '^(FAIL|Error|lane windows|clock trees)' $(CHECKS)/$(2)_$$corner.log; \
  if [ $$status -ne 0 ]; then \
    echo "FAIL: $(2) $$corner: exit status $$status, log $(CHECKS)/$(2)_$$corner.log"; failed=1; fi; \
done; \
rm -f $(CHECKS)/$(2).rpt; \
for corner in slow fast; do \
  if [ -f $(CHECKS)/$(2)_$$corner.rpt ]; then \
    cat $(CHECKS)/$(2)_$$corner.rpt >> $(CHECKS)/$(2).rpt; echo >> $(CHECKS)/$(2).rpt; fi; \
done; \
echo "report: $(CHECKS)/$(2).rpt"; \
[ $$failed -eq 0 ]
endef

# ------------------------------------------------------------------------------
# Lane windows and clock trees
# ------------------------------------------------------------------------------

.PHONY: check-windows lane-report check-clocks test-windows test-windows-layout test-clocks

# The window report, lane_windows.rpt, is handed over with the die.
check-windows:
	@$(call corner_sessions,flow/report_windows.tcl,lane_windows,$(FUNC_SDC),)

lane-report: check-windows

check-clocks:
	@$(call corner_sessions,flow/report_clocks.tcl,clock_trees,$(FUNC_SDC),$(CLOCK_SDCS))

# Power of the clock tree stage's database at the workload (typical corner,
# placement parasitics), with the activity of an earlier sign-off run
TREE_ODB ?= $(RESULTS)/4_cts.odb
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: tree-power
tree-power:
	LAYOUT_ODB=$(TREE_ODB) ACTIVITY=$(ACTIVITY) FUNC_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/tree_power.tcl

# $(call expect_failures,TARGET,LOG,FAULTS,OPTIONS) runs TARGET on a bad
# input and requires it to fail with a FAIL line for each fault.
define expect_failures
mkdir -p $(CHECKS); \
if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(1) CHECKS=$(CHECKS)/bad $(4) > $(CHECKS)/$(2) 2>&1; then \
  echo "$(1) passed a bad input"; exit 1; fi; \
for fault in $(3); do \
  grep -q "^FAIL: $$fault" $(CHECKS)/$(2) || { echo "$(1) missed: $$fault"; exit 1; }; \
done; \
echo "$(1) failed the bad input for each fault"
endef

# Each report must fail on constraints that slow one lane pad or one clock
# leaf, and the clock report on a clock-path slew limit it does not measure.
BAD_WINDOWS := "lane window rxa data0 slow" "lane window txa data1 fast" "lane spread rxa slow"
BAD_CLOCKS  := "clock insertion core_clk slow" "clock skew rxa_clk fast" "clock-path slew"

test-windows:
	@$(call expect_failures,check-windows,bad_windows.log,$(BAD_WINDOWS),\
	  FUNC_SDC=tests/cases/slow_lane_pads.sdc)

test-clocks:
	@$(call expect_failures,check-clocks,bad_clocks.log,$(BAD_CLOCKS),\
	  FUNC_SDC=tests/cases/slow_clock_tree.sdc \
	  CLOCK_SDCS="$(CLOCK_SDCS) tests/cases/slow_clock_tree.sdc")

# The window report must also fail on a layout copy whose txa data1 wire
# takes a 2,400 um detour, and at the fast corner, where every lane of the
# final layout passes, on that lane alone.
LONG_LANE_ODB := $(CHECKS)/long_lane/6_final.odb

test-windows-layout:
	@mkdir -p $(CHECKS)/long_lane
	@LAYOUT_ODB=$(LAYOUT_ODB) LONG_LANE_ODB=$(LONG_LANE_ODB) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) tests/cases/long_lane.tcl \
	  > $(CHECKS)/long_lane/copy.log 2>&1 && grep '^long lane' $(CHECKS)/long_lane/copy.log || \
	  { echo "FAIL: long lane copy not written, log $(CHECKS)/long_lane/copy.log"; exit 1; }
	@$(call expect_failures,check-windows,bad_layout.log,"lane window txa data1 fast",\
	  LAYOUT_ODB=$(LONG_LANE_ODB) SPEF_SLOW=placement SPEF_FAST=placement)
	@grep '^FAIL: lane window txa data1' $(CHECKS)/bad_layout.log
	@if grep '^FAIL: lane window .* fast' $(CHECKS)/bad_layout.log | grep -v 'txa data1 fast'; then \
	  echo "check-windows failed other lanes of the long lane copy at fast"; exit 1; fi
	@rm -f $(LONG_LANE_ODB)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

.PHONY: check-scan test-scan-shift placed-netlist

check-scan:
	sh tests/run_scan_shift.sh $(SCAN_NETLIST) $(CHECKS)/scan_shift

# Until the flow writes 6_final.v, a netlist of the placed database serves:
# make check-scan SCAN_NETLIST=$(CHECKS)/3_place.v
placed-netlist: place
	@mkdir -p $(CHECKS)
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED) $(CHECKS)/3_place.v | \
	  $(OPENROAD) -no_init -no_splash -exit

# A chain cut open must stop the trace, and a flop whose scan enable is held
# low must break the shift itself.
test-scan-shift:
	@mkdir -p $(CHECKS)/cut
	@$(PYTHON) tests/cut_scan_pin.py $(SCAN_NETLIST) $(CHECKS)/cut/open.v SCD
	@if sh tests/run_scan_shift.sh $(CHECKS)/cut/open.v $(CHECKS)/cut/open \
	    > $(CHECKS)/cut/open.log 2>&1; then \
	  echo "run_scan_shift.sh passed a chain cut open"; exit 1; fi
	@grep -q "^FAIL: chain [0-3]: net .* reaches 0 chain inputs" $(CHECKS)/cut/open.log || \
	  { echo "run_scan_shift.sh failed the open chain for another reason"; exit 1; }
	@$(PYTHON) tests/cut_scan_pin.py $(SCAN_NETLIST) $(CHECKS)/cut/held.v SCE "1'b0"
	@if sh tests/run_scan_shift.sh $(CHECKS)/cut/held.v $(CHECKS)/cut/held \
	    > $(CHECKS)/cut/held.log 2>&1; then \
	  echo "run_scan_shift.sh passed a flop out of shift"; exit 1; fi
	@grep -q "^FAIL: chain [0-3] ([0-9]* flops): [1-9][0-9]* of" $(CHECKS)/cut/held.log || \
	  { echo "run_scan_shift.sh failed the held flop for another reason"; exit 1; }
	@echo "run_scan_shift.sh rejected the open chain and the flop out of shift"

# ------------------------------------------------------------------------------
# Utilization after routing
# ------------------------------------------------------------------------------

# Read and recorded, not judged: the limit is the starting utilization, which
# check-floorplan holds. Fill and decap cells are left out.
.PHONY: report-utilization
report-utilization:
	$(PYTHON) tests/check_floorplan.py --routed $(LAYOUT_ODB)

# ------------------------------------------------------------------------------
# All project checks
# ------------------------------------------------------------------------------

# Utilization and the floorplan are judged by check-floorplan, and the
# four-state outputs after reset by check-fourstate, both from the Makefile.
OWN_CHECKS := check-windows check-clocks check-floorplan check-scan check-fourstate \
  report-utilization
OWN_TESTS  := test-windows test-windows-layout test-clocks test-floorplan-check test-scan-shift

.PHONY: own-signoff test-own-signoff

# $(call each_target,TARGETS) runs every target, even after a failure, with a
# PASS or FAIL line for each and a count.
define each_target
mkdir -p $(CHECKS); \
passed=0; failed=0; \
for target in $(1); do \
  if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$target > $(CHECKS)/$$target.log 2>&1; then \
    passed=$$((passed + 1)); echo "PASS $$target"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $$target (log $(CHECKS)/$$target.log)"; \
    grep '^FAIL' $(CHECKS)/$$target.log | head -n 5 | sed 's/^/  /'; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

own-signoff:
	@$(call each_target,$(OWN_CHECKS))

test-own-signoff:
	@$(call each_target,$(OWN_TESTS))
