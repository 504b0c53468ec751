# ==============================================================================
# slow_clock_tree.sdc Functional constraints with a slow clock pad and leaf
# ==============================================================================
source constraints/func.sdc

# The core_clk pad and the line A capture leaf each take twenty times as long.
foreach cell {u_pad_core_clk clkbuf_rx_capture_a} {
  set_timing_derate -early 20.0 -cell_delay [get_cells $cell]
  set_timing_derate -late  20.0 -cell_delay [get_cells $cell]
}

# A slew limit on clock paths
set_max_transition 0.3 -clock_path [all_clocks]
