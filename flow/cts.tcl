# Clock tree synthesis

# The tree builder finds no master for its dummy loads with more than one
# corner loaded (CTS-0118), so it runs at the slow corner alone.
set ::env(FLOW_CORNERS) slow
source $::env(FLOW_DIR)/setup.tcl
read_stage 6_dplace
read_constraints
set_parasitics_model
set_routing_settings
set_cell_restrictions

# The ADC mux feeds the falling-edge capture flops through one inverter, which
# is copied next to its loads so that the tree builder sees plain sinks.
repair_clock_inverters

# Core clock tree
# Our own tree from the core_clk pad. A root runs along the link band, down
# the channel between FIFO 1 and ring 0 and along the frame band to the centre
# in the row buffer's channel. From there four arms of two buffers reach the
# middle lines of the four logic bands (receiver, common-mode, frame, link),
# each line carries an H-tree of four levels to 16 taps, every tap drives up
# to eight cluster buffers and each of those up to eight leaf buffers. Every
# sink is the same number of buffers from the pad, and no tap serves a sink
# on the far side of a macro row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [$core dx]
set tree_halo [expr {12 * $dbu}]

proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

proc macros_by {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command by_x $found]
}

proc edge {inst side} {
  return [[$inst getBBox] $side]
}

set ped [macros_by {u_ped[./]u_bank_[0-3][./]u_macro$}]
set rowbuf [macros_by {u_rowbuf[./]u_macro_[01]$}]
set ring [macros_by {u_ring[./]u_macro_[01]$}]
set fifo [macros_by {u_fifo[./]u_macro_[01]$}]
set top_row [lsort -command by_x [concat $ring $fifo]]

# Lines of the tree, halfway across each logic band, and the limits between
# the bands' shares of sinks at the middle of each macro row
set band_lines [list \
  [expr {([$core yMin] + [edge [lindex $ped 0] yMin]) / 2}] \
  [expr {([edge [lindex $ped 0] yMax] + [edge [lindex $rowbuf 0] yMin]) / 2}] \
  [expr {([edge [lindex $rowbuf 0] yMax] + [edge [lindex $ring 0] yMin]) / 2}] \
  [expr {([edge [lindex $ring 0] yMax] + [$core yMax]) / 2}]]
set band_limits {}
foreach row [list [lindex $ped 0] [lindex $rowbuf 0] [lindex $ring 0]] {
  lappend band_limits [expr {([edge $row yMin] + [edge $row yMax]) / 2}]
}
lassign $band_lines receiver_line cm_line frame_line link_line
set centre_x [expr {[$core xMin] + $core_width / 2}]
set centre_y [expr {($cm_line + $frame_line) / 2}]
set trunk_x {}
foreach west [lrange $top_row 0 end-1] east [lrange $top_row 1 end] {
  set gap_x [expr {([edge $west xMax] + [edge $east xMin]) / 2}]
  if {$trunk_x == {} || abs($gap_x - $centre_x) < abs($trunk_x - $centre_x)} {
    set trunk_x $gap_x
  }
}

# Points that fall on a macro or its halo go to the nearest edge of the halo.
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
proc free_point {x y} {
  global tree_halo core macro_insts
  foreach inst $macro_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $tree_halo}]
    set y0 [expr {[$box yMin] - $tree_halo}]
    set x1 [expr {[$box xMax] + $tree_halo}]
    set y1 [expr {[$box yMax] + $tree_halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1] \
        [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]]
      foreach move [lsort -real -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x >= [$core xMin] && $new_x <= [$core xMax] && $new_y >= [$core yMin] && $new_y <= [$core yMax]} {
          return [list $new_x $new_y]
        }
      }
    }
  }
  return [list $x $y]
}

# A buffer at a point, driving a new clock net
proc tree_buffer {name master x y input_net} {
  global block
  lassign [free_point $x $y] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2)}] \
    [expr {round($y - [[$buffer getMaster] getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

# A chain of buffers through the given points, returning the last net
proc tree_path {name points input_net} {
  set net $input_net
  set index 0
  foreach point $points {
    set net [tree_buffer ${name}_$index sg13g2_buf_16 {*}$point $net]
    incr index
  }
  return $net
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks and other loads of the pad's net
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set sinks {}
set side_loads {}
set gates {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_mux2_* $master]} {
    lappend side_loads $iterm
  } elseif {$master == "sg13g2_slgcp_1"} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(sdf|df|dll)} $master]} {
    lappend sinks $iterm
  } else {
    error "cts: unexpected load [$inst getName] ($master) on the core clock"
  }
}
if {[llength $side_loads] != 2} {
  error "cts: found [llength $side_loads] clock muxes on the core clock, expected 2"
}
foreach iterm [concat $sinks $side_loads] {
  $iterm disconnect
}

