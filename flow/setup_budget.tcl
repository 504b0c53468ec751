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

# Every signal net whose driver has less than 1.0 ns of functional setup
# slack, one line each. The shift-mode round keeps repair_timing's hold
# buffers off them: r17's shift round, which read setup in shift mode only,
# put an sg13g2_dlygate4sd3_1 (0.655 ns at slow) behind line B's echo
# decisions[31] and left far_acc[25] 0.038 ns short at slow. A buffer there
# takes up to 0.7 ns and the re-routing some more, above the chains'
# guard of 0.15 ns.
set net_limit 1.0
set stream [open $::env(REPORTS_DIR)/5_4_eco_setup_nets.txt w]
set tight 0
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { continue }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} { continue }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= $net_limit} { continue }
  puts $stream [format "%s %.3f" [$db_net getName] $slack]
  incr tight
}
close $stream
if {!$tight} {
  utl::error FLW 976 "ECO: no net within $net_limit ns of a functional setup miss"
}
utl::info FLW 977 "ECO: $tight nets within $net_limit ns of a functional setup miss"
