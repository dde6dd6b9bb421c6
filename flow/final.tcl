# Final database and DEF

source $::env(FLOW_DIR)/setup.tcl
read_stage 9_6_electrical
read_constraints
set_parasitics_model
set block [ord::get_db_block]

# Open rows
# Fill cells stay only in short gaps, where they keep the wells of their
# neighbours whole. Longer runs are removed, so that the GDS fill can put
# Activ and GatPoly there: the die needs 15% GatPoly, which the cells and
# macros alone do not reach.
set dbu [$block getDefUnits]
set longest_kept [expr {10 * $dbu}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set removed 0
proc remove_run {run} {
  global removed
  foreach inst $run {
    odb::dbInst_destroy $inst
    incr removed
  }
}
dict for {y cells} $rows {
  set run {}
  set run_start 0
  set run_end -1
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x width inst
    if {$x != $run_end} {
      if {$run_end - $run_start >= $longest_kept} {
        remove_run $run
      }
      set run {}
      set run_start $x
    }
    lappend run $inst
    set run_end [expr {$x + $width}]
  }
  if {$run_end - $run_start >= $longest_kept} {
    remove_run $run
  }
}
puts "final: $removed fill cells removed from runs of 10 um and more"
source $::env(FLOW_DIR)/notch_fill.tcl

# Signal ports
# The bond pads carry the ports' pins on TopMetal2, above the signal layers.
# The bond pad's pin reaches down to Metal2, so each signal pin moves to
# Metal5 on the same rectangle; the supply pins stay on TopMetal2.
set top_signal_layer [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal_layer getRoutingLevel]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes == ""} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $top_signal_layer {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "final: $moved signal pins moved to Metal5"

global_connect

# Supply pins that global_connect left open
# global_connect passes over cells kept from repair (set do-not-touch), so the
# 83 buffers at the macro outputs had no supply net in run s8 (sign-off's grid
# check: 166 supply pins on no net). Every core cell's open supply pin joins
# VDD or VSS here, and the count is printed.
set supply_joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      continue
    }
    switch [[$iterm getMTerm] getSigType] {
      POWER { set supply VDD }
      GROUND { set supply VSS }
      default { continue }
    }
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet $supply]
    $inst setDoNotTouch $kept
    incr supply_joined
  }
}
puts "final: $supply_joined open supply pins joined to VDD or VSS"
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set antenna_nets [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
puts "final: $antenna_nets nets with antenna violations"

set fill 0
set diodes 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    CORE_SPACER { incr fill }
    CORE_ANTENNACELL { incr diodes }
  }
}
puts "final: [llength [$block getInsts]] instances, $fill fill cells, $diodes diodes"

write_db $build_dir/final.odb
write_def $build_dir/final.def
# The netlist for simulation leaves out the cells that have no function:
# fill, I/O fill, corners and bond pads.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_Filler* [$master getName]]
        || [$master getName] in {sg13g2_Corner bondpad_70x70}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Timing from the extracted wires
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_routed final
foreach corner $flow_corners {
  set scene [sta::find_scene $corner]
  puts [format "final: %s setup %.3f ns hold %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_tns
