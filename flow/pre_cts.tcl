# ==============================================================================
# pre_cts.tcl -- clock gates split into local copies
# ==============================================================================

# A gate that synthesis inferred can clock hundreds of registers over a whole
# unit (a trellis decoder's 495), and the tree builder then hangs a tree of
# several levels behind it, whose registers arrive up to 0.5 ns after the
# median of core_clk at slow. Each gate is therefore copied until every copy
# clocks at most gate_sinks registers within gate_span of each other, and
# each gate and copy is placed at the centre of its registers. A group over
# gate_span is cut at the widest gap across its longer side, so that the
# registers of two separate clusters get a gate each; a group that is only
# too large is halved there.

set gate_sinks 16
set gate_span  100
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc halve {sinks limit span} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
  if {[llength $sinks] <= $limit && $width <= $span} {
    return [list $sinks]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend keyed [list $sink $x $y]
  }
  set keyed [lsort -integer -index $axis $keyed]
  set cut [expr {[llength $keyed] / 2}]
  if {$width > $span} {
    set gap 0
    for {set index 1} {$index < [llength $keyed]} {incr index} {
      set step [expr {[lindex $keyed $index $axis] - [lindex $keyed [expr {$index - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $index
      }
    }
  }
  set low  {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$cut - 1}]] { lappend low [lindex $item 0] }
  foreach item [lrange $keyed $cut end] { lappend high [lindex $item 0] }
  return [concat [halve $low $limit $span] [halve $high $limit $span]]
}

set gates  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

set copies 0
set split  0
foreach gate $gates {
  set out   [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [halve $sinks $gate_sinks $gate_span]
  if {[llength $groups] > 1} { incr split }

  set index  0
  foreach group $groups {
    lassign [sink_box $group] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$index == 0} {
      # The gate itself keeps the first group.
      $gate setLocation $x $y
      incr index
      continue
    }
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
utl::info FLW 967 "clock gates: $split of [llength $gates] split into $copies more copies of at most $gate_sinks sinks within $gate_span um"

# The copies overlap their neighbours until legalized.
global_connect
detailed_placement
