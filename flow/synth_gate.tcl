# ==============================================================================
# synth_gate.tcl -- clock gates for enabled core_clk registers
# ==============================================================================

# Sourced from the canonicalize hook, the last point where the units are
# still modules of their own: the stock script flattens first and maps
# enables to feedback muxes in dfflibmap, so no later hook could be kept to
# the units.

# Gated units
# The DSP units and the controller. The ports, FIFOs, synchronizers, SPI and
# clock/reset unit are other modules and keep their enables as logic.
select -set gated_units {sru_ring$*} {sru_interp$*} {sru_dpll$*} {sru_echo$*} \
  {sru_echo_engine$*} {sru_fse$*} {sru_slicer$*} {sru_viterbi$*} {sru_tx$*} {sru_ctrl$*}
select -assert-mod-count 21 @gated_units
tee -o $::env(REPORTS_DIR)/synth_gate_units.txt select -list-mod @gated_units

# Enables
# read_slang leaves $buf cells in the feedback paths, where opt_dff finds no
# enable, so the units are cleaned first. Sync resets stay in the data path
# (-nosdff), so that a reset taken while the enable is low still passes the
# gate.
opt_clean @gated_units
opt_expr @gated_units
opt_dff -nosdff @gated_units
opt_merge @gated_units
opt_clean @gated_units

# Groups
# An sg13g2_slgcp_1 costs about one register's clock energy each cycle, so a
# group of 8 bits pays for its gate at any enable duty below about 80%.
# clockgate counts register cells rather than bits, so the groups are sized
# here and a smaller one keeps its enable as logic. Splitting the registers
# into bits instead would rename those that share bits with a port
# (soft_reset as soft_rx_a and the like).
set groups_json $::env(OBJECTS_DIR)/synth_gate_units.json
set small_list  $::env(OBJECTS_DIR)/synth_gate_small.sel
select @gated_units
write_json -selected $groups_json
select -clear
puts [exec -- $::env(PYTHON_EXE) [file join [file dirname [info script]] gate_groups.py] \
  $groups_json 8 $small_list $::env(REPORTS_DIR)/synth_gate_groups.txt]
select -set small_groups -read $small_list
dffunmap -ce-only @small_groups

# Gates
# SCE is tied low here and moved to scan_en by flow/scan_replace.tcl.
set rtl_gates [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"]]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE @gated_units
opt_clean @gated_units
set all_gates [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"]]
puts "clock gates: $rtl_gates from the RTL, [expr {$all_gates - $rtl_gates}] inferred"
if {$all_gates == $rtl_gates} {
  error "clockgate inferred no clock gate"
}
