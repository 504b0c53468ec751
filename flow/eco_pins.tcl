# ==============================================================================
# eco_pins.tcl -- pins named in the timer's reports
# ==============================================================================

# Instance names hold brackets, which the reports print bare.
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  set slash [string last / $name]
  set inst  [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  return [get_pins -quiet $inst[string range $name $slash end]]
}
