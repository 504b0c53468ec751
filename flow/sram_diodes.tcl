# ==============================================================================
# sram_diodes.tcl -- antenna diodes in front of SRAM inputs on long nets
# ==============================================================================

# The SRAM abstracts give their input pins no gate area, so the router's
# antenna check and repair never see the charge that a long route puts on an
# SRAM input. The kit's antenna deck, run without credit for a diode that
# only a higher metal joins, marked line B's echo SRAMs at B_ADDR[4] on r16
# (one net, routed 374 um on Metal4 between the two macros: Metal4 ratio
# 183.1, Metal2 76.8, sum 261.5 against 200; runs/r17_trials.rst).
#
# Each SRAM input whose net spans more than min_span um (half-perimeter of
# its pins) gets one sg13g2_antennanp in front of the pin, just outside the
# macro's 40 um placement blockage (flow/macros.tcl), where the net's last
# branch to the pin starts. Detailed placement then legalises it, and the
# router joins it as one more sink of the net. Clock pins are left out:
# their nets are short leaf nets of the tree.

proc place_sram_diodes {min_span {halo 40.0}} {
  set block  [ord::get_db_block]
  set dbu    [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 946 "sram_diodes: no sg13g2_antennanp in the libraries"
  }
  set core   [$block getCoreArea]
  set count  0
  set pins   0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
      incr pins
      set span [$net getTermBBox]
      set hpwl [expr {([$span xMax] - [$span xMin] + [$span yMax] - [$span yMin]) / $dbu}]
      if {$hpwl <= $min_span} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 947 "sram_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      # The macro edge nearest the pin, and a point halo + 2 um out from it
      set gap [expr {round(($halo + 2.0) * $dbu)}]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] unused px py
      set px [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set py [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set diode [odb::dbInst_create $block $master "sram_diode_$count"]
      $diode setLocation $px $py
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
  utl::info FLW 948 "sram_diodes: $count antenna diodes on the $pins SRAM data, address and control inputs, at nets spanning more than $min_span um"
  return $count
}
