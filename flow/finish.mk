# ==============================================================================
# finish.mk -- final database, sealed and filled GDS, hand-off views
# ==============================================================================

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT     ?= klayout
STA         ?= sta

# Python with the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

FINAL_DEF   := $(RESULTS)/6_final.def
FINAL_GDS   := $(RESULTS)/6_final.gds
SEALED_GDS  := $(RESULTS)/6_final_sealed.gds
FILLED_GDS  := $(RESULTS)/6_final_filled.gds
HANDOFF     := $(BUILD)/handoff

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

FINAL_INPUTS     := $(STAMPS)/eco_power.hash
SEAL_FILL_INPUTS := $(STAMPS)/final.hash flow/fill.py
HANDOFF_INPUTS   := $(STAMPS)/seal_fill.hash flow/handoff.tcl flow/spef_corners.tcl \
  flow/readback_views.tcl flow/readback_timing.tcl flow/readback_gds.py \
  constraints/func.sdc constraints/shift.sdc

$(eval $(call content_hash,final,$(FINAL_INPUTS)))
$(eval $(call content_hash,seal_fill,$(SEAL_FILL_INPUTS)))
$(eval $(call content_hash,handoff,$(HANDOFF_INPUTS)))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: final seal-fill handoff
final:     $(STAMPS)/final.done
seal-fill: $(STAMPS)/seal_fill.done
handoff:   $(STAMPS)/handoff.done

# 6_final.odb, .def, .v and .spef, and the merged 6_final.gds
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco_power.done
	@start=$$(date +%s); \
	$(ORFS) do-finish do-gds && \
	echo "final $$(( $$(date +%s) - start )) s" | tee $@

# The ring's outline is the database's DIEAREA. The kit's sealring.py hands
# its width to the cell's vertical side, so width and height go in swapped.
$(STAMPS)/seal_fill.done: $(STAMPS)/seal_fill.hash $(STAMPS)/final.done
	@start=$$(date +%s); \
	read left bottom width height < <(awk '/^UNITS DISTANCE MICRONS/ {dbu = $$4} \
	  /^DIEAREA/ {print $$3 / dbu, $$4 / dbu, ($$7 - $$3) / dbu, ($$8 - $$4) / dbu}' $(FINAL_DEF)); \
	[ -n "$$height" ] || { echo "no DIEAREA in $(FINAL_DEF)"; exit 1; }; \
	echo "seal ring: die $$width x $$height um at ($$left, $$bottom)"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$height -rd height=$$width -rd offset_x=$$left -rd offset_y=$$bottom \
	  -rd input=$(FINAL_GDS) -rd output=$(SEALED_GDS) \
	  2>&1 | tee $(BUILD)/sealring.log && \
	$(KLAYOUT_PYTHON) flow/fill.py $(SEALED_GDS) $(FILLED_GDS) --threads $(NUM_CORES) \
	  2>&1 | tee $(BUILD)/fill.log && \
	echo "seal-fill $$(( $$(date +%s) - start )) s" | tee $@

# The stamped target takes the views of this build's final database. The
# views of another build are written by handoff-views with that BUILD and
# a HANDOFF folder of one's own, so that no stamp of that build is touched.
$(STAMPS)/handoff.done: $(STAMPS)/handoff.hash $(STAMPS)/seal_fill.done
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-views && \
	echo "handoff $$(( $$(date +%s) - start )) s" | tee $@

# ------------------------------------------------------------------------------
# Hand-off views and their read-back
# ------------------------------------------------------------------------------

.PHONY: handoff-views check-handoff

HANDOFF_ODB     ?= $(RESULTS)/6_final.odb
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS   := arneb_sru.gds arneb_sru.v arneb_sru.pg.v arneb_sru.lef manifest.txt \
  func.sdc shift.sdc $(foreach corner,$(HANDOFF_CORNERS),arneb_sru_$(corner).lib arneb_sru_$(corner).spef)
HANDOFF_SESSION = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
  FUNC_SDC=$(abspath constraints/func.sdc) FLOW_HOME=$(FLOW_HOME)

