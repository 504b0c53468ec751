# ==============================================================================
# setup_budget.tcl -- functional setup slack per endpoint for the shift ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_IN_ODB) 5_4_eco_func.sdc
set_propagated_clock [all_clocks]

source [file dirname [info script]]/spef_corners.tcl
read_corner_spefs $::env(RESULTS_DIR)/$::env(ECO_IN_SPEF)

# Every endpoint within 1.5 ns of a setup miss, one line each
report_checks -path_delay max -format end -slack_max 1.5 \
  -group_path_count 100000 -endpoint_path_count 1 -digits 3 \
  > $::env(REPORTS_DIR)/5_4_eco_setup_budget.rpt
report_worst_slack -max -digits 3