# Clock gates
# Synthesis leaves one gate for each enable, whose flops can lie anywhere in
# the core. Each gate's flops join the tree as sinks of their own, and the
# gate is cloned for every leaf of them (gate_inputs holds its GATE and SCE
# nets), so that no gated net leaves its leaf.
array unset gate_inputs
set gated_count 0
foreach gate $gates {
  set name [$gate getName]
  set gate_inputs($name) [list [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet]]
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(sdfrbp|dllrq)_} [$master getName]]} {
      error "cts: [[$iterm getInst] getName] ([$master getName]) behind clock gate $name"
    }
    $iterm disconnect
    lappend sinks $iterm
    set sink_gate([[$iterm getInst] getName]) $name
    incr gated_count
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
}
puts "cts: [llength $gates] clock gates with $gated_count flops"

# Root
set pad_box [[$block findInst u_pad_core_clk] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_point [list $pad_x [expr {[$core yMax] - 2 * $dbu}]]
set root_points [list $pad_point [list $trunk_x $link_line] [list $trunk_x $frame_line]]
set before_centre [tree_path clock_root $root_points $pad_net]
set centre_net [tree_buffer clock_centre sg13g2_buf_16 $centre_x $centre_y $before_centre]

# The test-mode inputs of the clock muxes hang on the root at the depth that
# lines their flops up with the core flops in the shift mode, where sign-off
# holds every flop within 3% of the period of the mean: the link mux at the
# pad, since the link tree behind it is about 2.5 ns deep at slow, and the
# ADC mux at the centre. Each gets a buffer at its feed point, so that its
# wire does not load the root.
foreach iterm $side_loads {
  set inst [$iterm getInst]
  if {[string match *u_adc_clk_mux* [$inst getName]]} {
    set name clock_side_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    $iterm connect [tree_buffer $name sg13g2_buf_16 $centre_x $centre_y $before_centre]
  } else {
    set link_test_input $iterm
  }
}

# Link clock
# The divider and the link clock mux move to the middle of the link flops, so
# that the mux drives a short net, and the divider's logic loads go behind a
# buffer of their own, so that no repair lands on the clock path. The
# divider's clock and the mux's test input are fed once the arms exist.
set divider [$block findInst {u_core.u_link.divider_q$_DFF_PN0_}]
set link_mux [$block findInst u_core.u_link.u_clk_mux.u_cell]
if {$divider == "NULL" || $link_mux == "NULL"} {
  error "cts: link clock divider or mux not found"
}
set link_x 0
set link_y 0
set link_count 0
foreach iterm [[[$link_mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
    lassign [pin_point $iterm] x y
    incr link_x $x
    incr link_y $y
    incr link_count
  }
}
set link_x [expr {$link_x / $link_count}]
set link_y [expr {$link_y / $link_count}]
$link_mux setLocation $link_x $link_y
$divider setLocation [expr {$link_x - [[$divider getMaster] getWidth]}] $link_y

set divider_net [[$divider findITerm Q] getNet]
set divider_logic [odb::dbNet_create $block divider_logic]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] != $link_mux} {
    $iterm disconnect
    $iterm connect $divider_logic
  }
}
set logic_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] divider_logic_buffer]
$logic_buffer setLocation [expr {$link_x - 2 * [[$divider getMaster] getWidth]}] $link_y
$logic_buffer setPlacementStatus PLACED
[$logic_buffer findITerm A] connect $divider_net
[$logic_buffer findITerm X] connect $divider_logic
$divider_net setDoNotTouch 1

