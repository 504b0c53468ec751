# ==============================================================================
# post_cts.tcl -- port branches, core_clk balance, repair against the tree
# ==============================================================================

set block [ord::get_db_block]

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "pad $pad is not in the netlist"
  }
  return [[$inst findITerm $pin] getNet]
}

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The tree builder can leave a root driving 16 branches (the equalizer's
# delay-line gates do), over the fanout limit of 8. Such a buffer gets a
# copy, and each drives the half of the loads on its side, from the
# centre of that half.
proc clock_loads {inst} {
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} { return {} }
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

proc split_clock_buffer {inst loads} {
  set block [ord::get_db_block]
  set loads [lsort -integer -index 0 $loads]
  set half  [expr {[llength $loads] / 2}]
  set near  [lrange $loads 0 [expr {$half - 1}]]
  set far   [lrange $loads $half end]

  set name  [$inst getName]_split[incr ::clock_splits]
  set net   [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set copy  [odb::dbInst_create $block [$inst getMaster] $name]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $net
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }

  foreach {cell group} [list $inst $near $copy $far] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 960 "[$inst getName]: [llength $loads] loads shared with $name"
}

set clock_splits 0

proc split_clock_fanout {limit} {
  set total 0
  while {1} {
    set over {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
      set loads [clock_loads $inst]
      if {[llength $loads] > $limit} {
        lappend over $inst $loads
      }
    }
    if {![llength $over]} { break }
    foreach {inst loads} $over {
      split_clock_buffer $inst $loads
      incr total
    }
  }
  utl::info FLW 961 "$total clock buffers over a fanout of $limit split"
}

# ------------------------------------------------------------------------------
# Port sinks by query
# ------------------------------------------------------------------------------

# The register that drives an output pad, through any buffers
proc launch_register {pad} {
  set net [pad_net $pad c2p]
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[is_register $inst]} { return $inst }
    if {![is_buffer $inst]} { break }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 952 "no register drives $pad"
}

# The input of the inverter that makes a forwarded clock, behind its delay cell
proc forwarded_clock_input {pad} {
  set net [pad_net $pad c2p]
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
    if {![is_buffer $inst]} { break }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 953 "no inverter drives $pad"
}

