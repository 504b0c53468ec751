# ==============================================================================
# rebuffer_chains.tcl -- rebuffer cells strung one behind another
# ==============================================================================

# repair_timing strings rebuffer cells one behind another on paths that it
# then cannot mend (r11 after the tree: 40 buf_1 cells, 5 ns, on line B's
# echo engine). Each such cell that drives or is driven by another one is
# returned, so that the caller can remove them and repair the plain net.
# With a slack given, only cells on paths below it are returned.
proc chained_rebuffers {{slack_below ""}} {
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [$inst isDoNotTouch]} { continue }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set driver_name [[$driver getInst] getName]
    if {[string match rebuffer* $driver_name]} {
      dict set chained $name 1
      dict set chained $driver_name 1
    }
  }
  if {$slack_below eq ""} {
    return [dict keys $chained]
  }
  set critical {}
  foreach name [dict keys $chained] {
    set slack [get_property [get_pins $name/X] slack_max]
    if {$slack < $slack_below} {
      lappend critical $name
    }
  }
  return $critical
}