set divider_clock [$divider findITerm CLK]
set sinks [lsearch -all -inline -not -exact $sinks $divider_clock]
# Arms from the centre to the four lines, two buffers each. The link arm goes
# round FIFO 1 through the channel that the root came down.
set arms [list \
  [list [list $centre_x [expr {($centre_y + $receiver_line) / 2}]] [list $centre_x $receiver_line]] \
  [list [list $centre_x [expr {($centre_y + $cm_line) / 2}]] [list $centre_x $cm_line]] \
  [list [list $centre_x [expr {($centre_y + $frame_line) / 2}]] [list $centre_x $frame_line]] \
  [list [list $trunk_x $frame_line] [list $centre_x $link_line]]]
set nodes {}
foreach arm $arms line $band_lines band {receiver cm frame link} {
  lappend nodes [list [tree_path clock_arm_$band $arm $centre_net] $centre_x $line $band]
}

# H-tree along each line: arms of a quarter of the core width with a repeater
# at their middle, then an eighth, a sixteenth and a thirty-second
foreach fraction {4 8 16 32} {
  set offset [expr {$core_width / double($fraction)}]
  set next {}
  foreach node $nodes {
    lassign $node node_net x y band
    foreach sign {-1 1} {
      set nx [expr {round($x + $sign * $offset)}]
      set name clock_${band}_${fraction}_[llength $next]
      if {$fraction == 4} {
        set points [list [list [expr {round($x + $sign * $offset / 2)}] $y] [list $nx $y]]
      } else {
        set points [list [list $nx $y]]
      }
      lappend next [list [tree_path $name $points $node_net] $nx $y $band]
    }
  }
  set nodes $next
}
set taps $nodes

# Link clock feed
# From the divider's clock pin the link flops are about 1.1 ns away at the
# slow corner (clock-to-output, the mux and the link tree below), so the
# divider is fed from the end of the link arm, where the core tree stands at
# about 1.5 ns, by buffers about 500 um apart. In the shift mode the mux's
# test input hangs on the same feed, three buffers on, so that the link flops
# stay near the core flops there too.
set arm_net [[[$block findInst clock_arm_link_1] findITerm X] getNet]
lassign [inst_point [$block findInst clock_arm_link_1]] feed_x feed_y
set feed_length [expr {abs($link_x - $feed_x) + abs($link_y - $feed_y)}]
set feed_count [expr {max(1, round($feed_length / (500.0 * $dbu)))}]
set feed_points {}
for {set index 1} {$index <= $feed_count} {incr index} {
  set along [expr {$feed_length * $index / double($feed_count)}]
  set run_x [expr {abs($link_x - $feed_x)}]
  if {$along <= $run_x} {
    set x [expr {$feed_x + ($link_x > $feed_x ? 1 : -1) * $along}]
    set y $feed_y
  } else {
    set x $link_x
    set y [expr {$feed_y + ($link_y > $feed_y ? 1 : -1) * ($along - $run_x)}]
  }
  lappend feed_points [list [expr {round($x)}] [expr {round($y)}]]
}
set divider_feed [tree_path clock_divider $feed_points $arm_net]
$divider_clock connect $divider_feed
set link_point [list $link_x $link_y]
$link_test_input connect [tree_path clock_side_link [list $link_point $link_point $link_point] $divider_feed]
puts [format "cts: link divider and mux at (%.1f, %.1f), fed over %.0f um by %d buffers" \
  [expr {$link_x / double($dbu)}] [expr {$link_y / double($dbu)}] [expr {$feed_length / double($dbu)}] $feed_count]

# Sinks to taps: a sink goes to the line of its band, then to the nearest tap
# on that line.
proc band_of {y} {
  global band_limits
  set band 0
  foreach limit $band_limits {
    if {$y >= $limit} {
      incr band
    }
  }
  return [lindex {receiver cm frame link} $band]
}
array unset tap_sinks
foreach iterm $sinks {
  lassign [pin_point $iterm] x y
  set band [band_of $y]
  set best {}
  set best_distance {}
  foreach tap $taps {
    lassign $tap tap_net tx ty tap_band
    if {$tap_band != $band} {
      continue
    }
    set distance [expr {abs($x - $tx)}]
    if {$best == {} || $distance < $best_distance} {
      set best $tap_net
      set best_distance $distance
    }
  }
  lappend tap_sinks($best) [list $iterm $x $y]
}

