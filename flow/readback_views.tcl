# ==============================================================================
# readback_views.tcl -- abstract and netlists read back by OpenROAD
# ==============================================================================

set out    $::env(HANDOFF_DIR)
set view   $::env(READBACK_VIEW)
set design arneb_sru

proc fail_readback {message} {
  puts "FAIL: readback $::view: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Final database's outline and ports
# ------------------------------------------------------------------------------

if {![file exists $out/manifest.txt]} {
  fail_readback "no manifest $out/manifest.txt"
}
set ports {}
set pins  {}
set manifest [open $out/manifest.txt]
while {[gets $manifest line] >= 0} {
  switch -- [lindex $line 0] {
    cells { set cells [lindex $line 1] }
    die   { set die [lrange $line 1 end] }
    port  { dict set ports [lindex $line 1] [lrange $line 2 end] }
    pin   { dict lappend pins [lindex $line 1] [lrange $line 2 end] }
  }
}
close $manifest
if {![info exists cells] || ![info exists die] || ![dict size $ports]} {
  fail_readback "manifest without cells, outline or ports"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
  read_lef $out/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail_readback "no MACRO $design in $out/$design.lef"
  }
  set dbu [[ord::get_db] getDbuPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign $die die_left die_bottom die_right die_top
  if {abs($width - ($die_right - $die_left)) > 0.001 || abs($height - ($die_top - $die_bottom)) > 0.001} {
    fail_readback "SIZE $width x $height um, die [expr {$die_right - $die_left}] x [expr {$die_top - $die_bottom}] um"
  }

  # Each port's direction and signal pins as in the database. The supply
  # pins are the grid's stripes, of which only direction and use are compared.
  set checked 0
  dict for {name figures} $ports {
    lassign $figures direction use
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail_readback "no PIN $name"
    }
    if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
      fail_readback "PIN $name is [$mterm getIoType] [$mterm getSigType], database $direction $use"
    }
    if {$use ne "SIGNAL"} {
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu) + $die_left}] [expr {[$box yMin] / double($dbu) + $die_bottom}] \
          [expr {[$box xMax] / double($dbu) + $die_left}] [expr {[$box yMax] / double($dbu) + $die_bottom}]]
      }
    }
    foreach box [dict get $pins $name] {
      if {[format "%s %.3f %.3f %.3f %.3f" {*}$box] ni $shapes} {
        fail_readback "PIN $name has no shape $box (has $shapes)"
      }
    }
    incr checked
  }
  if {[llength [$master getMTerms]] != [dict size $ports]} {
    fail_readback "[llength [$master getMTerms]] pins, database [dict size $ports] ports"
  }
  puts [format "readback lef: MACRO %s %.3f x %.3f um, %d pins, %d signal pins at the database's shapes" \
    $design $width $height [dict size $ports] $checked]
  exit 0
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

if {$view ni {verilog pg_verilog}} {
  fail_readback "no view '$view'"
}
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
read_lef $platform/bondpad_70x70.lef
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_lef/$sram.lef
}

set netlist [dict get {verilog arneb_sru.v pg_verilog arneb_sru.pg.v} $view]
read_verilog $out/$netlist
link_design $design
set block [ord::get_db_block]

dict for {name figures} $ports {
  lassign $figures direction use
  if {$view eq "verilog" && $use ne "SIGNAL"} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_readback "no port $name in $netlist"
  }
  if {$use eq "SIGNAL" && [$bterm getIoType] ne $direction} {
    fail_readback "port $name is [$bterm getIoType], database $direction"
  }
}

if {[llength [$block getInsts]] != $cells} {
  fail_readback "[llength [$block getInsts]] instances, database $cells cells with signal pins"
}

if {$view eq "verilog"} {
  puts [format "readback verilog: %s linked, %d instances as in the database, %d nets, %d ports" \
    $netlist $cells [llength [$block getNets]] [llength [$block getBTerms]]]
  exit 0
}

# Every cell's supply pin must reach a net.
set open_supply 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }
}
if {$supply_pins == 0 || $open_supply} {
  fail_readback "$open_supply of $supply_pins supply pins unconnected"
}
puts [format "readback pg_verilog: %s linked, %d instances as in the database, %d ports, %d of %d supply pins connected" \
  $netlist $cells [llength [$block getBTerms]] [expr {$supply_pins - $open_supply}] $supply_pins]