# The registers whose D an input pad reaches, through any buffers
proc capture_registers {pad} {
  set found {}
  set nets [list [pad_net $pad p2c]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {![llength $found]} {
    utl::error FLW 954 "no register captures $pad"
  }
  return $found
}

# ------------------------------------------------------------------------------
# Port branches
# ------------------------------------------------------------------------------

# A port's sinks move to one new leaf, a copy of the leaf buffer that clocks
# the first of them, fed from the same net and placed among them. They then
# share one clock arrival.
proc share_branch {name pins} {
  set block [ord::get_db_block]
  set leaf  [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  set feed  [[$leaf findITerm A] getNet]
  set net   [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set branch [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
  [$branch findITerm A] connect $feed
  [$branch findITerm X] connect $net

  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    # A leaf left with no load goes.
    if {[llength [$old getITerms]] == 1} {
      set driver [[$old getFirstOutput] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  $branch setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $branch setPlacementStatus PLACED

  set fanout [expr {[llength [$feed getITerms]] - 1}]
  if {$fanout > 8} {
    utl::warn FLW 955 "$name: [$feed getName] now drives $fanout pins"
  }
  utl::info FLW 956 "$name: [llength $pins] sinks on clkbuf_$name, fed from [$feed getName]"
}

# Transmit: the lane registers and the forwarded clock of each port
foreach {name line} {tx_lanes_a txa tx_lanes_b txb} {
  set pins {}
  foreach lane {data0 data1 frame} {
    lappend pins [[launch_register u_pad_${line}_$lane] findITerm CLK]
  }
  lappend pins [forwarded_clock_input u_pad_${line}_clk]
  share_branch $name $pins
}

# Receive: the capture registers of each port
foreach {name line} {rx_capture_a rxa rx_capture_b rxb} {
  set pins {}
  foreach lane {data0 data1 frame} {
    foreach inst [capture_registers u_pad_${line}_$lane] {
      lappend pins [$inst findITerm CLK]
    }
  }
  share_branch $name $pins
}

# The port branches above can add a load to a feed net, so the limit is
# applied after them.
split_clock_fanout 8

# ------------------------------------------------------------------------------
# Registers on branch nets
# ------------------------------------------------------------------------------

# The tree builder can hang a register straight on a branch net among the
# leaf buffers, however far from its driver (r07: 234 um away, 226 ps of
# clock slew at typical), and a near one skips the leaf stage (r16, routed:
# line A's interp samp_valid 0.25 ns before the median). Such a register
# joins the nearest leaf buffer of the same tree that has room, if one lies
# within a cluster's diameter or within half the branch wire, and otherwise
# gets a leaf buffer of its own, so that it sees one leaf stage like the rest.
proc tree_name {inst} {
  if {[regexp {^clkbuf_(?:leaf_)?[0-9_]+(.+)$} [$inst getName] -> name]} {
    return $name
  }
  return ""
}

# The names of trees below inferred clock gates (_123447_) all read as "_",
# so a leaf must also share the net where tracing back through buffers ends.
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} { continue }
  set loads [clock_loads $inst]
  if {![llength $loads] || [llength $loads] >= 8} { continue }
  set leaf 1
  foreach load $loads {
    if {[is_buffer [[lindex $load 2] getInst]]} { set leaf 0 }
  }
  if {$leaf} {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y [llength $loads] [tree_root $inst]]
  }
}

set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set leaf_reach [expr {int(50 * $dbu)}]
set moved  0
set own    {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} { continue }
  set loads [clock_loads $inst]
  set has_buffer 0
  set registers {}
  foreach load $loads {
    set sink [[lindex $load 2] getInst]
    if {[is_buffer $sink]} {
      set has_buffer 1
    } elseif {[is_register $sink] && [[$sink getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend registers $load
    }
  }
  if {!$has_buffer} { continue }
  lassign [$inst getLocation] driver_x driver_y
  set root [tree_root $inst]
  foreach load $registers {
    lassign $load x y pin
    set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set best ""
    set best_distance 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] leaf leaf_x leaf_y count leaf_root
      if {$count >= 8 || [tree_name $leaf] ne [tree_name $inst] || $leaf_root ne $root} { continue }
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best eq "" || ($best_distance > $leaf_reach && $best_distance > $span / 2)} {
      lappend own [list [odb::dbITerm_getName $pin] $x $y]
      continue
    }
    lassign [lindex $leaves $best] leaf leaf_x leaf_y count
    $pin disconnect
    $pin connect [[$leaf findITerm X] getNet]
    lset leaves $best 3 [expr {$count + 1}]
    incr moved
    utl::info FLW 963 [format "[[$pin getInst] getName]: from [$inst getName] (%.0f um) to [$leaf getName] (%.0f um)" \
      [expr {$span / $dbu}] [expr {$best_distance / $dbu}]]
  }
}

# The buffers go in once the odb edits above are done, on fresh parasitics.
estimate_parasitics -placement
foreach register $own {
  lassign $register name x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name clkleaf -net_name clkleaf_net
}
utl::info FLW 964 "$moved registers moved from branch nets to leaves, [llength $own] given a leaf buffer of their own"

# ------------------------------------------------------------------------------
# Receive lane delay
# ------------------------------------------------------------------------------

# A lane reaches its capture register straight from the pad, while the capture
# clock also passes the test mux and the tree, about 1.3 ns more at slow. Data
# minus clock then sits near -1.4 ns at slow against the 1.5 ns window. One
# delay cell in front of each capture register (0.7 ns at slow, 0.3 ns at
# fast) centres the window at both corners. The port branches above were
# made in odb, so the parasitics are estimated again first.
estimate_parasitics -placement
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lane_delays {}
foreach line {rxa rxb} {
  foreach lane {data0 data1 frame} {
    foreach inst [capture_registers u_pad_${line}_$lane] {
      lassign [$inst getLocation] x y
      lappend lane_delays [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
        -load_pins [get_pins [odb::dbITerm_getName [$inst findITerm D]]] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name rx_lane_delay -net_name rx_lane_delay_net]
    }
  }
}

# A dont-touch cell's pins can no longer be connected, so the supplies are
# tied before the delay cells are fixed.
global_connect
foreach delay $lane_delays {
  set_dont_touch $delay
}

# ------------------------------------------------------------------------------
# core_clk balance
# ------------------------------------------------------------------------------

# The tree builder gives the SRAM clock pins and the clock gates a tree of
# their own, shallower than the tree of the plain registers, and each gate a
# tree of its registers. The plain tree is first brought to the median of
# the gated registers, where those are the most. The shallow tree then gets
# a chain in front of its root, up to its latest pin, and each pin a chain
# that brings the SRAM, or the registers behind the gate, to the median of
# all core_clk registers. The chains are made of the tree's own buffers, so
# that they scale like the tree between corners; a smaller cell was 0.4 ns
# late at fast once balanced at slow.

proc clock_arrival {iterm} {
  return [get_property [get_pins [odb::dbITerm_getName $iterm]] arrival_max_rise]
}

# Register and lockup latch clock pins behind a clock gate, through buffers
# and nested gates
proc gated_sinks {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    # Dummy loads of the tree builder drive nothing.
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {$cell eq "sg13g2_slgcp_1"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

estimate_parasitics -placement

# Median of the registers on the core_clk pad
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
  if {![string match */CLK [get_full_name $pin]]} { continue }
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
utl::info FLW 957 [format "core_clk: median register arrival %.3f ns over %d registers" \
  $target [llength $register_arrivals]]

# Early pins: SRAM clocks, and clock gates fed straight from the tree
set early {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend early $iterm [list $iterm]
      }
    }
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {[[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { continue }
    # A gate copy that clocks nothing else has no sink to balance.
    set sinks [gated_sinks $inst]
    if {![llength $sinks]} { continue }
    lappend early [$inst findITerm CLK] $sinks
  }
}

# Topmost buffer above a clock pin
proc root_buffer {iterm} {
  set root ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { break }
    set root [$driver getInst]
    set net  [[$root findITerm A] getNet]
  }
  return $root
}

# Register clock pins that a buffer reaches through buffers alone
proc plain_registers {inst} {
  set count 0
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$load getMaster] getName] ne "sg13g2_slgcp_1"} {
        incr count
      }
    }
  }
  return $count
}

