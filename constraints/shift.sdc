# ==============================================================================
# shift.sdc -- scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The pad cells pass no constant from their pad pins, so each held input is
# set on its pad's core-side pin.

# test_mode high: every clock mux selects the core_clk pad and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]

# scan_en high: every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_pins u_pad_scan_en/p2c]

# The tester holds rst_n high while it shifts; with the synchronizers
# bypassed it would otherwise reach every register directly.
set_case_analysis 1 [get_pins u_pad_rst_n/p2c]

# The AFE lanes carry no test data, and the tester holds them low while it
# shifts. Their capture flops take SCD then, but the scan flop's Liberty
# keeps the D checks, which the lane delay cells could not meet at the
# tester's window without leaving the functional one.
set_case_analysis 0 [get_pins {u_pad_rxa_data0/p2c u_pad_rxa_data1/p2c u_pad_rxa_frame/p2c}]
set_case_analysis 0 [get_pins {u_pad_rxb_data0/p2c u_pad_rxb_data1/p2c u_pad_rxb_frame/p2c}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The forwarded clock pins carry the inverted shift clock, as in functional
# mode they carry tx_clk inverted.
create_generated_clock -name txa_clk -source [get_ports core_clk] -divide_by 1 -invert \
  [get_ports txa_clk]
create_generated_clock -name txb_clk -source [get_ports core_clk] -divide_by 1 -invert \
  [get_ports txb_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# The tri-state pad's tables end at 10 pF on its pin, of which the pad itself
# takes 0.25 pF, so spi_miso is characterized for a board load of 9.74 pF.
set_load 9.74 [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Tester (core_clk)
# ------------------------------------------------------------------------------

# The tester drives inputs and strobes outputs within 40% of the period of
# the clock's edge at the core_clk pin.
set tester_inputs [get_ports {scan_in[*] rxa_data[*] rxa_frame rxb_data[*] rxb_frame
  spi_mosi spi_cs_n test_mode scan_en}]
set tester_outputs [get_ports {scan_out[*] txa_data[*] txa_frame txb_data[*] txb_frame
  spi_miso vcxo_ctrl}]
set_input_delay  -clock core_clk -min  0.0 $tester_inputs
set_input_delay  -clock core_clk -max 16.0 $tester_inputs
set_output_delay -clock core_clk -min  0.0 $tester_outputs
set_output_delay -clock core_clk -max 16.0 $tester_outputs
