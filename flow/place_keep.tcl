# ==============================================================================
# place_keep.tcl -- forwarded-clock delay cells survive global placement
# ==============================================================================

# Timing-driven global placement first removes every buffer, and the delay
# cell of each forwarded clock went with them in r07 and r09, so the clock
# reached its pad 0.7 ns early at slow. The cells are held until the tree
# step, whose inverter repair stops on a dont_touch cell.
set delay_cells [get_cells -hierarchical *u_fwd_clk.u_delay]
if {[llength $delay_cells] != 2} {
  utl::error FLW 991 "expected 2 forwarded-clock delay cells, found [llength $delay_cells]"
}
set_dont_touch $delay_cells
