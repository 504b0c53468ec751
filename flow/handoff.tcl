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

# ------------------------------------------------------------------------------
# Forwarded clocks
# ------------------------------------------------------------------------------

# write_timing_model relates txa_clk and txb_clk to themselves, since each is
# a generated clock on its own output port, and OpenSTA drops such arcs when
# it reads the model. Each pin gets an inverting arc from tx_clk instead,
# timed with the generated clocks removed at the model's own load points.
set model $out/${design}_$cells.lib
set text  [read [set channel [open $model]]]
close $channel

set tx_clk    [get_clocks tx_clk]
set fall_edge [expr {[get_property $tx_clk period] * [lindex [$tx_clk waveform] 1] / [$tx_clk period]}]
foreach port {txa_clk txb_clk} {
  delete_generated_clock [get_clocks $port]
}

proc late_arrival {port edge} {
  sta::redirect_string_begin
  report_arrival -digits 5 [get_ports $port]
  set report [sta::redirect_string_end]
  set source [expr {$edge eq "fall" ? "\\^" : "v"}]
  set field  [expr {$edge eq "fall" ? "f" : "r"}]
  if {![regexp "\\(tx_clk $source\\)\[^\n\]* $field \[-0-9.\]+:(\[-0-9.\]+)" $report -> arrival]} {
    fail_step "no $edge arrival of tx_clk at $port:\n$report"
  }
  return $arrival
}

proc pin_group {text port} {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    fail_step "no pin $port in the model"
  }
  set depth 0
  for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [list $start $i] } }
    }
  }
  fail_step "pin $port has no end in the model"
}

foreach port {txa_clk txb_clk} {
  lassign [pin_group $text $port] start end
  set group [string range $text $start $end]
  if {![regexp {index_1\(("[^"]*")\)} $group -> index]
      || ![regexp {rise_transition\(template_1\) \{\s*index_1\([^)]*\);\s*values\(("[^"]*")\);} $group -> rise_slew]
      || ![regexp {fall_transition\(template_1\) \{\s*index_1\([^)]*\);\s*values\(("[^"]*")\);} $group -> fall_slew]} {
    fail_step "pin $port: no load index or transitions in the model"
  }

  set rise_delays {}
  set fall_delays {}
  foreach load [split [string trim $index \"] ,] {
    set_load -pin_load [string trim $load] [get_ports $port]
    lappend rise_delays [format %.5f [expr {[late_arrival $port rise] - $fall_edge}]]
    lappend fall_delays [format %.5f [late_arrival $port fall]]
  }

  set arc "pin(\"$port\") \{
      direction : output;
      capacitance : 0.0000;
      timing() \{
        related_pin : \"tx_clk\";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise(template_1) \{
          index_1($index);
          values(\"[join $rise_delays ,]\");
        \}
        rise_transition(template_1) \{
          index_1($index);
          values($rise_slew);
        \}
        cell_fall(template_1) \{
          index_1($index);
          values(\"[join $fall_delays ,]\");
        \}
        fall_transition(template_1) \{
          index_1($index);
          values($fall_slew);
        \}
      \}
    \}"
  set text [string replace $text $start $end $arc]
  puts "forwarded clock $port: tx_clk to $port, rise [lindex $rise_delays 0] to [lindex $rise_delays end] ns, fall [lindex $fall_delays 0] to [lindex $fall_delays end] ns"
}

set channel [open $model w]
puts -nonewline $channel $text
close $channel
