# ==============================================================================
# route_check.tcl -- stop on signal nets left without wires
# ==============================================================================

# A net that joins two or more pins and has no wire after detailed routing is
# an open, which only LVS and the parasitics would show later.
proc require_wires {stage} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    foreach name [lrange $open 0 19] {
      utl::warn FLW 992 "$stage: net $name has no wires"
    }
    utl::error FLW 993 "$stage: [llength $open] nets without wires after detailed routing"
  }
  utl::info FLW 994 "$stage: every signal net is routed"
}
