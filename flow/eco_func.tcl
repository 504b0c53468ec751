# ==============================================================================
# eco_func.tcl -- functional setup and slew repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
# Three rounds run before the shift-mode round and one after it: the first
# removes the rebuffer chains, which leaves the merged nets without extracted
# parasitics while it repairs (r09's ECO then read -0.29 ns once they were
# routed), and the others size again on the extracted wires of the round
# before, with no chain removed.
set stem $::env(ECO_STEM)
file copy -force $::env(FUNC_SDC) $::env(RESULTS_DIR)/$stem.sdc
load_design $::env(ECO_IN_ODB) $stem.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# Extracted beforehand, so that the wires stay untouched here
source [file dirname [info script]]/spef_corners.tcl
source [file dirname [info script]]/route_check.tcl
source [file dirname [info script]]/eco_pins.tcl
read_corner_spefs $::env(RESULTS_DIR)/$::env(ECO_IN_SPEF)

proc report_state {when} {
  puts "functional mode $when the ECO:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
report_state before
set slack_before [sta::worst_slack -max]

# ------------------------------------------------------------------------------
# Rebuffer chains
# ------------------------------------------------------------------------------

# repair_timing at global route strings buffers one behind another on a path
# that it then cannot mend (r07: about 30 buf_1 cells on the echo engine's
# multiply path). A buffer that drives or is driven by another such buffer
# goes, so that the repair below starts again from the plain net.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set chained [dict create]
# Only chains on paths within 0.05 ns of a miss go. r11's first round took
# all 470 and ended at -0.198 ns against -0.070 ns before, so it was dropped,
# and the worst path kept its 11 chained cells (1.1 ns).
if {$::env(ECO_REMOVE_CHAINS)} {
  foreach name [chained_rebuffers 0.05] {
    dict set chained $name 1
  }
}

# The nets around each removed buffer lose their wires below.
set touched_nets [dict create]
dict for {name unused} $chained {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
}
utl::info FLW 980 "ECO: [dict size $chained] chained rebuffer cells"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set_dont_touch [get_nets -of_objects [get_pins {u_pad_rxa_*/p2c u_pad_rxb_*/p2c}]]
set_dont_touch [get_nets -of_objects [get_pins {u_pad_txa_*/c2p u_pad_txb_*/c2p}]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects \
  [get_cells -hierarchical *u_fwd_clk.u_delay] -filter "direction==input"]]

# The chains go before the incremental router starts: it cannot join the
# routed halves of a net across a removed buffer (GRT-0703). The merged nets
# lose their wires and guides, and are marked for routing once it runs.
# remove_buffers with no name strips every buffer, the clock tree too.
if {[dict size $chained]} {
  remove_buffers {*}[dict keys $chained]
}
set merged {}
dict for {name unused} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  lappend merged $net
}

remove_fillers
global_route -start_incremental

# A merged net has no guides, so the incremental router does not know it,
# and reconnecting its pins left 46 of them unrouted on r09. Its pins move to
# a new net instead, which the router takes up as a new net and routes.
foreach net $merged {
  set fresh [odb::dbNet_create $block "[$net getName]_merged"]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Useful skew at failing registers
# ------------------------------------------------------------------------------

# A register that misses setup by a little while its own output paths have
# time to spare gets its clock later by one buffer at its clock pin. r11's
# two worst registers (multiplier products of line A's echo engine and
# interpolator, -0.070 and -0.009 ns) had 3.9 to 5.5 ns on their output paths
# and 1.8 ns of hold, and one sg13g2_buf_1 moved them by 0.08 ns. A buffer
# stays only where the register's late clock arrival stays within the
# latest late arrival among its clock's sinks, and where the output paths
# and the hold keep their margins. The clock tree report, which takes the
# mean of early and late arrivals, read r12b's core_clk skew 0.013 ns above
# r12's.
set skew_margin   0.05
set skew_output   0.3
set skew_hold     0.2
set skew_nets     {}

proc latest_sink {clock} {
  set latest 0.0
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] \
                 -filter "name==CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# The round after the shift-mode ECO clocks no register later, since that
# would take the shift-mode hold at the register's scan input back.
set skew_allowed [expr {![info exists ::env(ECO_USEFUL_SKEW)] || $::env(ECO_USEFUL_SKEW)}]
set candidates {}
if {$skew_allowed} {
  foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $skew_margin] {
    lappend candidates [list [get_full_name [get_property $path endpoint]] \
      [get_name [get_property $path endpoint_clock]]]
  }
}

