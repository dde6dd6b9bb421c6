# Scan enable leaves and shift-mode hold, after the clock tree

source $::env(FLOW_DIR)/setup.tcl
read_stage 7_1_tree
set block [ord::get_db_block]

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Leaves and their loads
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^scan_enable_1_\d+$} [$net getName]]} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  error "scan enable: no leaves of the scan enable tree"
}

# Clock gate copies
# The tree stage hangs every copy of a clock gate on the scan enable leaf of
# its first flop and removes the original gate. A leaf that now drives more
# than eight pins gives its gate copies, farthest first, to the nearest leaf
# with room.
set moved 0
set removed 0
foreach leaf $leaves {
  set pins [input_pins $leaf]
  if {[llength $pins] <= 8} {
    continue
  }
  lassign [inst_point [driver_of $leaf]] lx ly
  set copies {}
  foreach iterm $pins {
    if {[[[$iterm getInst] getMaster] getName] == "sg13g2_slgcp_1"} {
      lassign [inst_point [$iterm getInst]] x y
      lappend copies [list [expr {abs($x - $lx) + abs($y - $ly)}] $iterm $x $y]
    }
  }
  set excess [expr {[llength $pins] - 8}]
  if {$excess > [llength $copies]} {
    error "scan enable: [$leaf getName] drives [llength $pins] pins, [llength $copies] of them gate copies"
  }
  foreach copy [lrange [lsort -integer -decreasing -index 0 $copies] 0 [expr {$excess - 1}]] {
    lassign $copy distance iterm x y
    set best {}
    set best_distance {}
    foreach other $leaves {
      if {$other == $leaf || [llength [input_pins $other]] >= 8} {
        continue
      }
      lassign [inst_point [driver_of $other]] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best == {} || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}

# Leaves that held only original gates are left without loads.
set kept {}
foreach leaf $leaves {
  if {[llength [input_pins $leaf]] == 0} {
    odb::dbInst_destroy [driver_of $leaf]
    odb::dbNet_destroy $leaf
    incr removed
  } else {
    lappend kept $leaf
  }
}
set leaves $kept
puts "scan enable: $moved gate copies moved to a leaf with room, $removed empty leaves removed"

# Every SCE pin but the spares' must now be on a leaf.
set stray 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_sdfrbp_1 sg13g2_slgcp_1} || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net == "NULL" || ![regexp {^scan_enable_1_\d+$} [$net getName]]} {
    puts "scan enable: [$inst getName]/SCE is not on a leaf"
    incr stray
  }
}
if {$stray > 0} {
  error "scan enable: $stray SCE pins off the tree"
}

# Shift-mode timing of the tree
set ::env(SDC_FILE) [file dirname $::env(FLOW_DIR)]/constraints/shift.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
estimate_parasitics -placement

proc enable_slack {corner side} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "scan enable: no $side path from scan_en at $corner"
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

proc report_enable_timing {label} {
  global flow_corners
  foreach corner $flow_corners {
    lassign [enable_slack $corner min] hold hold_end
    lassign [enable_slack $corner max] setup setup_end
    puts [format "scan enable %s: %-4s hold %7.3f ns at %s, setup %7.3f ns at %s" $label $corner \
      $hold $hold_end $setup $setup_end]
  }
}
report_enable_timing "before delay"

# Hold delay
# The tree is shallower than the clock tree, so scan_en reaches the SCE pins
# ahead of the clock. Delay cells go between the pad and
# the root buffer, one at a time, until hold from scan_en has 0.2 ns to spare
# at every corner: 0.1 ns for the ECO rounds' own margin and 0.1 ns for the
# step from placement estimates to routed parasitics. Each delay cell drives
# only the next one or the root, never the tree. The net into the root stays
# open for a later repair, and every net ahead of it is held.
set hold_target 0.2
set root [$block findInst scan_enable_buffer_root]
set root_input [$root findITerm A]
lassign [$root getLocation] root_x root_y
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
proc worst_enable_hold {} {
  global flow_corners
  return [tcl::mathfunc::min {*}[lmap corner $flow_corners {lindex [enable_slack $corner min] 0}]]
}
set delay_count 0
while 1 {
  set worst [worst_enable_hold]
  if {$worst >= $hold_target} {
    break
  }
  if {$delay_count >= 12} {
    error "scan enable: hold from scan_en at $worst ns after $delay_count delay cells"
  }
  set feed [$root_input getNet]
  set delay [odb::dbInst_create $block $delay_master scan_enable_delay_$delay_count]
  $delay setLocation [expr {$root_x - ($delay_count + 1) * [$delay_master getWidth]}] \
    [expr {$root_y + (($delay_count % 2) ? 1 : -1) * [$delay_master getHeight]}]
  $delay setPlacementStatus PLACED
  $root_input disconnect
  [$delay findITerm A] connect $feed
  set delayed [odb::dbNet_create $block scan_enable_delayed_$delay_count]
  [$delay findITerm X] connect $delayed
  $root_input connect $delayed
  incr delay_count
  estimate_parasitics -placement
  puts [format "scan enable: delay cell %d in, worst hold from scan_en was %.3f ns" $delay_count $worst]
}

# The last cell is the shortest of the three delay gates that still meets the
# target, so that setup keeps what hold does not need.
if {$delay_count > 0} {
  set last [$block findInst scan_enable_delay_[expr {$delay_count - 1}]]
  foreach master_name {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    $last swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    if {[worst_enable_hold] >= $hold_target} {
      break
    }
  }
  puts [format "scan enable: last delay cell is %s, worst hold from scan_en %.3f ns" $master_name [worst_enable_hold]]
}
set open_net [$root_input getNet]
puts "scan enable: $delay_count delay cells ahead of the root, [$open_net getName] open"

# Held from here on
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_(buffer|delay)_} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
    set net [[$inst findITerm X] getNet]
    if {$net != $open_net} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
}
if {$delay_count > 0} {
  [[[$block findInst u_pad_scan_en] findITerm p2c] getNet] setDoNotTouch 1
  incr held_nets
}
puts "scan enable: $held_cells cells and $held_nets nets dont_touch"

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_enable_timing "after delay"

# Tree by level at the slow corner
proc net_capacitance {net_name corner} {
  utl::redirectStringBegin
  report_net -corner $corner -digits 4 $net_name
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text match capacitance]} {
    error "scan enable: no capacitance for $net_name"
  }
  return $capacitance
}
set levels {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_(buffer_(\d+|root)|delay)_?(\d*)$} [$inst getName] match kind level]} {
    if {$kind == "delay"} {
      set level delay
    }
    dict lappend levels $level $inst
  }
}
foreach level [lsort -dictionary [dict keys $levels]] {
  set worst_fanout 0
  set worst_cap 0
  set worst_slew 0
  set masters {}
  foreach inst [dict get $levels $level] {
    dict incr masters [[$inst getMaster] getName]
    set net [[$inst findITerm X] getNet]
    set worst_fanout [expr {max($worst_fanout, [llength [input_pins $net]])}]
    set worst_cap [expr {max($worst_cap, [net_capacitance [$net getName] slow])}]
    foreach iterm [input_pins $net] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
  }
  puts [format "scan enable level %-5s %4d cells (%s), fanout %d, load %.1f fF, slew %.3f ns at slow" \
    $level [llength [dict get $levels $level]] $masters $worst_fanout [expr {1000 * $worst_cap}] $worst_slew]
}

write_stage 7_2_scan_enable
