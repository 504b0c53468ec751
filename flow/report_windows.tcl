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

# Early difference: earliest data at D less latest clock at CLK. Late
# difference: latest data less earliest clock. Data and clock come from
# different pads and share no path.
set rows {}
foreach line {rxa rxb} {
  foreach lane {data0 data1 frame} {
    foreach register [capture_registers u_pad_${line}_$lane] {
      lappend rows [list $line $lane [get_full_name $register] \
        {*}[arrival_range [cell_pin $register D] {rise fall}] \
        {*}[arrival_range [cell_pin $register CLK] rise] 0.0]
    }
  }
}

# ------------------------------------------------------------------------------
# Transmit pins
# ------------------------------------------------------------------------------

# Each lane is launched by the rising tx_clk edge, which is also the falling
# edge of its forwarded clock. The clock path that a lane shares with its
# forwarded clock, up to their branch, is credited back as common path
# pessimism removal would.
proc clock_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    fail_check "no clock arrives at [get_full_name $pin]"
  }
  return [lreverse [$path pins]]
}

foreach line {txa txb} {
  set clock_route [clock_path [forwarded_clock_input u_pad_${line}_clk]]
  set clock_pin   [get_pins u_pad_${line}_clk/pad]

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
    lappend rows [list $line $lane [get_full_name $register] \
      {*}[arrival_range [get_pins u_pad_${line}_$lane/pad] {rise fall}] \
      {*}[arrival_range $clock_pin fall] [expr {$branch_late - $branch_early}]]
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
puts $report "Constraints $::env(FUNC_SDC), clocks propagated, on-chip variation"
puts $report ""
puts $report "Receive rows give the arrival of data at each capture register's D and of"
puts $report "its clock at CLK, both counted from their pads with the clock rising at"
puts $report "time zero. Transmit rows give the arrival of each lane at its pin and of"
puts $report "the forwarded clock's falling edge at its pin, both from the rising tx_clk"
puts $report "edge, and the common clock path credited back to the difference. Early"
puts $report "and late arrivals carry the constraints' 5% derates. The early difference"
puts $report "is early data less late clock plus the credit, the late difference late"
puts $report "data less early clock less the credit. Margin is the distance of the"
puts $report "nearer difference to the edge of the +/-$window ns window. The lanes of one"
puts $report "port are compared early with early and late with late, against $spread ns."
puts $report "All figures in ns."
puts $report ""

set columns "%-4s %-5s %-6s %7s %7s %7s %7s %6s %7s %7s %7s  %-7s %s"
puts $report [string trimright [format $columns Port Lane Corner Data Data Clock Clock Common \
  Diff Diff "" "" ""]]
puts $report [format $columns "" "" "" early late early late credit early late Margin \
  Verdict Register]

set failures 0
set lanes {}
foreach row $rows {
  lassign $row line lane register data_early data_late clock_early clock_late credit
  set early  [expr {$data_early - $clock_late + $credit}]
  set late   [expr {$data_late - $clock_early - $credit}]
  set margin [expr {min($early + $window, $window - $late)}]
  dict lappend lanes "$line $lane" $early $late
  puts $report [format "%-4s %-5s %-6s %+7.3f %+7.3f %+7.3f %+7.3f %6.3f %+7.3f %+7.3f %+7.3f  %-7s %s" \
    $line $lane $corner $data_early $data_late $clock_early $clock_late $credit \
    $early $late $margin [expr {$margin < 0 ? "FAIL" : "pass"}] $register]
}

# A lane with several capture registers is judged on the earliest and the
# latest of them.
set ports {}
dict for {key figures} $lanes {
  lassign $key line lane
  set early [tcl::mathfunc::min {*}[lmap {first second} $figures { set first }]]
  set late  [tcl::mathfunc::max {*}[lmap {first second} $figures { set second }]]
  dict lappend ports $line $early $late
  if {$early < -$window || $late > $window} {
    incr failures
    puts [format "FAIL: lane window %s %s %s: %+.3f to %+.3f ns, limit +/-%.1f ns" \
      $line $lane $corner $early $late $window]
  }
}

puts $report ""
puts $report [format "%-4s %-6s %12s %12s %7s  %s" Port Corner "Early spread" "Late spread" \
  Margin Verdict]
dict for {line figures} $ports {
  set early [lmap {first second} $figures { set first }]
  set late  [lmap {first second} $figures { set second }]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set late_spread  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set margin [expr {$spread - max($early_spread, $late_spread)}]
  set verdict pass
  if {$margin < 0} {
    set verdict FAIL
    incr failures
    puts [format "FAIL: lane spread %s %s: %.3f ns, limit %.1f ns" \
      $line $corner [expr {max($early_spread, $late_spread)}] $spread]
  }
  puts $report [format "%-4s %-6s %12.3f %12.3f %+7.3f  %s" \
    $line $corner $early_spread $late_spread $margin $verdict]
}

puts $report ""
if {$failures} {
  puts $report "lane windows at $corner: $failures misses"
  close $report
  puts "lane windows at $corner: $failures misses"
  exit 1
}
puts $report "lane windows at $corner: all within limits"
close $report
puts "lane windows at $corner: all within limits"
