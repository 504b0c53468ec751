# ==============================================================================
# corner_session.tcl -- final layout at one corner, and port sinks
# ==============================================================================

# Sourced by report_windows.tcl and report_clocks.tcl. With several corners in
# one session, generated clocks mix their latencies, so each session loads
# exactly one.

proc fail_check {message} {
  puts "FAIL: $::check: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   $::env(CORNER)

set views {
  slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
  fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  fail_check "no corner '$corner'"
}
lassign [dict get $views $corner] cells pads srams

read_liberty $platform/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
}

if {![file exists $::env(LAYOUT_ODB)]} {
  fail_check "no layout database $::env(LAYOUT_ODB)"
}
read_db $::env(LAYOUT_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# PARASITICS names the extracted SPEF of this corner. The word 'placement'
# estimates them instead, for work on a database that is not routed yet.
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} elseif {![file exists $parasitics]} {
  fail_check "no parasitics $parasitics"
} else {
  # The extractor writes '|' as the divider when names of the flat layout
  # hold a slash, and the reader must be told.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /

  # A SPEF of another layout leaves pins of many nets unannotated.
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation \
      -> unannotated partial]} {
    fail_check "unreadable parasitic annotation report"
  }
  if {$partial} {
    fail_check "$parasitics leaves pins of $partial nets without parasitics"
  }
  append parasitics " ($unannotated drivers without parasitics)"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every layout read here has its clock trees, so port budgets that count
# from the mean clock arrival take their reference register.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Paths behind the arrivals are kept only once the timer has searched in full.
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Port sinks by query
# ------------------------------------------------------------------------------

# These follow the same walks as the port branches of the clock tree step.

proc is_buffer {cell} {
  return [regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]
}

proc net_pins {pin direction} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==$direction"]
}

proc cell_pin {cell name} {
  return [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$name"]
}

# The registers whose D an input pad reaches, through any buffers
proc capture_registers {pad} {
  set found {}
  set pins [list [get_pins $pad/p2c]]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    foreach load [net_pins $pin input] {
      set cell [get_cells -of_objects $load]
      if {[is_buffer $cell]} {
        lappend pins [cell_pin $cell X]
      } elseif {[get_property $load lib_pin_name] eq "D" && [llength [cell_pin $cell CLK]]} {
        lappend found $cell
      }
    }
  }
  if {![llength $found]} {
    fail_check "no register captures $pad"
  }
  return $found
}

# The register that drives an output pad, through any buffers
proc launch_register {pad} {
  set pin [get_pins $pad/c2p]
  while {[llength [set driver [net_pins $pin output]]]} {
    set cell [get_cells -of_objects $driver]
    if {[llength [cell_pin $cell CLK]]} {
      return $cell
    }
    if {![is_buffer $cell]} {
      break
    }
    set pin [cell_pin $cell A]
  }
  fail_check "no register drives $pad"
}

# The input of the inverter that makes a forwarded clock, behind its delay cell
proc forwarded_clock_input {pad} {
  set pin [get_pins $pad/c2p]
  while {[llength [set driver [net_pins $pin output]]]} {
    set cell [get_cells -of_objects $driver]
    set pin  [cell_pin $cell A]
    if {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
      return $pin
    }
    if {![is_buffer $cell]} {
      break
    }
  }
  fail_check "no inverter drives $pad"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Early and late arrival at a pin, over the given transitions, in ns
proc arrival_range {pin transitions} {
  set early {}
  set late  {}
  foreach transition $transitions {
    lappend early [get_property $pin arrival_min_$transition]
    lappend late  [get_property $pin arrival_max_$transition]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
