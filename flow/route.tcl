# Global route, antenna repair, fill and detailed route

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(ROUTE_INPUT)

# The tree exists, so the repairs below time propagated clocks. Until run q1
# this stage read ideal clocks, which left the repair blind to skew.
set ::clock_tree_built 1
read_constraints
tighten_crossing 5.4
set_propagated_clock [all_clocks]
set_parasitics_model
set_routing_settings
set_cell_restrictions
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

# Diodes at the macros
# The SRAM LEFs carry no gate area, so check_antennas cannot see a long wire
# into a macro pin or from a macro output into a gate. Every such net gets an
# sg13g2_antennanp next to the pin at the far end of the wire from its driver.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diode_count]
  incr diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [is_tie_net $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMin] - 20 * $dbu}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] != "BLOCK"} {
          set location [[$load getInst] getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "route: $diode_count diodes at macro pins"
detailed_placement
global_connect
check_placement

# Global route
# The SRAMs leave only Metal5 over them, shared with their grid stripes.
global_route -congestion_iterations 50 -verbose \
  -guide_file $build_dir/route.guide \
  -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Repair on global-route parasitics
# Routed nets run longer than placement estimated. The first routed sign-off
# found weak gates driving up to 184 fF with slews of several nanoseconds and
# setup misses behind them, so slew, capacitance, fanout, setup and hold are
# repaired again here and the changed nets are routed incrementally.
# Detailed routing lost up to 0.7 ns against the global routes on the common-
# mode unit's paths in run p4, so setup is repaired here with 0.3 ns to spare.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Floorplan and tree trials stop here (ROUTE_STOP=global), where they are
# judged.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) == "global"} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max
  report_clock_latency
  write_stage 8_1_groute
  exit
}

# Antennas before detailed route
repair_antennas -iterations 5 -ratio_margin 20
check_placement

# Fill
# Decap cells break M1.b on this kit, so only plain fill cells are used. They go
# in before detailed route, where the router sees their rails.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
# The layers come from set_routing_layers (Metal2 to Metal5); Metal1 serves
# the pins.
set route_args [list -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args

# Antennas after detailed route
# A diode needs free sites, so the fill comes out around each repair round.
set round 0
while {[check_antennas -report_file $report_dir/antenna_$round.rpt] > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/antenna.rpt
global_connect

write_stage 8_route