# Serpentine order in rows of 30 um, south to north, alternately west to east
# and back
proc serpentine {items} {
  global dbu
  set row [expr {30 * $dbu}]
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set band [expr {int($y / $row)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A tap without sinks goes, with every buffer above it left without loads.
proc remove_branch {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Leaves
# Every leaf is an sg13g2_buf_8 for up to eight sinks behind a small first
# stage: an sg13g2_buf_1 for free sinks, or for the sinks of one gate under
# one tap a clone of that gate. Both stages drive about 10 fF, where the gate
# is 37 ps slower than the buffer at the slow corner, so gated and free sinks
# stay balanced. The gate's weak output never drives the sinks' wire itself.
proc split_even {items size} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  set groups {}
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set last [expr {($count * ($part + 1)) / $parts}]
    lappend groups [lrange $items $first [expr {$last - 1}]]
    set first $last
  }
  return $groups
}

proc tap_leaves {items} {
  global sink_gate
  set free {}
  array set by_gate {}
  foreach item $items {
    set name [[[lindex $item 0] getInst] getName]
    if {[info exists sink_gate($name)]} {
      lappend by_gate($sink_gate($name)) $item
    } else {
      lappend free $item
    }
  }
  set leaves {}
  foreach group [split_even [serpentine $free] 8] {
    lappend leaves [list {} $group {*}[centroid $group]]
  }
  foreach gate [lsort [array names by_gate]] {
    foreach group [split_even [serpentine $by_gate($gate)] 8] {
      lappend leaves [list $gate $group {*}[centroid $group]]
    }
  }
  return $leaves
}

# A copy takes its test enable from the scan enable net of its own flops, so
# that it adds one load to a short net of the scan enable tree. On the gate's
# own test enable net the copies of one gate spread over the core: in run r1
# such nets carried up to seven copies and 30 antenna diodes behind a buffer of
# drive 1, at 2.88 ns of slew and 454 fF against 2.507 ns and 300 fF.
proc gate_clone {name gate x y input_net members} {
  global block gate_inputs
  set clone [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] $name]
  lassign [free_point $x $y] x y
  $clone setLocation [expr {round($x - [[$clone getMaster] getWidth] / 2)}] \
    [expr {round($y - [[$clone getMaster] getHeight] / 2)}]
  $clone setPlacementStatus PLACED
  lassign $gate_inputs($gate) enable_net test_net
  foreach member $members {
    set flop_test [[[lindex $member 0] getInst] findITerm SCE]
    if {$flop_test != "NULL" && [$flop_test getNet] != "NULL"} {
      set test_net [$flop_test getNet]
      break
    }
  }
  [$clone findITerm CLK] connect $input_net
  [$clone findITerm GATE] connect $enable_net
  [$clone findITerm SCE] connect $test_net
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return $net
}

set leaf_count 0
set gate_count 0
set cluster_count 0
set largest 0
foreach tap $taps {
  set tap_net [lindex $tap 0]
  if {![info exists tap_sinks($tap_net)]} {
    puts "cts: [$tap_net getName] has no sinks and is removed"
    remove_branch $tap_net
    continue
  }
  set items $tap_sinks($tap_net)
  set largest [expr {max($largest, [llength $items])}]
  set leaves [tap_leaves $items]
  if {[llength $leaves] > 64} {
    error "cts: tap [$tap_net getName] needs [llength $leaves] leaves, more than 8 clusters of 8"
  }
  set ordered [lmap entry [serpentine [lmap leaf $leaves {list $leaf {*}[lrange $leaf 2 3]}]] {lindex $entry 0}]
  foreach group [split_even $ordered 8] {
    set cluster_net [tree_buffer clock_cluster_$cluster_count sg13g2_buf_16 \
      {*}[centroid [lmap leaf $group {list {} {*}[lrange $leaf 2 3]}]] $tap_net]
    incr cluster_count
    foreach leaf $group {
      lassign $leaf gate members x y
      if {$gate == {}} {
        set stage_net [tree_buffer clock_stage_$leaf_count sg13g2_buf_1 $x $y $cluster_net]
      } else {
        set stage_net [gate_clone clock_gate_$gate_count $gate $x $y $cluster_net $members]
        incr gate_count
      }
      set leaf_net [tree_buffer clock_leaf_$leaf_count sg13g2_buf_8 $x $y $stage_net]
      incr leaf_count
      foreach member $members {
        [lindex $member 0] connect $leaf_net
      }
    }
  }
}
puts "cts: core tree of [llength $sinks] sinks, [llength $taps] taps, $cluster_count clusters,\
  $leaf_count leaves ($gate_count gated), at most $largest sinks on a tap"

# Link tree
# The tree builder gave the link flops four levels over 800 um, 2.1 ns from
# the divider's clock pin at the slow corner, and the chip's worst clock slew
# (138 ps at typ in release 1.1). Ours has three levels: a root buffer beside
# the mux, a cluster buffer for the west and one for the east half of the
# flops, and leaves of up to eight. The lnk_clk pad gets a line of its own
# from the root, buffers at most 300 um apart, so that the forwarded clock
# starts with the flops' tree.
set link_mux_net [[$link_mux findITerm X] getNet]
set link_sinks {}
set forward_pin {}
foreach iterm [$link_mux_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst getName] == "u_pad_lnk_clk"} {
    set forward_pin $iterm
  } elseif {[regexp {^sg13g2_(sdf|df|dll)} [[$inst getMaster] getName]]} {
    lappend link_sinks [list $iterm {*}[pin_point $iterm]]
  } else {
    error "cts: unexpected load [$inst getName] on the link clock"
  }
}
if {$forward_pin == {}} {
  error "cts: lnk_clk pad not on the link clock"
}
foreach item $link_sinks {
  [lindex $item 0] disconnect
}
$forward_pin disconnect
set link_root [tree_buffer clock_link_root sg13g2_buf_16 $link_x $link_y $link_mux_net]
set link_leaves 0
set ordered [lsort -real -index 1 $link_sinks]
# Leaves take up to eight sinks in serpentine order, and a sink more than
# 150 um from the first of its leaf starts a new one. In run r1 the link's
# reset synchronizers and BIST status flops, 350 um south of the
# serializers, shared a leaf with one serializer, and that leaf reached 137 ps
# of slew at typ at fail_q, the worst clock pin of the chip.
proc near_groups {items size reach} {
  set groups {}
  set group {}
  foreach item $items {
    if {$group != {}} {
      lassign [lindex $group 0] first x0 y0
      lassign $item object x y
      if {[llength $group] >= $size || abs($x - $x0) + abs($y - $y0) > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
  }
  if {$group != {}} {
    lappend groups $group
  }
  return $groups
}

foreach half [split_even $ordered [expr {([llength $ordered] + 1) / 2}]] side {west east} {
  set cluster [tree_buffer clock_link_$side sg13g2_buf_16 {*}[centroid $half] $link_root]
  set groups [near_groups [serpentine $half] 8 [expr {150 * $dbu}]]
  if {[llength $groups] > 8} {
    error "cts: link tree cluster $side needs [llength $groups] leaves"
  }
  foreach group $groups {
    set leaf [tree_buffer clock_link_leaf_$link_leaves sg13g2_buf_8 {*}[centroid $group] $cluster]
    incr link_leaves
    foreach item $group {
      [lindex $item 0] connect $leaf
    }
  }
}

lassign [pin_point $forward_pin] pad_x pad_y
set pad_y [expr {min($pad_y, [$core yMax] - 2 * $dbu)}]
set forward_length [expr {abs($pad_x - $link_x) + abs($pad_y - $link_y)}]
set forward_count [expr {max(1, int(ceil($forward_length / (300.0 * $dbu))))}]
set forward_points {}
for {set index 1} {$index <= $forward_count} {incr index} {
  set along [expr {$forward_length * $index / double($forward_count + 1)}]
  if {$along <= abs($pad_x - $link_x)} {
    set x [expr {$link_x + ($pad_x > $link_x ? 1 : -1) * $along}]
    set y $link_y
  } else {
    set x $pad_x
    set y [expr {$link_y + ($pad_y > $link_y ? 1 : -1) * ($along - abs($pad_x - $link_x))}]
  }
  lappend forward_points [list [expr {round($x)}] [expr {round($y)}]]
}
$forward_pin connect [tree_path clock_forward $forward_points $link_root]
puts "cts: link tree of [llength $link_sinks] sinks on $link_leaves leaves, lnk_clk forwarded over\
  [expr {$forward_length / $dbu}] um by $forward_count buffers"

# Link data delays
# The data leave the serializers behind the link tree, and the output pad
# passes a rising edge 0.41 ns slower than a falling one at the fast corner,
# which counts against their hold at the board. Two delay cells on each
# lane's way to its pad give about 0.3 ns of hold there, out of more than
# 5 ns of setup slack. They are held against the repairs' buffer removal.
for {set lane 0} {$lane < 6} {incr lane} {
  set pad_pin [[$block findInst u_pad_lnk_data_$lane] findITerm c2p]
  set net [$pad_pin getNet]
  lassign [pin_point $pad_pin] x y
  $pad_pin disconnect
  for {set index 0} {$index < 2} {incr index} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] link_data_delay_${lane}_$index]
    $delay setLocation $x [expr {[$core yMax] - (2 + $index) * [[$delay getMaster] getHeight]}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block link_data_delayed_${lane}_$index]
    [$delay findITerm X] connect $net
    $delay setDoNotTouch 1
  }
  $pad_pin connect $net
}

