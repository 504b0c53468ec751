# ==============================================================================
# eco.tcl -- shift-mode hold repair on the routed database
# ==============================================================================

# The flow times functional mode only. Scan shift runs every register from
# the core_clk pad through the test muxes, so its trees differ, and its hold
# misses (synchronizer first stages, chain inputs) are mended here on the
# routed wires, with the shift SDC and both corners loaded.

source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(SHIFT_SDC) $::env(RESULTS_DIR)/5_4_eco_shift.sdc
load_design $::env(ECO_IN_ODB) 5_4_eco_shift.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# Extracted beforehand, so that the wires stay untouched here
source [file dirname [info script]]/spef_corners.tcl
source [file dirname [info script]]/route_check.tcl
source [file dirname [info script]]/eco_pins.tcl
read_corner_spefs $::env(RESULTS_DIR)/$::env(ECO_IN_SPEF)

puts "shift mode before the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -format end -group_path_count 100 -slack_max 0 -digits 3

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Every cell in place is locked, so that legalization moves only the new
# buffers and the cells that repair resized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# The lane and forwarded-clock nets of every AFE port keep their wires and
# delay cells as placed, since they set the functional windows.
set_dont_touch [get_nets -of_objects [get_pins {u_pad_rxa_*/p2c u_pad_rxb_*/p2c}]]
set_dont_touch [get_nets -of_objects [get_pins {u_pad_txa_*/c2p u_pad_txb_*/c2p}]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects \
  [get_cells -hierarchical *u_fwd_clk.u_delay] -filter "direction==input"]]

remove_fillers
global_route -start_incremental

# The repair judges new wires by estimate; on a trial database one endpoint
# repaired to +0.03 ns read -0.13 ns once routed and extracted, so the margin
# here is wider than the flow's.
set hold_margin 0.15

# repair_timing puts its delay at the driver, ahead of every load, and this
# session times shift mode only. On r09 a 0.68 ns delay cell so placed on
# line B's echo_ph0 rd_data[1] made the only functional setup miss. Each
# failing endpoint therefore gets its own chain of delay cells at its pin,
# which no other path passes. The stock repair takes what is left (ports).
proc endpoint_slacks {file} {
  set stream [open $file r]
  set found {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
      lappend found [list $pin $slack]
    }
  }
  close $stream
  return [lsort -real -index 1 $found]
}

proc hold_endpoints {margin} {
  set file $::env(REPORTS_DIR)/5_4_eco_hold_endpoints.rpt
  report_checks -path_delay min -format end -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -digits 3 > $file
  return [endpoint_slacks $file]
}

# A chain must leave the pin's functional setup slack above setup_guard.
# r16's chains at line A's echo_ph1 B_DIN, where shift hold was already met
# within the margin, took 0.27 ns more than that pin's setup slack. A lack
# under small_lack takes sg13g2_dlygate4sd1_1 stages.
set setup_guard 0.15
set small_lack  0.20
set setup_slack [dict create]
foreach endpoint [endpoint_slacks $::env(REPORTS_DIR)/5_4_eco_setup_budget.rpt] {
  dict set setup_slack {*}$endpoint
}
if {![dict size $setup_slack]} {
  utl::error FLW 974 "ECO: no functional setup slack read from 5_4_eco_setup_budget.rpt"
}
utl::info FLW 973 "ECO: functional setup slack read at [dict size $setup_slack] endpoints"

set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set chained  0
set repaired 0
set limited  0
foreach endpoint [hold_endpoints $hold_margin] {
  lassign $endpoint name slack
  set pin [find_pin $name]
  if {![llength $pin]} {
    utl::warn FLW 971 "ECO: hold endpoint $name not found"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set budget 1e9
  if {[dict exists $setup_slack $name]} {
    set budget [expr {[dict get $setup_slack $name] - $setup_guard}]
  }

  # The shift-mode setup slack at the pin falls by the chain's delay. A stage
  # is the smallest delay cell that covers the lack, and one that would
  # overrun the budget is tried again with a smaller cell. The net that the
  # chain splits loses its extracted wire here, so the chain reads short by
  # that wire's delay, which is taken off the budget. On r16's database,
  # trial chains of one sg13g2_dlygate4sd3_1 at SRAM inputs read within a
  # 0.77 ns budget and took 1.4 ns at slow once routed.
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$budget < 1e9 && [llength $driver] == 1} {
    set wire [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    set budget [expr {$budget - max($wire, 0.0)}]
  }
  set start [get_property $pin slack_max]
  set added {}
  if {$budget < 1e9 && (![string is double -strict $start] || abs($start) > 1e20)} {
    utl::warn FLW 975 "ECO: $name has no shift-mode setup path to measure a chain by, so it gets none"
    incr limited
    continue
  }
  while {[get_property $pin slack_min] < $hold_margin && [llength $added] < 12} {
    set placed 0
    set cells {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    if {$hold_margin - [get_property $pin slack_min] > $small_lack} {
      set cells [linsert $cells 0 sg13g2_dlygate4sd3_1]
    }
    foreach cell $cells {
      set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
        -location $location -buffer_name hold_pin -net_name hold_pin_net]]
      if {$start - [get_property $pin slack_max] <= $budget} {
        lappend added $buffer
        set placed 1
        break
      }
      remove_buffers $buffer
    }
    if {!$placed} {
      incr limited
      break
    }
  }

  # An SRAM input takes 0.6 ns of slew at most, beyond what a delay cell
  # gives at slow (r10: 0.85 ns at line B's echo_ph0 B_DIN[31]), so a buffer
  # at the pin drives it, within the budget too.
  if {[llength $added] && [[$inst getMaster] isBlock]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location $location -buffer_name hold_drive -net_name hold_drive_net
    while {[llength $added] && $start - [get_property $pin slack_max] > $budget} {
      remove_buffers [lindex $added end]
      set added [lrange $added 0 end-1]
    }
  }
  incr chained [llength $added]
  if {[llength $added]} { incr repaired }
}
utl::info FLW 972 "ECO: $chained delay cells at $repaired hold endpoints, $limited held back by setup"

# repair_timing reads setup in shift mode only, so the nets on which the
# functional round left less than 1.0 ns of setup slack (setup_budget.tcl)
# are closed to its hold buffers while it runs. A hold path that crosses one
# takes its buffer on a net nearer its endpoint.
set kept {}
set stream [open $::env(REPORTS_DIR)/5_4_eco_setup_nets.txt r]
while {[gets $stream line] >= 0} {
  # A name keeps its escapes (decisions\[31\]), so it is not read as a list.
  if {![regexp {^(\S+) -?[0-9.]+$} $line -> name]} {
    utl::error FLW 969 "ECO: unparsed line of 5_4_eco_setup_nets.txt: $line"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::warn FLW 978 "ECO: net $name of 5_4_eco_setup_nets.txt not found, so it stays open"
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
close $stream
utl::info FLW 982 "ECO: [llength $kept] nets closed to hold buffers for functional setup"
repair_timing -hold -hold_margin $hold_margin -verbose
foreach net $kept {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { continue }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] eq $master && [$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    $inst setPlacementStatus $status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 970 "ECO: $rerouted nets to route again"

global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Detailed route, antennas, fill
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
require_wires "shift ECO"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The database is written before extraction, which would change its wires.
write_db $::env(RESULTS_DIR)/5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
write_corner_spefs $spef
read_corner_spefs $spef
puts "shift mode after the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -format end -group_path_count 100 -slack_max 0 -digits 3