set latest [dict create]
set skewed 0
foreach candidate $candidates {
  lassign $candidate pin_name clock
  set inst    [get_cells -of_objects [get_pins $pin_name]]
  set db_inst [sta::sta_to_db_inst $inst]
  set clock_iterm [$db_inst findITerm CLK]
  if {[[$db_inst getMaster] isBlock] || $clock_iterm eq "NULL" || [$db_inst isDoNotTouch]} {
    continue
  }
  if {![dict exists $latest $clock]} {
    dict set latest $clock [latest_sink $clock]
  }
  set leaf [$clock_iterm getNet]
  lassign [$db_inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [get_full_name $inst]/CLK] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name useful_skew -net_name useful_skew_net
  set net    [$clock_iterm getNet]
  set buffer [[$net getFirstOutput] getInst]
  $net setSigType CLOCK

  set arrival [get_property [get_pins [get_full_name $inst]/CLK] arrival_max_rise]
  set output_slack 1e9
  set hold_slack   1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
    } elseif {[get_name $pin] ne "CLK"} {
      set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
    }
  }
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$arrival > [dict get $latest $clock] || $output_slack < $skew_output || $hold_slack < $skew_hold} {
    $clock_iterm disconnect
    $clock_iterm connect $leaf
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    utl::info FLW 996 [format "ECO: no useful skew at %s (clock %.3f ns, latest %.3f, output %.3f, hold %.3f)" \
      $pin_name $arrival [dict get $latest $clock] $output_slack $hold_slack]
    continue
  }
  lappend skew_nets [$leaf getName] [$net getName]
  incr skewed
  utl::info FLW 997 [format "ECO: useful skew at %s, setup %.3f ns, clock %.3f ns" \
    $pin_name $slack $arrival]
}
utl::info FLW 998 "ECO: $skewed registers clocked later by a buffer"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc larger_cell {master {factors {2 4}}} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} { return "" }
  foreach factor $factors {
    set cell [get_lib_cells -quiet */$stem[expr {$drive * $factor}]]
    if {[llength $cell]} { return [get_name [lindex $cell 0]] }
  }
  return ""
}

proc buffer_driver {pin dbu} {
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] isDoNotTouch]} { return }
  set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$db_inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name wire_drive -net_name wire_drive_net
}

# repair_design reads a net that carries SPEF as a wire load, so it does
# not see the routed nets' own slew and capacitance. Those misses are read
# from the report instead. A macro pin over its limit gets a buffer beside
# it, and any other pin over its limit has its driver sized up.
proc violations {} {
  set file $::env(REPORTS_DIR)/$::env(ECO_STEM)_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file r]
  set pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      if {![string match u_pad_* $pin]} { lappend pins $pin }
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# A second round catches what the first one uncovered, such as an SRAM
# output whose isolating buffer went with a chain.
set sized {}
foreach round {1 2} {
  foreach name [violations] {
    set pin [find_pin $name]
    if {![llength $pin]} {
      utl::warn FLW 984 "ECO: pin $name not found"
      continue
    }
    set inst    [get_cells -of_objects $pin]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[get_property $pin direction] eq "input" && [[$db_inst getMaster] isBlock]} {
      lassign [[$db_inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name macro_slew -net_name macro_slew_net
      continue
    }
    if {[get_property $pin direction] eq "output" && [[$db_inst getMaster] isBlock]} {
      lassign [[$db_inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name macro_load -net_name macro_load_net
      continue
    }
    set driver_pin $pin
    if {[get_property $pin direction] eq "input"} {
      set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set inst [get_cells -of_objects $driver_pin]
    }
    set driver [get_full_name $inst]
    if {[lsearch $sized $driver] >= 0} { continue }
    set cell [larger_cell [get_name [get_lib_cells -of_objects $inst]]]
    if {$cell eq ""} {
      buffer_driver $driver_pin $dbu
    } else {
      replace_cell $inst $cell
    }
    lappend sized $driver
  }
}
utl::info FLW 983 "ECO: [llength $sized] drivers sized up for slew or capacitance"

# The later rounds only size and swap pins. Their input carries the first
# round's global routes for the nets that it routed again, and both
# buffering and buffer removal stopped on one of them (RSZ-0074: found route
# to 1 pins, expected 4).
if {$::env(ECO_REMOVE_CHAINS)} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
} else {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -verbose
}

# ------------------------------------------------------------------------------
# Weak drivers on failing paths
# ------------------------------------------------------------------------------

# repair_timing cannot buffer a routed net here (RSZ-0075), so a driver on a
# failing path whose output slews over 0.6 ns at slow is made stronger by
# hand. r12's two worst paths each had one: an o21ai_1 driving 181 fF over
# 268 um (2.1 ns) and a nand2_1 driving 197 fF over 408 um (1.5 ns). The
# driver becomes its cell at two or four times the drive, and a driver
# without a larger cell gets a buffer beside it, which then drives the net.
set weak_slew 0.6
set weak_pins {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $skew_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $weak_slew} {
      lappend weak_pins [get_full_name $pin]
    }
  }
}

