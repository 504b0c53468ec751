# ==============================================================================
# report_clocks.tcl -- clock insertion delay and skew at one corner
# ==============================================================================

set check "clock trees"
source [file join [file dirname [info script]] corner_session.tcl]

set insertion_limit 3.5
set skew_limits {core_clk 0.6}
set skew_limit  0.5

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------

# Every arrival counts from the clock's rising edge at its pad, whichever edge
# it makes at the pin. For the lockup latches that is the rising GATE_N edge
# that closes them. A sink's arrival is the mean of its early and late
# arrival, which with even derates is the arrival without them.
proc rising_arrivals {pin} {
  set early {}
  set late  {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] index scene edge clock mark kind
        if {$mark ne "^" || $kind ne "(clock"} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$side eq "min"} {
          dict lappend early $clock $time
        } else {
          dict lappend late $clock $time
        }
      }
      $paths finish
    }
  }
  set found {}
  dict for {clock times} $early {
    if {[dict exists $late $clock]} {
      dict set found $clock [expr {([tcl::mathfunc::min {*}$times] \
        + [tcl::mathfunc::max {*}[dict get $late $clock]]) / 2}]
    }
  }
  return $found
}

# Register, latch and SRAM clock pins. Clock gates are nodes of the tree, not
# sinks: the registers behind them are counted instead.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict for {clock time} [rising_arrivals $pin] {
    dict lappend sinks $clock [list $time [get_full_name $pin]]
  }
}

# A forwarded clock's tree is its port branch: the launch registers of its
# lanes and the input of its inverter, on tx_clk.
foreach line {txa txb} {
  set pins [list [forwarded_clock_input u_pad_${line}_clk]]
  foreach lane {data0 data1 frame} {
    lappend pins [cell_pin [launch_register u_pad_${line}_$lane] CLK]
  }
  foreach pin $pins {
    set arrivals [rising_arrivals $pin]
    if {![dict exists $arrivals tx_clk]} {
      fail_check "tx_clk does not reach [get_full_name $pin]"
    }
    dict lappend sinks ${line}_clk [list [dict get $arrivals tx_clk] [get_full_name $pin]]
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
puts $report "Clock trees in func mode at the [dict get $corners $corner]"
puts $report "Layout $::env(LAYOUT_ODB)"
puts $report "Parasitics $parasitics"
puts $report ""
puts $report "Sinks are the register, latch and SRAM clock pins that each clock reaches."
puts $report "Clock gates are nodes of the tree, and the registers behind them are sinks."
puts $report "Arrivals count from the clock's rising edge at its pad, which for the scan"
puts $report "lockup latches is the rising GATE_N edge that closes them, and each is the"
puts $report "mean of the early and late arrival. The sinks of txa_clk and txb_clk are the"
puts $report "launch registers of the port's lanes and the input of its clock inverter."
puts $report ""
puts $report [format "%-9s %-6s %6s %12s %12s %9s %9s %9s  %s" \
  Clock Corner Sinks "Earliest ns" "Latest ns" "Limit ns" "Skew ns" "Limit ns" Verdict]

set failures 0
set extremes {}
foreach clock {core_clk rxa_clk rxb_clk tx_clk spi_sck txa_clk txb_clk} {
  if {![dict exists $sinks $clock]} {
    fail_check "$clock reaches no sink"
  }
  set sorted [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew  [expr {$latest - $earliest}]
  set limit [expr {[dict exists $skew_limits $clock] ? [dict get $skew_limits $clock] : $skew_limit}]

  set verdict pass
  if {$latest > $insertion_limit} {
    set verdict FAIL
    incr failures
    puts [format "FAIL: clock insertion %s %s: %.3f ns at %s, limit %.1f ns" \
      $clock $corner $latest $latest_pin $insertion_limit]
  }
  if {$skew > $limit} {
    set verdict FAIL
    incr failures
    puts [format "FAIL: clock skew %s %s: %.3f ns, limit %.1f ns" $clock $corner $skew $limit]
  }
  puts $report [format "%-9s %-6s %6d %12.3f %12.3f %9.1f %9.3f %9.1f  %s" \
    $clock $corner [llength $sorted] $earliest $latest $insertion_limit $skew $limit $verdict]
  lappend extremes $clock $earliest_pin $latest_pin
}

puts $report ""
puts $report "The earliest and latest sink of each clock are the following."
puts $report ""
foreach {clock earliest_pin latest_pin} $extremes {
  puts $report [format "%-9s earliest %s" $clock $earliest_pin]
  puts $report [format "%-9s latest   %s" "" $latest_pin]
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

# A slew limit on clock paths would have to be measured at every tree pin in
# each mode. No such limit is set today; one that appears fails here until
# that measurement exists.
set limited {}
foreach sdc $::env(CLOCK_SDCS) {
  set source [open $sdc]
  set text [read $source]
  close $source
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
    lappend limited $sdc
  }
}
puts $report ""
if {[llength $limited]} {
  puts $report "Clock-path slew limits in [join $limited {, }] are not measured by this report."
  puts "FAIL: clock-path slew: limits in [join $limited {, }] are not measured"
  incr failures
} else {
  puts $report "No constraint file ([join $::env(CLOCK_SDCS) {, }]) limits the slew on clock paths."
}
close $report

if {$failures} {
  puts "clock trees at $corner: $failures misses"
  exit 1
}
puts "clock trees at $corner: all within limits"