proc latest_short {pins target} {
  set short ""
  foreach {iterm sinks} $pins {
    set lack [expr {$target - [mean_arrival $sinks]}]
    if {$short eq "" || $lack < $short} { set short $lack }
  }
  return $short
}

# Plain register tree
# With most registers behind gates, the gated ones set the median, and they
# arrive later than the registers on the plain tree, which skip the gate and
# its leaf stage (0.3 ns at slow). The plain tree then gets a chain in front
# of its root that brings its median to that of the gated registers.
proc median_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [clock_arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set gated {}
foreach {iterm sinks} $early {
  if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  foreach sink $sinks {
    dict set gated [odb::dbITerm_getName $sink] $sink
  }
}
set plain {}
set plain_roots {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $gated [odb::dbITerm_getName $iterm]]} { continue }
  lappend plain $iterm
  set root [root_buffer $iterm]
  if {$root ne ""} { dict incr plain_roots [$root getName] }
}

if {[dict size $gated] > [llength $plain] && [dict size $plain_roots]} {
  set root_name ""
  dict for {name count} $plain_roots {
    if {$root_name eq "" || $count > [dict get $plain_roots $root_name]} { set root_name $name }
  }
  set inst   [$block findInst $root_name]
  set cell   [[$inst getMaster] getName]
  set goal   [median_arrival [dict values $gated]]
  set before [median_arrival $plain]
  set start  $before
  lassign [$inst getLocation] x y
  set count  0
  set step   0.0
  while {$goal - $before > 0.5 * $step} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $root_name/A] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkplain -net_name clkplain_net]
    set root_name [get_full_name $buffer]
    set after [median_arrival $plain]
    set step  [expr {$after - $before}]
    set before $after
    incr count
    if {$step <= 0} { break }
  }
  utl::info FLW 968 [format "core_clk: %d stages in front of %s, median of its %d registers %.3f -> %.3f ns, gated median %.3f ns" \
    $count [$inst getName] [dict get $plain_roots [$inst getName]] $start $before $goal]

  set register_arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    if {![string match */CLK [get_full_name $pin]]} { continue }
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
  set register_arrivals [lsort -real $register_arrivals]
  set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
  utl::info FLW 957 [format "core_clk: median register arrival now %.3f ns" $target]
}

set roots {}
foreach {iterm sinks} $early {
  set root [root_buffer $iterm]
  if {$root eq ""} { continue }
  dict lappend roots [$root getName] $iterm $sinks
}

# Root chains, one stage at a time while the latest pin stays within half a stage
set root_step 0.0
dict for {root pins} $roots {
  set inst [$block findInst $root]
  set registers [plain_registers $inst]
  if {$registers} {
    utl::warn FLW 965 "core_clk: $root also clocks $registers registers, so it gets no chain"
    continue
  }
  set before [latest_short $pins $target]
  set cell   [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set count  0
  while {$before > 0} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $root/A] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkroot -net_name clkroot_net]
    incr count
    set after [latest_short $pins $target]
    set root_step [expr {$before - $after}]
    set root [get_full_name $buffer]
    if {$after < 0.5 * $root_step} { break }
    set before $after
  }
  utl::info FLW 966 [format "core_clk: %d stages in front of the tree root %s, latest of its %d pins now %+.3f ns" \
    $count [$inst getName] [expr {[llength $pins] / 2}] [expr {-[latest_short $pins $target]}]]
}

