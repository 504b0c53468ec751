# ==============================================================================
# eco_power.tcl -- smaller buffers inside the clock balance chains
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set stem $::env(ECO_STEM)
file copy -force $::env(FUNC_SDC) $::env(RESULTS_DIR)/$stem.sdc
load_design $::env(ECO_IN_ODB) $stem.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

source [file dirname [info script]]/spef_corners.tcl
source [file dirname [info script]]/route_check.tcl
read_corner_spefs $::env(RESULTS_DIR)/$::env(ECO_IN_SPEF)

proc report_state {when} {
  puts "functional mode $when the power ECO:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Clock arrival at each pin that a balance chain ends on
proc chain_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![string match clkbalance* [$inst getName]]} { continue }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbalance* [[$iterm getInst] getName]]} {
        lappend pins [odb::dbITerm_getName $iterm]
      }
    }
  }
  return [lsort -unique $pins]
}

proc report_chain_pins {when} {
  foreach name [chain_pins] {
    set pin [get_pins $name]
    puts [format "chain end %-6s %-60s %.3f ns" $when $name [get_property $pin arrival_max_rise]]
  }
}

report_state before
report_chain_pins before
set slack_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]

# ------------------------------------------------------------------------------
# Chain stages
# ------------------------------------------------------------------------------

# post_cts.tcl builds each pin's balance chain from copies of the tree's
# buffer at the pin, which on core_clk is mostly sg13g2_buf_8. A stage inside
# a chain drives only the next stage, a load that sg13g2_buf_4 carries at
# about half the internal power (r20's sign-off workload: 9.7 uW against 4.9
# uW for each stage). The stage at the pin keeps its cell, so that the pin's
# slew stays as built.
set inner {}
foreach inst [$block getInsts] {
  if {![string match clkbalance* [$inst getName]]} { continue }
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} { continue }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match clkbalance* [[lindex $loads 0] getName]]} {
    lappend inner $inst
  }
}

remove_fillers
global_route -start_incremental

set touched_nets [dict create]
set smaller [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst $inner {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
  $inst swapMaster $smaller
}
utl::info FLW 990 "power ECO: [llength $inner] inner chain stages from sg13g2_buf_8 to sg13g2_buf_4"

# The smaller cell keeps the stage's origin inside its old footprint, so no
# cell moves, and only the chain's own nets lose their wires.
dict for {name unused} $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "power ECO: [dict size $touched_nets] nets to route again"

global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Detailed route, antennas, fill
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
require_wires "power ECO ($stem)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${stem}_after.spef
write_spef $spef
write_corner_spefs $spef
read_corner_spefs $spef
report_state after
report_chain_pins after

# The new stages move the chains' pins in time, so the round fails where
# setup or hold falls below zero.
set slack_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
utl::info FLW 992 [format "power ECO: setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
  $slack_before $slack_after $hold_before $hold_after]
if {$slack_after < 0 || $hold_after < 0} {
  utl::error FLW 993 "power ECO: the chains' new stages leave a timing miss"
}
