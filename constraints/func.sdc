# ==============================================================================
# func.sdc -- functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The pad cells pass no constant from their pad pins, so each test control
# is held on its pad's core-side pin.

# Functional mode holds test_mode low: the clock muxes select the functional
# clocks and the reset synchronizers are in use. Scan enable is low, so SCD
# and the clock gates' test enable are idle.
# The flow leaves both free (FLOW_SCAN_FREE), because a constant net gets no
# buffers: scan_en reaches every flop, and the test_mode reset bypass nets
# reach every reset synchronizer. The shift paths then also get hold repair.
# Both ports are static in both modes, so their own paths stay out of the
# flow's repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
  set_case_analysis 0 [get_pins u_pad_scan_en/p2c]
} else {
  set_false_path -from [get_ports {test_mode scan_en}]
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 7.5     [get_ports core_clk]
create_clock -name rxa_clk  -period 10.1725 [get_ports rxa_clk]
create_clock -name rxb_clk  -period 10.1725 [get_ports rxb_clk]
create_clock -name tx_clk   -period 20.206  [get_ports tx_clk]
create_clock -name spi_sck  -period 50.0    [get_ports spi_sck]

# The clock muxes' test inputs: test_mode (held low above) deselects them,
# but check_setup counts a clock through a mux input that case analysis has
# cut, so the arcs are disabled outright.
set_disable_timing -from A1 -to X [get_cells u_core.u_clk_rst.u_*_mux.u_cell]

# Forwarded transmit clocks: tx_clk inverted, generated on the output ports
create_generated_clock -name txa_clk -source [get_ports tx_clk] -divide_by 1 -invert \
  [get_ports txa_clk]
create_generated_clock -name txb_clk -source [get_ports tx_clk] -divide_by 1 -invert \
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
# Line A and line B receive ports (rxa_clk, rxb_clk)
# ------------------------------------------------------------------------------

# Lanes change 4.6 to 5.6 ns after the forwarded clock rises at our pins.
set_input_delay -clock rxa_clk -min 4.6 [get_ports {rxa_data[*] rxa_frame}]
set_input_delay -clock rxa_clk -max 5.6 [get_ports {rxa_data[*] rxa_frame}]
set_input_delay -clock rxb_clk -min 4.6 [get_ports {rxb_data[*] rxb_frame}]
set_input_delay -clock rxb_clk -max 5.6 [get_ports {rxb_data[*] rxb_frame}]

# ------------------------------------------------------------------------------
# Line A and line B transmit ports (tx_clk, txa_clk, txb_clk)
# ------------------------------------------------------------------------------

# Lanes against their forwarded clock at its pin
set_output_delay -clock txa_clk -max  8.0 [get_ports {txa_data[*] txa_frame}]
set_output_delay -clock txa_clk -min -3.0 [get_ports {txa_data[*] txa_frame}]
set_output_delay -clock txb_clk -max  8.0 [get_ports {txb_data[*] txb_frame}]
set_output_delay -clock txb_clk -min -3.0 [get_ports {txb_data[*] txb_frame}]

# The flow times both corners in one session, where the forwarded clock's
# latency mixes them (slow lane data against a fast clock edge), and repair
# then spends its time on paths that are met one corner at a time. In the
# flow these outputs are left to the lane window report and sign-off, which
# load one corner each. The lane registers and the forwarded clock share one
# leaf (POST_CTS_TCL), so no repair is needed there.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -to [get_ports {txa_data[*] txa_frame txb_data[*] txb_frame}]
}

# ------------------------------------------------------------------------------
# SPI (spi_sck)
# ------------------------------------------------------------------------------

# Mode 0: mosi and cs_n are sampled on the rising edge, miso is launched on
# the rising edge and sampled by the host on the next one.
set_input_delay  -clock spi_sck -min  0.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]

# spi_miso's output enable follows spi_cs_n through logic and two pads, which
# the 20 ns input and 25 ns output delays leave 5 ns for. The host takes
# read data from the 17th rising edge of spi_sck, and the interface leaves
# spi_miso undefined at the first (the bench asserts that the host takes no
# bit there), so the enable gets two periods.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold  1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# ------------------------------------------------------------------------------
# VCXO control (core_clk)
# ------------------------------------------------------------------------------

# The density stream feeds the board's loop filter, which no clock samples,
# and the tree's latency is common to every bit, so each bit only has to
# settle within about one period of its launch register's own clock edge.
# Pads are timed at their pins: the specification (Interfaces, VCXO control)
# gives vcxo_ctrl a clock-to-output time from core_clk's rising edge at its
# pin of at least 2.0 ns and at most the period plus 2.0 ns, which is about
# the tree latency (2.3 to 2.6 ns at slow).
set_output_delay -clock core_clk -min -2.0 [get_ports vcxo_ctrl]
set_output_delay -clock core_clk -max -2.0 [get_ports vcxo_ctrl]

# ------------------------------------------------------------------------------
# Reset (rst_n)
# ------------------------------------------------------------------------------

# rst_n is asynchronous: it asserts the reset synchronizers and the SPI logic
# directly, and release is synchronized in each domain. Its path is bounded
# by one core_clk period instead of a hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Scan ports and chains
# ------------------------------------------------------------------------------

# test_mode and scan_en are static here (held above); they keep the
# tester's input budget of shift mode.
set_input_delay -clock core_clk -min  0.0 [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -max 16.0 [get_ports {test_mode scan_en}]

# scan_in and scan_out carry chain data only in shift mode, and a chain may
# start or end on any tree, so their paths are bounded by the shift period
# instead of a functional clock.
set_input_delay -clock core_clk 0.0 [get_ports {scan_in[*]}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# A lockup latch joins two clock trees in a chain. Its output reaches the
# next tree's SCD pin, which scan_en (held low) never selects here, so the
# path is bounded by one core_clk period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells scan_lockup_*]
set_false_path -hold -from [get_cells scan_lockup_*]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing goes through a two-flop synchronizer, a reset synchronizer
# or a Gray-pointer FIFO whose words are read only once their pointer has
# been synchronized, and held SPI data is read only after its toggle has
# crossed. Each bound keeps the paths of one clock pair within one core_clk
# period (the faster side of every pair), so that pointers and held words
# settle before the synchronized toggle that qualifies them. Hold is false
# on the same paths because the receiving side never samples them as they
# change.

# Line A receive: FIFO words and write pointer, overflow toggle, reset state
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]

# Line A receive: FIFO read pointer, read-side and soft resets into rxa_clk
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]

# Line B receive, as line A
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]

# Line B receive, as line A
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]

# Transmit: FIFO words and write pointer, soft and core resets into tx_clk
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit: frame tick and underrun toggles, FIFO read pointer, reset state
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# SPI: request toggle, held address and write data
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# SPI: held read data and the returned toggle
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
