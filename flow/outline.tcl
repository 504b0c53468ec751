# ==============================================================================
# outline.tcl -- frozen die and core outline, and its utilization
# ==============================================================================

set utilization 0.52
set aspect      0.92
set edge_band   340

# Aspect is core height over width. The width holds both echo SRAM pairs side
# by side with their halos, and line A and line B each take one half.
# The edge band is the seal ring and bond pads (140 um), the I/O cells
# (180 um) and the core ring (20 um).

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area
# Each flop counts at its scan twin's area, because scan replacement follows.
# ABC's buffers are left out: the floorplan removes them all, and placement
# buffers the nets anew. A tie cell counts once for each of its loads, since
# the floorplan gives every load its own.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} { continue }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} { continue }
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set area [expr {$area * max([llength [[$iterm getNet] getITerms]] - 1, 1)}]
      }
    }
  }
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    set area [expr {[$twin getWidth] * [$twin getHeight] / ($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core and die
# The outline is frozen from one netlist, so that a change that moves
# synthesis by a few hundred cells cannot move the die, and a later netlist's
# starting utilization is reported and judged by check-floorplan against the
# 52%. The RTL freeze (169bd26, r07) gave a core of 1,906.56 x 1,753.92 um and
# a die of 2,587 x 2,435 um. The echo canceller's delay correction and the
# updates out of lock added about 17,000 cells, which put that core at 56.5%,
# so the outline was derived again from the netlist of the mended RTL: a core
# of 1,987.20 x 1,829.52 um at 52% and a die of 2,668 x 2,510 um. The
# echo replica's re-phase added 878 flops and its datapath, which put that
# core at 58.2%, so the outline was derived again from the netlist of
# 3730224: a core of 2,104.32 x 1,935.36 um at 52% and a die of 2,785 x
# 2,616 um. The derivation from the netlist is kept beside it for the record.
set site_width  0.48
set row_height  3.78
set sram_width  [[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth]
set row_width   [expr {2 * $sram_width / $dbu + 4 * 40}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set derived_width  [expr {max(sqrt($core_area / $aspect), $row_width)}]
set derived_width  [expr {ceil($derived_width / $site_width) * $site_width}]
set derived_height [expr {ceil($core_area / $derived_width / $row_height) * $row_height}]
set core_width  2104.32
set core_height 1935.36
set core_left   [expr {ceil($edge_band / $site_width) * $site_width}]
set core_bottom [expr {ceil($edge_band / $row_height) * $row_height}]
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {int(ceil($core_right + $edge_band))}]
set die_height  [expr {int(ceil($core_top + $edge_band))}]

set out [open $::env(OUTLINE_MK) w]
puts $out "# Written by flow/outline.tcl"
puts $out [format "# cells %.0f um2 (%d flops at scan area), macros %.0f um2, utilization %.4f" \
  $cell_area $flops $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $out [format "# the netlist alone would give a core of %.2f x %.2f um at %.2f" \
  $derived_width $derived_height $utilization]
puts $out "export DIE_AREA  = 0 0 $die_width $die_height"
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]
close $out

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %d x %d um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