# Netlists, abstract and parasitics come from one session, which extracts
# last. Each corner's Liberty is written in a session of its own.
handoff-views:
	@mkdir -p $(HANDOFF)/logs
	@cd $(HANDOFF) && rm -f $(HANDOFF_VIEWS) arneb_sru_*.spef
	cp $(FILLED_GDS) $(HANDOFF)/arneb_sru.gds
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	$(HANDOFF_SESSION) HANDOFF_STEP=layout \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl \
	  > $(HANDOFF)/logs/layout.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/layout.log; exit 1; }
	@for corner in slow typ fast; do \
	  echo "timing model $$corner"; \
	  $(HANDOFF_SESSION) HANDOFF_STEP=timing HANDOFF_CORNER=$$corner \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl \
	    > $(HANDOFF)/logs/timing_$$corner.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/timing_$$corner.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-handoff

# Each view is read by the tool that takes it: the abstract and both
# netlists by OpenROAD, timing models, parasitics and constraints by
# OpenSTA, and the GDS by KLayout against the abstract's outline and pins.
# Every read-back runs, and the target fails if any of them failed.
READBACKS := lef:openroad verilog:openroad pg_verilog:openroad \
  liberty:sta spef:sta func:sta shift:sta gds:klayout

check-handoff:
	@mkdir -p $(HANDOFF)/readback; \
	failed=0; \
	for readback in $(READBACKS); do \
	  view=$${readback%%:*}; tool=$${readback#*:}; log=$(HANDOFF)/readback/$$view.log; \
	  case $$tool in \
	    openroad) READBACK_VIEW=$$view $(HANDOFF_SESSION) \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/readback_views.tcl > $$log 2>&1;; \
	    sta) READBACK_VIEW=$$view $(HANDOFF_SESSION) \
	      $(STA) -no_init -no_splash -exit -threads $(NUM_CORES) flow/readback_timing.tcl > $$log 2>&1;; \
	    klayout) $(KLAYOUT_PYTHON) flow/readback_gds.py $(HANDOFF)/arneb_sru.gds $(HANDOFF)/arneb_sru.lef \
	      $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $$log 2>&1;; \
	  esac; \
	  status=$$?; \
	  grep -E '^(readback|FAIL)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^readback $$view" $$log || grep -q '^FAIL' $$log; then \
	    echo "FAIL: readback $$view: exit status $$status, log $$log"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# The read-back must fail on an abstract whose txa_clk pin has moved off its
# bond pad, both in OpenROAD and against the GDS, and on constraints with a
# query that matches nothing. The good views are linked from HANDOFF.
BAD_HANDOFF := $(CHECKS)/bad_handoff

.PHONY: test-handoff
test-handoff:
	@mkdir -p $(BAD_HANDOFF)
	@for view in manifest.txt arneb_sru.v arneb_sru.gds; do \
	  [ -f $(HANDOFF)/$$view ] || { echo "FAIL: test-handoff: no $(HANDOFF)/$$view"; exit 1; }; \
	  ln -sfn $(abspath $(HANDOFF))/$$view $(BAD_HANDOFF)/$$view; \
	done
	@awk '/^  PIN txa_clk$$/ {pin = 1} pin && /^ *RECT / {sub(/RECT .*;/, "RECT  1000 1000 1070 1070 ;"); pin = 0} {print}' \
	  $(HANDOFF)/arneb_sru.lef > $(BAD_HANDOFF)/arneb_sru.lef
	@cp tests/cases/unmatched.sdc $(BAD_HANDOFF)/func.sdc
	@if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-handoff HANDOFF=$(BAD_HANDOFF) \
	    READBACKS="lef:openroad gds:klayout func:sta" > $(CHECKS)/bad_handoff.log 2>&1; then \
	  echo "check-handoff passed bad views"; exit 1; fi
	@for fault in "readback lef: PIN txa_clk has no shape" "readback gds: pin txa_clk" \
	    "readback func: .* gives 2 warnings"; do \
	  grep "^FAIL: $$fault" $(CHECKS)/bad_handoff.log || { echo "check-handoff missed: $$fault"; exit 1; }; \
	done
	@echo "check-handoff failed the bad views for each fault"
