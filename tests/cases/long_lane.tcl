# ==============================================================================
# long_lane.tcl -- layout copy with one transmit lane wire lengthened
# ==============================================================================

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set register [$block findInst {u_core.u_line_a.u_tx_port.tx_data\[1\]$_DFF_PN0_}]
set pad_pin  [[$block findInst u_pad_txa_data1] findITerm c2p]
set lane_net [$pad_pin getNet]
if {$register eq "NULL" || $lane_net eq "NULL"} {
  puts "FAIL: long lane: no launch register or lane net for txa data1"
  exit 1
}

# Line A's lane 1 takes a detour through a buffer 1,200 um east of its
# launch register, out and back, so its wire to the pad grows by 2,400 um.
# The register stays in place, because moving it would stretch the clock
# leaf that it shares with the other lanes. The copy is read with placement
# parasitics, since the routed wires and the extracted SPEF no longer fit it.
lassign [$register getLocation] x y
set detour_x [expr {$x + 1200 * $dbu}]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] long_lane_buffer]
$buffer setLocation $detour_x $y
$buffer setPlacementStatus PLACED

# The flow keeps the lane nets dont_touch, which the copy must lift.
$lane_net setDoNotTouch 0
set detour_net [odb::dbNet_create $block long_lane_detour]
$pad_pin disconnect
[$buffer findITerm A] connect $lane_net
[$buffer findITerm X] connect $detour_net
$pad_pin connect $detour_net
puts "long lane: txa data1 through long_lane_buffer at ($detour_x, $y), register at ($x, $y)"

file mkdir [file dirname $::env(LONG_LANE_ODB)]
write_db $::env(LONG_LANE_ODB)
