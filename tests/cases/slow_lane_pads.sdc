# ==============================================================================
# slow_lane_pads.sdc  Functional constraints with two lane pads made slow
# ==============================================================================
source constraints/func.sdc

# Line A receive lane 0 and transmit lane 1 each take three times as long in
# their pad.
foreach pad {u_pad_rxa_data0 u_pad_txa_data1} {
  set_timing_derate -early 3.0 -cell_delay [get_cells $pad]
  set_timing_derate -late  3.0 -cell_delay [get_cells $pad]
}
