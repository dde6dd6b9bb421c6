# ECO repair on the routed database, one mode at a time: slew, capacitance,
# hold and setup of what the ECO added. Repair may size any cell and put
# buffers on nets, and legalisation moves only its new cells. Keeping every
# cell of release 1.2 as it was stopped repair_design at the first net whose
# loads it could not split (RSZ-3006), with the new high-fanout nets still
# unbuffered and func setup at -3.8 ns.
# ECO_MODE names the mode, ECO_INPUT and ECO_OUTPUT the databases,
# ECO_SETUP_MARGIN the setup margin (0.1 ns unless given) and ECO_HOLD_MARGIN
# the hold margin (0.05 ns unless given).

source $::env(FLOW_DIR)/setup.tcl
set mode $::env(ECO_MODE)
set name $::env(ECO_OUTPUT)
read_stage $::env(ECO_INPUT)
set ::env(SDC_FILE) [file dirname $::env(FLOW_DIR)]/constraints/$mode.sdc
set ::clock_tree_built 1
read_constraints
tighten_crossing 5.8
set_propagated_clock [all_clocks]
set_parasitics_model
set_routing_settings
set_cell_restrictions
set block [ord::get_db_block]

proc report_corners {label} {
  global flow_corners mode
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts [format "eco repair %s: %-5s %-5s setup %7.3f ns  hold %7.3f ns" $label $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Fill goes out for the repair's new cells.
remove_fillers

# Extracted wires, or with ECO_PARASITICS=placement the calibrated wire model
# for every net: on extracted wires the setup round after a route could only
# resize, since rebuffering found no global route for its nets (RSZ-0075),
# and it stopped at -0.347 ns from -2.58.
#
# On extracted wires the nets that repair adds or changes are estimated on the
# calibrated wire model: the model's estimate comes first, and the extracted
# parasitics then replace it on every routed net. Without the estimate such
# nets counted with no wire at all, and in a trial the last setup round put an
# sg13g2_buf_1 on a clock gate enable net of eight gates that read 198 fF and
# 1.14 ns once routed (+0.132 ns at slow before the route, -0.295 after).
estimate_parasitics -placement
if {!([info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) == "placement")} {
  extract_routed ${name}_before
}
report_corners before
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -congestion_iterations 50
global_route -start_incremental
set setup_margin 0.1
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
# ECO_STEPS chooses among design, setup and hold (all three unless given).
set steps {design setup hold}
if {[info exists ::env(ECO_STEPS)]} {
  set steps $::env(ECO_STEPS)
}
set repairs [dict create \
  design [list repair_design -slew_margin 20 -cap_margin 20] \
  setup [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal] \
  hold [list repair_timing -hold -hold_margin $hold_margin]]
foreach step $steps {
  set repair [dict get $repairs $step]
  if {[catch $repair message]} {
    puts "eco repair: [lindex $repair 0] [lindex $repair 1] stopped: $message"
  }
}
report_corners repaired

# The start cells, release 1.2's cells that the transplant kept, may change
# size but never move (the plan's rule and sign-off's frozen placement).
# One that repair made wider goes back to its old size where it now overlaps
# another start cell or a fixed cell; cells that the ECO added make room.
# In the first release run the last round let 23 upsized start cells move
# instead, which the frozen check counted.
set start_cells {}
set listing [open $build_dir/start_cells.txt]
foreach line [split [string trim [read $listing]] "\n"] {
  dict set start_cells $line 1
}
close $listing
# Each start cell that had to go back is then kept at its old size, and
# repair runs again with every other cell free, so that it can size a
# neighbour on the path that has room or buffer instead; new overlaps go back
# in turn, for at most four passes. In the last round of the first run the
# returned cells took setup from +0.127 to -0.746 ns at slow; in a trial a
# second pass with every start cell kept left setup at -0.026 ns, where the
# first pass had reached +0.202.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc restore_overlaps {} {
  global block start_cells before_insts pinned row_spans
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED} && [[$inst getMaster] getType] != "CORE_SPACER"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getPlacementStatus]]
    }
  }
  set restored 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $start_cells $inst_name]} {
      continue
    }
    set old_master [lindex [dict get $before_insts $inst_name] 0]
    if {[[$inst getMaster] getName] == $old_master} {
      continue
    }
    set box [$inst getBBox]
    # a cell that now reaches past the end of its row (at a macro's cut-out)
    # counts as overlapping
    set inside 0
    foreach segment [dict get $row_spans [$box yMin]] {
      lassign $segment x0 x1
      if {$x0 <= [$box xMin] && [$box xMax] <= $x1} {
        set inside 1
      }
    }
    set others [dict get $rows [$box yMin]]
    if {!$inside} {
      set others [list [list [$box xMin] [$box xMax] {} FIXED]]
    }
    foreach other $others {
      lassign $other x0 x1 other_name other_status
      if {$other_name != $inst_name && ([dict exists $start_cells $other_name] || $other_status == "FIXED")
          && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        if {![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend pinned $inst
        }
        incr restored
        break
      }
    }
  }
  return $restored
}

set pinned {}
for {set pass 1} {1} {incr pass} {
  set restored [restore_overlaps]
  puts "eco repair: $restored resized start cells back to their old size"
  report_corners "restored $pass"
  if {$restored == 0 || $pass > 4} {
    break
  }
  foreach step $steps {
    if {$step == "design"} {
      continue
    }
    set repair [dict get $repairs $step]
    if {[catch $repair message]} {
      puts "eco repair: pass $pass [lindex $repair 1] stopped: $message"
    }
  }
  report_corners "pass $pass"
}
foreach inst $pinned {
  $inst setDoNotTouch 0
}

# Legalisation of the repair's cells: every start cell is locked, whatever its
# size, and the cells that the ECO added may move. With the ECO's cells of
# earlier rounds locked too, an upsized start cell that overlapped one of them
# stopped legalisation (DPL-0033) in a trial.
set status {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  dict set status $inst_name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $start_cells $inst_name]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 0 -right 0
# Only the round's new and resized cells get a free site on each side; the
# ECO's cells of earlier rounds may move but take no padding, which moved
# most of them in a trial (1,609 nets lost their wires).
set moving {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && (![dict exists $before_insts $inst_name]
      || [lindex [dict get $before_insts $inst_name] 0] != [[$inst getMaster] getName])} {
    lappend moving [sta::find_instance $inst_name]
  }
}
if {[llength $moving] > 0} {
  set_placement_padding -instances $moving -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $moving -left 0 -right 0
  # Where the padding leaves no room (six overlaps in the first func round),
  # the new cells are placed again without it.
  if {[catch check_placement]} {
    detailed_placement
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement

# Nets whose pins changed lose their wires, for the next round and the route
set changed_nets 0
foreach net [$block getNets] {
  set net_name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {![dict exists $before_nets $net_name] || [dict get $before_nets $net_name] != $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before_insts [$inst getName]]
          || [list [[$inst getMaster] getName] {*}[$inst getLocation]] != [dict get $before_insts [$inst getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed_nets
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before_insts]}]
puts "eco repair: $mode, $added cells added, $changed_nets nets lost their wires"
global_route -end_incremental
global_connect
write_stage $name
