# ==============================================================================
# readback_timing.tcl -- Liberty, SPEF and SDC read back by OpenSTA
# ==============================================================================

set out    $::env(HANDOFF_DIR)
set view   $::env(READBACK_VIEW)
set design arneb_sru
set corners {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
set conditions {slow_1p08V_125C {1.08 125} typ_1p20V_25C {1.2 25} fast_1p32V_m40C {1.32 -40}}

proc fail_readback {message} {
  puts "FAIL: readback $::view: $message"
  exit 1
}

# Final database's ports
if {![file exists $out/manifest.txt]} {
  fail_readback "no manifest $out/manifest.txt"
}
set ports {}
set manifest [open $out/manifest.txt]
while {[gets $manifest line] >= 0} {
  if {[lindex $line 0] eq "port" && [lindex $line 3] eq "SIGNAL"} {
    dict set ports [lindex $line 1] [string tolower [lindex $line 2]]
  }
}
close $manifest
if {![dict size $ports]} {
  fail_readback "manifest without signal ports"
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# Every corner is read, and warnings fail the read-back at the end.
if {$view eq "liberty"} {
  set warned 0
  foreach {corner unit} $corners {
    set file $out/${design}_$corner.lib
    if {![file exists $file]} {
      fail_readback "no timing model $file"
    }
    # A reader warning means a group that the reader left out.
    sta::redirect_string_begin
    set status [catch {read_liberty $file} error]
    set messages [sta::redirect_string_end]
    if {$status} {
      fail_readback "$file: $error"
    }
    set warnings [regexp -all -line {^(\[WARNING|Warning)} $messages]
    if {$warnings} {
      puts -nonewline $messages
      puts "FAIL: readback liberty: $file gives $warnings warnings"
      incr warned
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
      fail_readback "no cell $design in library ${design}_$corner"
    }
    set found 0
    dict for {name direction} $ports {
      set pin [get_lib_pins -quiet ${design}_$corner/$design/$name]
      if {![llength $pin]} {
        fail_readback "$corner model has no pin $name"
      }
      if {[get_property $pin direction] ne $direction} {
        fail_readback "$corner pin $name is [get_property $pin direction], database $direction"
      }
      incr found
    }

    # The model's nominal conditions must be its corner's.
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {nom_temperature\s*:\s*(\S+);} $text -> temperature]
        || ![regexp {nom_voltage\s*:\s*(\S+);} $text -> voltage]} {
      fail_readback "$file has no nominal conditions"
    }
    lassign [dict get $conditions $corner] want_voltage want_temperature
    if {$voltage != $want_voltage || $temperature != $want_temperature} {
      fail_readback "$file is at $voltage V and $temperature C, corner $corner"
    }

    # Forwarded clocks carry tx_clk through an inverting arc.
    foreach port {txa_clk txb_clk} {
      set start [string first "pin(\"$port\")" $text]
      set head  [string range $text $start [expr {$start + 200}]]
      if {$start < 0 || ![regexp {related_pin : "tx_clk";\s*timing_sense : negative_unate;} $head]} {
        puts "FAIL: readback liberty: $corner pin $port has no inverting arc from tx_clk"
        incr warned
      }
    }
    if {!$warnings} {
      puts "readback liberty: ${design}_$corner cell $design, $found signal pins, $voltage V, $temperature C"
    } else {
      puts "liberty $corner: cell $design, $found signal pins, $voltage V, $temperature C, with the warnings above"
    }
  }
  exit [expr {$warned > 0}]
}

# ------------------------------------------------------------------------------
# Netlist for the parasitics and constraints
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_verilog $out/$design.v
link_design $design

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$view eq "spef"} {
  foreach {corner unit} $corners {
    set file $out/${design}_$corner.spef
    if {![file exists $file]} {
      fail_readback "no parasitics $file"
    }
    set header [exec head -n 20 $file]
    if {![regexp -line {^\*C_UNIT (\S+) PF} $header -> found_unit] || $found_unit != $unit} {
      fail_readback "$corner SPEF capacitance unit is not $unit PF"
    }
    if {[catch {read_spef $file} error]} {
      fail_readback "$file: $error"
    }
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation \
        -> unannotated partial]} {
      fail_readback "unreadable parasitic annotation report"
    }
    if {$partial} {
      fail_readback "$corner SPEF leaves pins of $partial nets without parasitics"
    }
    puts "readback spef: $corner, C_UNIT $unit PF, $partial partially annotated nets, $unannotated drivers without parasitics"
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning of the reader counts, such as a query that matches nothing,
# and every clock that the file creates must exist once it is read.
if {$view ni {func shift}} {
  fail_readback "no view '$view'"
}
set file $out/$view.sdc
if {![file exists $file]} {
  fail_readback "no constraints $file"
}
sta::redirect_string_begin
set status [catch {read_sdc $file} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail_readback "$file: $error"
}
set warnings [regexp -all -line {^(\[WARNING|Warning)} $messages]
if {$warnings} {
  puts $messages
  fail_readback "$file gives $warnings warnings"
}

set text [read [set channel [open $file]]]
close $channel
set created [regexp -all -inline {create_(?:generated_)?clock -name (\S+)} $text]
set clocks [lmap {match name} $created { set name }]
if {![llength $clocks]} {
  fail_readback "$file creates no clock"
}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    fail_readback "clock $clock of $file is missing once read"
  }
}
puts "readback $view: $view.sdc read without warnings, [llength [all_clocks]] clocks ([join [lsort $clocks]])"
