# ==============================================================================
# macros.tcl -- SRAM placement, halos and gap blockages
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set halo        40.0
set channel     370.0
set site_width  0.48
set row_height  3.78

# The echo channel holds both phase engines: 290 um stay open between the
# halos. The ring sits halo to halo under phase 1, with its pins down, so no
# logic lands between them. In r10 a 160 um gap there held interpolator and
# echo cells whose nets then ran around the SRAMs (a 238 um net routed at
# 112 fF, 1.38 ns on line A's worst path).
# place_macro moves a macro up to a track pitch to the right to put its pins
# on tracks, so macros on the east edge stand back by the track shift.
set track_shift 1.0

# Find by query
# Each SRAM is the block instance whose name holds its line and its role.
proc find_macro {line role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]
        && [string match "*$line*" $name] && [string match "*$role*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "expected one SRAM for $line $role, found [llength $found]"
  }
  return [lindex $found 0]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Placement by line
# Line A takes the west half and line B the east half. Phase 0 stands on the
# core's top edge with its pins down, phase 1 below the channel with its pins
# up, and the ring below phase 1 at the outer edge with its pins down.
foreach line {u_line_a u_line_b} {
  set ph0  [find_macro $line u_echo_ph0]
  set ph1  [find_macro $line u_echo_ph1]
  set ring [find_macro $line u_ring]

  set echo_width  [expr {[[$ph0 getMaster] getWidth] / double($dbu)}]
  set echo_height [expr {[[$ph0 getMaster] getHeight] / double($dbu)}]
  set ring_width  [expr {[[$ring getMaster] getWidth] / double($dbu)}]
  set ring_height [expr {[[$ring getMaster] getHeight] / double($dbu)}]

  if {$line eq "u_line_a"} {
    set echo_x $core_left
    set ring_x $core_left
  } else {
    set echo_x [snap [expr {$core_right - $echo_width - $track_shift}] $site_width $core_left]
    set ring_x [snap [expr {$core_right - $ring_width - $track_shift}] $site_width $core_left]
  }

  set ph0_y  [snap [expr {$core_top - $echo_height}] $row_height $core_bottom]
  set ph1_y  [snap [expr {$ph0_y - $channel - $echo_height}] $row_height $core_bottom]
  set ring_y [snap [expr {$ph1_y - 2 * $halo - $ring_height}] $row_height $core_bottom]

  place_macro -macro_name [$ph0 getName]  -location [list $echo_x $ph0_y]  -orientation R0
  place_macro -macro_name [$ph1 getName]  -location [list $echo_x $ph1_y]  -orientation MX
  place_macro -macro_name [$ring getName] -location [list $ring_x $ring_y] -orientation R0
}

# Halos
# A hard blockage 40 um around every SRAM, clipped to the core.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0  [expr {max([$box xMin] - [to_dbu $halo], [$core xMin])}]
  set y0  [expr {max([$box yMin] - [to_dbu $halo], [$core yMin])}]
  set x1  [expr {min([$box xMax] + [to_dbu $halo], [$core xMax])}]
  set y1  [expr {min([$box yMax] + [to_dbu $halo], [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Gap between the phase-0 SRAMs
# Where the gap between their halos is narrow (up to 200 um), a soft blockage
# keeps the global placer from packing logic into it, where the channel
# mouths would then congest; repair may still place buffers there. A wider
# gap stays open for placement.
set narrow_gap 200.0
set west_ph0 [[find_macro u_line_a u_echo_ph0] getBBox]
set east_ph0 [[find_macro u_line_b u_echo_ph0] getBBox]
set gap_left  [expr {[$west_ph0 xMax] + [to_dbu $halo]}]
set gap_right [expr {[$east_ph0 xMin] - [to_dbu $halo]}]
if {$gap_right > $gap_left && $gap_right - $gap_left <= [to_dbu $narrow_gap]} {
  set gap [odb::dbBlockage_create $block $gap_left \
    [expr {[$west_ph0 yMin] - [to_dbu $halo]}] $gap_right [$core yMax]]
  $gap setSoft
}