# ADC tree
# The tree builder takes only the ADC clock, since it would buffer the core
# and link trees again.
set adc_net [[[$block findInst u_core.u_adc_clk_mux.u_cell] findITerm X] getNet]

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters take at
# most 8 sinks within 60 um, and the trunk is buffered every 200 um. Clusters
# of 100 um let a leaf under a pedestal bank reach 215 ps of slew at typ in
# run s3, over the 150 ps limit. Non-default
# rules are left off, since timing repair after the tree stops on them
# (ODB-0445).
clock_tree_synthesis \
  -clk_nets [list [$adc_net getName]] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none

# Falling-edge branch of clk_adc
# The ADC clock pad passes a falling edge about 0.7 ns later than a rising one
# at the slow corner. Behind the whole tree and an inverter each, the 33
# falling-edge capture flops sat 0.8 ns after the clock's mean arrival, over
# the port skew bar. They get a short branch of their own instead: one
# inverter at the clock mux's output, then one buffer for each group of up to
# seven flops, taken in order along the row of ADC pads.
proc rebuild_falling_branch {} {
  global block
  set mux [$block findInst u_core.u_adc_clk_mux.u_cell]
  set root [[$mux findITerm X] getNet]
  set falling {}
  foreach inst [$block getInsts] {
    if {[string match {u_core.u_rx.lead_cap*_DFF_NN0_} [$inst getName]]} {
      lappend falling $inst
    }
  }
  set old_inverters {}
  foreach flop $falling {
    set clock_pin [$flop findITerm CLK]
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend old_inverters [$iterm getInst]
      }
    }
    $clock_pin disconnect
  }

  # inverters and leaf buffers left without loads
  foreach inverter [lsort -unique $old_inverters] {
    set out_net [[$inverter findITerm Y] getNet]
    set in_net [[$inverter findITerm A] getNet]
    if {[llength [$out_net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $out_net
    set loads 0
    set driver {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver != {} && [string match clkbuf* [$driver getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $in_net
    }
  }

  # The inverter stands below the mux, level with the flops. In trial t3 the
  # placer put the mux 220 um further north than in release 1.2, and an
  # sg13g2_inv_8 beside it gave the outer groups' buffers 0.6 to 0.9 ns of
  # input slew and the flops 0.51 ns of offset from the clock's mean at slow,
  # over the 0.395 ns bar. Level with the flops, an sg13g2_inv_16 gave 0.25 ns.
  set flop_y 0
  foreach flop $falling {
    incr flop_y [lindex [$flop getLocation] 1]
  }
  set location [list [lindex [$mux getLocation] 0] [expr {$flop_y / [llength $falling]}]]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_16] clk_adc_fall_inverter]
  $inverter setLocation {*}$location
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $root
  set fall_net [odb::dbNet_create $block clk_adc_fall]
  $fall_net setSigType CLOCK
  [$inverter findITerm Y] connect $fall_net

  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $falling]
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first 7} {
    set flops [lrange $ordered $first [expr {$first + 6}]]
    set x 0
    set y 0
    foreach flop $flops {
      incr x [lindex [$flop getLocation] 0]
      incr y [lindex [$flop getLocation] 1]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_adc_fall_buffer_$group]
    $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $fall_net
    set leaf [odb::dbNet_create $block clk_adc_fall_$group]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    foreach flop $flops {
      [$flop findITerm CLK] connect $leaf
    }
    incr group
  }
  puts "cts: falling-edge branch of [llength $falling] flops on $group buffers"
}
rebuild_falling_branch

