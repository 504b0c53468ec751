# ==============================================================================
# post_route.tcl -- antenna repair among the fill cells
# ==============================================================================

# The fill and decap cells are placed before detailed routing, so the stock
# repair after it finds no room for its diodes (DPL-0036). Each round takes
# the fill out, places the diodes, fills again and routes the changed nets.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
}

source [file dirname [info script]]/route_check.tcl
require_wires "detailed route"
