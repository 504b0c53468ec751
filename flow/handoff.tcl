# ==============================================================================
# handoff.tcl -- hand-off views of the final database
# ==============================================================================

set out    $::env(HANDOFF_DIR)
set design arneb_sru
set step   $::env(HANDOFF_STEP)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail_step {message} {
  puts "FAIL: handoff: $message"
  exit 1
}

if {![file exists $::env(HANDOFF_ODB)]} {
  fail_step "no final database $::env(HANDOFF_ODB)"
}

# Liberty of the cells, pads and SRAMs at each corner
set views {
  slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
  typ  {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}

# ------------------------------------------------------------------------------
# Netlists, abstract and parasitics
# ------------------------------------------------------------------------------

if {$step eq "layout"} {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Cells without a signal pin (fillers, decaps, taps, I/O fillers and
  # corners) stay out of both netlists, as in the flow's 6_final.v.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set physical {}
  dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # What the read-back compares each view with
  set manifest [open $out/manifest.txt w]
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
      incr cells
    }
  }
  puts $manifest "cells $cells"
  set die [$block getDieArea]
  puts $manifest [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    puts $manifest "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [llength $boxes]"
    foreach box $boxes {
      puts $manifest "pin [$bterm getName] $box"
    }
  }
  close $manifest

  # Extraction rewrites the wires it reads, so it comes after every view
  # taken from the wires. The rules are nominal, and the corners scale the
  # capacitance through the SPEF's unit as the ECO stage and sign-off do.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$design.spef

  source [file join [file dirname [info script]] spef_corners.tcl]
  write_corner_spefs $out/$design.spef
  file rename -force $out/$design.spef $out/${design}_typ.spef
  dict for {corner names} $views {
    file rename -force $out/${design}_$corner.spef $out/${design}_[lindex $names 0].spef
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# Each corner is loaded alone: with two corners in one session, the fast
# view takes the slow corner's clock-to-output.
if {$step ne "timing" || ![dict exists $views $::env(HANDOFF_CORNER)]} {
  fail_step "no step '$step' for corner '$::env(HANDOFF_CORNER)'"
}
set corner $::env(HANDOFF_CORNER)
lassign [dict get $views $corner] cells pads srams

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
}
read_db $::env(HANDOFF_ODB)

read_spef $out/${design}_$cells.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The functional SDC has no set_driving_cell, so no driver is folded into
# the arcs.
write_timing_model -library_name ${design}_$cells -cell_name $design \
  $out/${design}_$cells.lib
