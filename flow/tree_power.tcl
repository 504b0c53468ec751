# ==============================================================================
# tree_power.tcl -- power of a placed clock tree at the workload
# ==============================================================================

# Typical corner views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}

foreach file [list $::env(LAYOUT_ODB) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    puts "FAIL: tree power: no file $file"
    exit 1
  }
}
read_db $::env(LAYOUT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Workload activity
# The sign-off's activity file sets every pin that the workload run saw. Pins
# that the layout added since take the activity of their clock. Behind each
# clock gate, every pin of its subtree is then set from the registers that it
# clocks: the clock's rate times the largest share of cycles in which one of
# them changes, which is a lower bound of the gate's enable duty.
namespace eval ::so {}
source $::env(ACTIVITY)

# Registers go by their name without the mapped cell's suffix ($_DFFE_PP_),
# which changes when a gate takes over a register's enable.
set clock_rate [expr {2.0 / 7.5e-9}]
set register_toggles {}
foreach name [array names ::so::activity *.Q] {
  regsub {\$_[A-Z0-9_]+_\.Q$} $name {} base
  dict set register_toggles $base [lindex $::so::activity($name) 0]
}
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set pins {}
  set share 0.0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lappend pins [odb::dbITerm_getName $iterm]
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $cell]} {
        lappend pins [odb::dbITerm_getName [$load findITerm X]]
        lappend nets [[$load findITerm X] getNet]
      } elseif {$cell eq "sg13g2_slgcp_1"} {
        continue
      } else {
        regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$load getName]] {} base
        if {[dict exists $register_toggles $base]} {
          set share [expr {max($share, [dict get $register_toggles $base] / $clock_rate)}]
        }
      }
    }
  }
  lappend pins [odb::dbITerm_getName [$inst findITerm GCLK]]
  foreach pin $pins {
    sta::set_power_pin_activity [get_pins $pin] [expr {$clock_rate * $share}] 0.5
  }
  incr gates
}
puts "tree power: $gates clock gates, their subtrees set from their registers"

report_power

# Groups
set totals {}
set counts {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[regexp {^sg13g2_(buf|inv)} $cell] && [regexp {^(clk|rxa_clk_g|rxb_clk_g|tx_clk_g|spi_sck_g)} $name]} {
    regsub {[0-9_].*$} $name {} prefix
    set group "tree $cell $prefix"
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    set group "clock gate"
  } elseif {[regexp {dfrbp|dllrq} $cell]} {
    set group "flop"
  } elseif {[string match RM_* $cell]} {
    set group "SRAM"
  } elseif {[string match *IOPad* $cell]} {
    set group "pad"
  } else {
    set group "other"
  }
  dict incr counts $group
  if {![dict exists $totals $group]} { dict set totals $group 0.0 }
  dict set totals $group [expr {[dict get $totals $group] + $power}]
}
foreach group [lsort [dict keys $totals]] {
  puts [format "group  %-36s %6d %9.3f mW" $group [dict get $counts $group] [expr {1e3 * [dict get $totals $group]}]]
}
