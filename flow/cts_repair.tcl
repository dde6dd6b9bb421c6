# Setup and hold repair on the clock trees, at the slow and the fast corner

source $::env(FLOW_DIR)/setup.tcl
read_stage 7_2_scan_enable

set ::clock_tree_built 1
read_constraints
tighten_crossing 5.4
set_propagated_clock [all_clocks]
set_parasitics_model
set_routing_settings
set_cell_restrictions
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup first, then hold
# The margins cover the step from placement estimates to extracted
# parasitics. The macros' inputs need about 1 ns of hold at the slow corner,
# which the hold repair meets with delay cells.
repair_design
strengthen_gate_drivers
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal

# The setup repair strings rebuffer chains on some side paths (27 buffers,
# 3.2 ns, on the receiver's row_bad crossing in run p6), so they come out
# and the last pass sizes without buffering.
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -skip_buffering

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Results
estimate_parasitics -placement
foreach corner $flow_corners {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The scan enable tree's nets are released before routing, since antenna
# repair must put diodes on them and the database refuses any new connection
# to a dont_touch net (ODB-0373). Its cells stay dont_touch, and the ECO
# rounds hold the nets again around their repairs.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [regexp {^(scan_enable_|scan_en_core$)} [$net getName]]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "scan enable: $released nets of the tree released for routing"

write_stage 7_cts