# Far sinks
# The tree builder can leave a sink on a branch net whose driver stands far
# away: in the release candidates of 51435eb and 4b48c93, clknet_7_86_0 ran
# from its buffer at (1000, 699) to five leaf buffers about 2.1 mm east, and a
# BIST input flop of pedestal bank 3 on the same net saw 778 ps of slew at typ
# against 150 (runs s4 and s5). Each register or macro on a branch net more
# than 150 um from its driver gets a leaf of its own (the clock muxes and
# gates stay where the tree put them: in run p6 the ADC clock mux moved onto a
# register leaf, 1.6 ns deeper, and broke the port skew of the ADC capture
# flops in shift mode). Sinks of one net within 60 um of each other share a
# buffer (at most eight), and that buffer is fed from the input net of the
# nearest leaf buffer of the same tree that still has room under the kit's
# fanout limit of 8, so that it sits at the depth of its neighbours. The ADC's
# falling-edge branch, built above, is left alone.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
proc is_tree_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}
# the net at the top of a net's chain of tree buffers
proc tree_root {net} {
  global tree_roots
  set name [$net getName]
  if {[info exists tree_roots($name)]} {
    return $tree_roots($name)
  }
  set driver [clock_driver $net]
  if {$driver != {} && [is_tree_buffer $driver] && [[$driver findITerm A] getNet] != "NULL"} {
    set root [tree_root [[$driver findITerm A] getNet]]
  } else {
    set root $name
  }
  set tree_roots($name) $root
  return $root
}
proc repair_far_sinks {limit_um group_um} {
  global block tree_roots
  array unset tree_roots
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set reach [expr {$group_um * $dbu}]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK"} {
      lappend clock_nets $net
    }
  }

  # tree buffers, with their input nets and trees
  set leaves {}
  foreach net $clock_nets {
    set driver [clock_driver $net]
    if {$driver == {} || ![is_tree_buffer $driver]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    if {$input_net != "NULL"} {
      lappend leaves [list $driver $input_net [tree_root $input_net]]
    }
  }

  set added 0
  set moved 0
  foreach net $clock_nets {
    if {[string match clk_adc_fall* [$net getName]]} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver == {}} {
      continue
    }
    # only branch nets, which also drive tree buffers; a leaf net's sinks were
    # clustered by the tree builder and keep their slew
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        set branch 1
      }
    }
    if {!$branch} {
      continue
    }
    lassign [inst_point $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && ![regexp {^sg13g2_(sdf|df|dll)} [$master getName]]} {
        continue
      }
      lassign [inst_point $inst] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }
    set root [tree_root $net]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {[llength $group] < 8 && abs($x - $fx) + abs($y - $fy) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set cx 0
      set cy 0
      foreach entry $group {
        incr cx [lindex $entry 1]
        incr cy [lindex $entry 2]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set best {}
      set best_distance {}
      foreach leaf $leaves {
        lassign $leaf buffer input_net leaf_root
        if {$leaf_root != $root || [llength [$input_net getITerms]] > 8} {
          continue
        }
        lassign [inst_point $buffer] bx by
        set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
        if {$best == {} || $distance < $best_distance} {
          set best $input_net
          set best_distance $distance
        }
      }
      if {$best == {}} {
        puts "cts: [llength $group] far sinks of [$net getName] have no tree buffer to join"
        continue
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] far_sink_buffer_$added]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      set leaf_net [odb::dbNet_create $block far_sink_clock_$added]
      $leaf_net setSigType CLOCK
      [$buffer findITerm X] connect $leaf_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $leaf_net
        incr moved
      }
      puts [format "cts: %d sinks of %s at (%.1f, %.1f) on a leaf fed from %s, %.0f um away" [llength $group] \
        [$net getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
      incr added
    }
  }
  puts "cts: $moved far sinks on $added leaf buffers of their own"
}
repair_far_sinks 150 60

# Port budgets count from the clock arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 7_1_tree