# Pin chains
# Each chain ends in one stage of the tree's own buffer at the pin. While the
# pin still lacks more than a delay cell's step, a delay cell joins the
# chain's input, and tree buffers finish it to within half a stage. A delay
# cell gives about as much delay as five tree buffers at a fifth of the power
# of one, and the first step taken (0.8 ns) stands until one is measured.
set delay_cell sg13g2_dlygate4sd3_1
set delay_step 0.8
set stages 0
set delays 0
foreach {iterm sinks} $early {
  set name  [odb::dbITerm_getName $iterm]
  set short [expr {$target - [mean_arrival $sinks]}]
  # The tree builder can bring the registers behind an inferred gate in after
  # the median already, and such a pin takes no stage, nor does one that
  # lacks less than half a trunk stage (0.125 ns at slow). A trial on r16's
  # placement gave a pin 0.003 ns early a stage that left it 0.126 ns late.
  # An SRAM clock pin that is early at all takes its stage: in r17 line B's
  # echo SRAM clocks sat at the median here (0.002 and 0.019 ns early) and
  # took none, and at global route they arrived 0.29 ns before it, the
  # earliest sinks of core_clk (skew 0.600 ns there, 0.580 ns routed), where
  # trial g2, which gave them one stage each, read 0.453 ns at global route.
  set macro_pin [[[[lindex $sinks 0] getInst] getMaster] isBlock]
  if {$macro_pin ? $short <= 0 : $short < 0.5 * max($root_step, 0.125)} {
    utl::info FLW 962 [format "core_clk: %s is %+.3f ns from the median, no stage" \
      [odb::dbITerm_getName [lindex $sinks 0]] [expr {-$short}]]
    continue
  }
  set tree_cell [[[[[$iterm getNet] getFirstOutput] getInst] getMaster] getName]
  # The chain sits at the pin, which on an SRAM lies far from the macro's origin.
  lassign [$iterm getAvgXY] found x y
  set count 0
  set buffer_step 0.0
  while {1} {
    set before [mean_arrival $sinks]
    set lack [expr {$target - $before}]
    if {$count && $lack < 0.5 * $buffer_step} { break }
    set cell [expr {$count && $lack > $delay_step ? $delay_cell : $tree_cell}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbalance -net_name clkbalance_net]
    set step [expr {[mean_arrival $sinks] - $before}]
    if {$cell eq $delay_cell} {
      set delay_step $step
      incr delays
    } else {
      set buffer_step $step
    }
    incr count
    # The chain grows at its input: the next stage drives this one.
    set iterm [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
    set name  [odb::dbITerm_getName $iterm]
  }
  incr stages $count
  utl::info FLW 958 [format "core_clk: %s was %.3f ns early, %d stages, now %+.3f ns" \
    [odb::dbITerm_getName [lindex $sinks 0]] $short $count [expr {[mean_arrival $sinks] - $target}]]
}
utl::info FLW 959 "core_clk: $stages balance stages ($delays delay cells) on [expr {[llength $early] / 2}] pins"

# ------------------------------------------------------------------------------
# Repair against the tree
# ------------------------------------------------------------------------------

# Antenna diodes in front of the SRAM inputs that long nets join, placed
# here so that global and detailed routing take them as sinks of their nets
source [file join [file dirname [info script]] sram_diodes.tcl]
place_sram_diodes 150

global_connect
detailed_placement
estimate_parasitics -placement

# The transmit lanes and forwarded clocks are left to the lane windows, which
# the flow's repair does not see (the SDC false-paths the lanes here), so
# their nets keep the short wires from their pads as placed.
set_dont_touch [get_nets -of_objects [get_pins {u_pad_txa_*/c2p u_pad_txb_*/c2p}]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects \
  [get_cells -hierarchical *u_fwd_clk.u_delay] -filter "direction==input"]]

# SDC against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# Setup read 0.60 ns worse at global route than here in r10 (+0.004 after
# this repair, -0.598 after the global-route repair), where the placement
# estimate misses the routed detours and coupling. Repair here aims 0.5 ns
# above zero, so that global route starts near closure.
set ::env(SETUP_SLACK_MARGIN) 0.5
repair_timing_helper
set ::env(SETUP_SLACK_MARGIN) 0

# Rebuffer chains
# Their removal and a repair that only sizes took r11's database after this
# step from -0.589 to +0.013 ns, and to -0.793 from -1.221 ns at global route.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set chained [chained_rebuffers]
utl::info FLW 987 "post-CTS repair: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.5 -repair_tns 100 -match_cell_footprint \
    -skip_buffering -verbose
}
detailed_placement
check_placement -verbose