set strengthened 0
foreach name [lsort -unique $weak_pins] {
  set pin     [get_pins $name]
  set inst    [get_cells -of_objects $pin]
  set db_inst [sta::sta_to_db_inst $inst]
  set db_net  [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[[$db_inst getMaster] isBlock] || [string match u_pad_* [$db_inst getName]] ||
      [$db_inst isDoNotTouch] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  utl::info FLW 999 [format "ECO: %s (%s) strengthened, slew %.3f ns" \
    $name [get_name [get_lib_cells -of_objects $inst]] [get_property $pin slew_max]]
  set cell [larger_cell [get_name [get_lib_cells -of_objects $inst]] {4 2}]
  if {$cell ne ""} {
    replace_cell $inst $cell
  } else {
    buffer_driver $pin $dbu
  }
  incr strengthened
}
utl::info FLW 979 "ECO: $strengthened weak drivers on failing paths strengthened"

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------

# The last round sizes cells down on paths with time to spare. The cells on
# the lane and forwarded-clock nets keep their size, since the windows
# depend on them.
set recover [expr {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER)}]
if {$recover} {
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
    [get_pins {u_pad_rxa_*/p2c u_pad_rxb_*/p2c u_pad_txa_*/c2p u_pad_txb_*/c2p}]]]]
  set_dont_touch [get_cells -hierarchical *u_fwd_clk.u_delay]
  set sizes [dict create]
  foreach inst [$block getInsts] {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -recover_power 100 -setup_margin 0.1 -verbose
  set smaller 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $sizes $name] && [dict get $sizes $name] ne [[$inst getMaster] getName]} {
      incr smaller
    }
  }
  utl::info FLW 988 "ECO: $smaller cells sized for power"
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

# Nets of new, resized or moved cells, and those around removed buffers,
# lose their wires and are routed again.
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
      dict set touched_nets [$net getName] 1
    }
  }
}
set rerouted 0
dict for {name unused} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# The clock leaf nets of the skewed registers carry no SIGNAL type
foreach name $skew_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 981 "ECO: $rerouted nets to route again"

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
require_wires "functional ECO ($stem)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The database is written before extraction, which would change its wires.
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${stem}_after.spef
write_spef $spef
write_corner_spefs $spef
read_corner_spefs $spef
report_state after

# Round kept only if it helps
# r10's second round read -0.303 ns before routing and -0.645 ns after it,
# against -0.501 ns from the first. A round that ends with worse setup
# hands its input on unchanged, except that the power round may spend
# slack down to zero.
set slack_after [sta::worst_slack -max]
if {$slack_after < $slack_before && !($recover && $slack_after >= 0)} {
  utl::warn FLW 985 [format "ECO: %s ends at %.3f ns against %.3f ns before, so its input is kept" \
    $stem $slack_after $slack_before]
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN_ODB) $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)
  set input_spef [file rootname $::env(RESULTS_DIR)/$::env(ECO_IN_SPEF)]
  foreach suffix {"" _slow _fast} {
    file copy -force $input_spef$suffix.spef [file rootname $spef]$suffix.spef
  }
} else {
  utl::info FLW 986 [format "ECO: %s ends at %.3f ns against %.3f ns before" \
    $stem $slack_after $slack_before]
}
