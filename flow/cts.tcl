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
