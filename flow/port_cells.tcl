# ==============================================================================
# port_cells.tcl -- transmit and VCXO launch cells beside their pads
# ==============================================================================

# ORFS sources this file inside a procedure, so the procedures below share
# the core box and units through the global namespace.
set block    [ord::get_db_block]
set ::dbu    [expr {double([$block getDbUnitsPerMicron])}]
set ::core   [$block getCoreArea]

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 985 "pad $pad is not in the netlist"
  }
  return [[$inst findITerm $pin] getNet]
}

# The cell that drives a pad's core-side pin
proc pad_driver {pad} {
  set driver [[pad_net $pad c2p] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 986 "nothing drives $pad"
  }
  return [$driver getInst]
}

# The register that drives a pad. Timing-driven placement may have put
# buffers between them, which go, since the register moves to the pad.
proc pad_register {pad} {
  set buffers {}
  set inst [pad_driver $pad]
  while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    utl::error FLW 988 "$pad is driven by [$inst getName], not a register"
  }
  # remove_buffers with no name strips every buffer.
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
    utl::info FLW 995 "$pad: [llength $buffers] buffers removed before its register"
  }
  return $inst
}

# A cell goes just inside the core edge that faces its pad, level with the
# pad's core-side pin, and depth cells further in. Detailed placement then
# legalizes it with the others.
proc place_beside {inst pad depth} {
  set core $::core
  set dbu  $::dbu
  set pad_inst [[ord::get_db_block] findInst $pad]
  lassign [[$pad_inst findITerm c2p] getAvgXY] found pin_x pin_y
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set inset  [expr {int(2.0 * $dbu) + $depth * int(8.0 * $dbu)}]
  if {$pin_x < [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
    set y [expr {$pin_y - $height / 2}]
  } elseif {$pin_x > [$core xMax]} {
    set x [expr {[$core xMax] - $inset - $width}]
    set y [expr {$pin_y - $height / 2}]
  } elseif {$pin_y < [$core yMin]} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$core yMin] + $inset}]
  } else {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$core yMax] - $inset - $height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 987 [format "%s beside %s at (%.1f, %.1f)" \
    [$inst getName] $pad [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# The scan chain was stitched before the move, so a launch register's Q can
# also drive a chain input hundreds of um away (r10 trial: txa_frame's Q ran
# 600 um to the next flop's SCD, and its lane was 0.8 ns later than the
# others at slow). A buffer beside the register takes every load but the pad.
proc split_pad_load {register pad} {
  set pins {}
  foreach iterm [[[$register findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq $pad} { continue }
    lappend pins [get_pins [odb::dbITerm_getName $iterm]]
  }
  if {![llength $pins]} { return }
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins \
    -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
    -buffer_name pad_load_split -net_name pad_load_split_net
}

# ------------------------------------------------------------------------------
# Transmit lanes and forwarded clocks
# ------------------------------------------------------------------------------

# Each lane's launch register and each forwarded clock's inverter and delay
# cell sit at their own pads, so that lane and clock leave the core on wires
# of the same short length, and the port branch that the tree step gives
# them lands among them.
foreach line {txa txb} {
  foreach lane {data0 data1 frame} {
    set register [pad_register u_pad_${line}_$lane]
    place_beside $register u_pad_${line}_$lane 0
    split_pad_load $register u_pad_${line}_$lane
  }
  set delay [pad_driver u_pad_${line}_clk]
  if {![string match *u_fwd_clk.u_delay [$delay getName]]} {
    utl::error FLW 989 "u_pad_${line}_clk is driven by [$delay getName], not its delay cell"
  }
  set inverter [[[$delay findITerm A] getNet] getFirstOutput]
  place_beside $delay u_pad_${line}_clk 0
  place_beside [$inverter getInst] u_pad_${line}_clk 1
}

# ------------------------------------------------------------------------------
# VCXO control
# ------------------------------------------------------------------------------

# The pad takes 4.5 ns of the 7.5 ns period at slow, so the launch register
# sits at the pad rather than among the controller's cells.
set register [pad_register u_pad_vcxo_ctrl]
place_beside $register u_pad_vcxo_ctrl 0
split_pad_load $register u_pad_vcxo_ctrl
