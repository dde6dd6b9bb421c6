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

# Link clock divider
# clk_link starts at the divider flop, so its sinks lag the core clock's by
# the flop and the clock mux. The flop is clocked from a buffer at the root
# instead of a leaf of the core tree, which brings both sets of sinks close.
set block [ord::get_db_block]
set divider [$block findInst {u_core.u_link.divider_q$_DFF_PN0_}]
set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_divider_buffer]
$buffer setLocation {*}[$divider getLocation]
$buffer setPlacementStatus PLACED
set divider_clock [odb::dbNet_create $block clock_divider_clock]
$divider_clock setSigType CLOCK
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $divider_clock
[$buffer findITerm X] connect $divider_clock
[$buffer findITerm A] connect $root_net

# Trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters take at
# most 8 sinks within 60 um, and the trunk is buffered every 200 um. Clusters
# of 100 um let a leaf under a pedestal bank reach 215 ps of slew at typ in
# run s3, over the 150 ps limit. Non-default
# rules are left off, since timing repair after the tree stops on them
# (ODB-0445).
clock_tree_synthesis \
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

  set location [$mux getLocation]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] clk_adc_fall_inverter]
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
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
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
    lassign [inst_center $driver] dx dy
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
      lassign [inst_center $inst] x y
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
        lassign [inst_center $buffer] bx by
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
