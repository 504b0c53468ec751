# ==============================================================================
# report_windows.tcl -- AFE lane windows at one corner
# ==============================================================================

set check "lane windows"
source [file join [file dirname [info script]] corner_session.tcl]

set window 1.5
set spread 0.4

# Receive lanes count from their pads, so their input delay is set to zero
# here. The receive clock then rises at its pad at time zero.
foreach line {rxa rxb} {
  set_input_delay 0.0 -clock ${line}_clk [get_ports "${line}_data\[*\] ${line}_frame"]
}

# ------------------------------------------------------------------------------
# Receive capture registers
# ------------------------------------------------------------------------------

# Early figure: earliest data at D less latest clock at CLK. Late figure:
# latest data less earliest clock. Data and clock share no path.
set rows {}
foreach line {rxa rxb} {
  foreach lane {data0 data1 frame} {
    set early {}
    set late  {}
    foreach register [capture_registers u_pad_${line}_$lane] {
      lassign [arrival_range [cell_pin $register D] {rise fall}] data_early data_late
      lassign [arrival_range [cell_pin $register CLK] rise] clock_early clock_late
      lappend early [expr {$data_early - $clock_late}]
      lappend late  [expr {$data_late - $clock_early}]
    }
    lappend rows [list $line $lane "D - CLK at capture" \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

# ------------------------------------------------------------------------------
# Transmit pins
# ------------------------------------------------------------------------------

# Each lane is launched by the rising tx_clk edge, which is also the falling
# edge of its forwarded clock. The shared clock path up to the port branch is
# taken out of both sides, as common path pessimism removal would.
proc clock_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    fail_check "no clock arrives at [get_full_name $pin]"
  }
  return [lreverse [$path pins]]
}

foreach line {txa txb} {
  set clock_input [forwarded_clock_input u_pad_${line}_clk]
  set clock_route [clock_path $clock_input]
  lassign [arrival_range [get_pins u_pad_${line}_clk/pad] fall] clock_early clock_late

  foreach lane {data0 data1 frame} {
    set register [launch_register u_pad_${line}_$lane]
    set branch ""
    foreach point [clock_path [cell_pin $register CLK]] other $clock_route {
      if {$point ne $other} { break }
      set branch $point
    }
    if {$branch eq ""} {
      fail_check "$line $lane and ${line}_clk share no clock path"
    }
    lassign [arrival_range $branch rise] branch_early branch_late
    lassign [arrival_range [get_pins u_pad_${line}_$lane/pad] {rise fall}] data_early data_late
    lappend rows [list $line $lane "pin - ${line}_clk fall" \
      [expr {($data_early - $branch_early) - ($clock_late - $branch_late)}] \
      [expr {($data_late - $branch_late) - ($clock_early - $branch_early)}]]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set corners {
  slow "slow corner, 1.08 V and 125 C, maximum RC"
  fast "fast corner, 1.32 V and -40 C (SRAMs -55 C), minimum RC"
}
set report [open $::env(REPORT) w]
puts $report "Lane windows at the [dict get $corners $corner]"
puts $report "Layout $::env(LAYOUT_ODB)"
puts $report "Parasitics $parasitics"
puts $report ""
puts $report "Receive figures are data arrival at each capture register's D less clock"
puts $report "arrival at its CLK, both from their pads. Transmit figures are each lane's"
puts $report "arrival at its pin less the falling edge of its forwarded clock at its pin,"
puts $report "both from the rising tx_clk edge. Early and late figures apply the 5% on-chip"
puts $report "variation of the constraints so that each moves away from the centre, and"
puts $report "the lanes of one port are compared early with early and late with late."
puts $report ""
puts $report [format "%-5s %-7s %-6s %-22s %10s %10s %10s  %s" \
  Port Lane Corner Figure "Early ns" "Late ns" "Limit ns" Verdict]

set failures 0
set ports {}
foreach row $rows {
  lassign $row line lane figure early late
  dict lappend ports $line $early $late
  set verdict pass
  if {$early < -$window || $late > $window} {
    set verdict FAIL
    incr failures
    puts [format "FAIL: lane window %s %s %s: %+.3f to %+.3f ns, limit +/-%.1f ns" \
      $line $lane $corner $early $late $window]
  }
  puts $report [format "%-5s %-7s %-6s %-22s %+10.3f %+10.3f %10s  %s" \
    $line $lane $corner $figure $early $late "+/-$window" $verdict]
}

# Lanes of one port are compared early with early and late with late.
dict for {line figures} $ports {
  set early [lmap {first second} $figures { set first }]
  set late  [lmap {first second} $figures { set second }]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set late_spread  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set verdict pass
  if {max($early_spread, $late_spread) > $spread} {
    set verdict FAIL
    incr failures
    puts [format "FAIL: lane spread %s %s: %.3f ns, limit %.1f ns" \
      $line $corner [expr {max($early_spread, $late_spread)}] $spread]
  }
  puts $report [format "%-5s %-7s %-6s %-22s %10.3f %10.3f %10.3f  %s" \
    $line lanes $corner "spread between lanes" $early_spread $late_spread $spread $verdict]
}
close $report

if {$failures} {
  puts "lane windows at $corner: $failures misses"
  exit 1
}
puts "lane windows at $corner: all within limits"
