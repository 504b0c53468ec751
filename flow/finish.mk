# ==============================================================================
# finish.mk -- final database, sealed and filled GDS, hand-off views
# ==============================================================================

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT     ?= klayout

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

FINAL_INPUTS     := $(STAMPS)/eco.hash
SEAL_FILL_INPUTS := $(STAMPS)/final.hash flow/fill.py
HANDOFF_INPUTS   := $(STAMPS)/seal_fill.hash flow/handoff.tcl \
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
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done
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

# Each corner's Liberty is written in a session of its own: with both corners
# loaded, the fast view takes the slow corner's clock-to-output.
$(STAMPS)/handoff.done: $(STAMPS)/handoff.hash $(STAMPS)/seal_fill.done
	@start=$$(date +%s); \
	mkdir -p $(HANDOFF) && \
	for corner in slow fast; do \
	  HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_CORNER=$$corner \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$corner \
	    || exit 1; \
	done && \
	cp $(FILLED_GDS) $(HANDOFF)/arneb_sru.gds && \
	cp $(RESULTS)/6_final.v $(HANDOFF)/arneb_sru.v && \
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/ && \
	echo "handoff $$(( $$(date +%s) - start )) s" | tee $@
