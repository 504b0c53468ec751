# ==============================================================================
# handoff.tcl -- parasitics, timing model and abstract of one corner
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Design at this corner alone
# ------------------------------------------------------------------------------

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform has one set of extraction rules, so both corners carry the
# same RC. The SPEF is read before the SDC, whose port budgets follow the
# clock arrival that the parasitics give.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The functional SDC has no set_driving_cell, so no driver is folded into the
# arcs.
read_sdc $::env(FUNC_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
