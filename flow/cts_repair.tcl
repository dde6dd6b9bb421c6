# Setup and hold repair on the clock trees, at the slow and the fast corner

source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/7_1_tree.odb

# Corners
# Setup binds at the slow corner and hold at the fast one. The macros' fast
# view is characterized at -55 C, the cells' at -40 C.
define_corners slow fast
foreach {corner cells pads macros} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  read_liberty -corner $corner $platform_dir/lib/$pads.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$macros.lib
  }
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_routing_settings
set_cell_restrictions
estimate_parasitics -placement

# The forwarded link clock takes the slow corner's latency up to the divider
# at the fast corner too, when both corners share a session. Its hold against
# lnk_data then reads several nanoseconds short, and repair would delay the
# lanes by as much, so the link outputs are left out of hold repair here and
# judged one corner at a time.
set_false_path -hold -to [get_ports {lnk_data[*]}]

# scan_en is held by case analysis in every sign-off mode and is free here
# only so that the scan data paths get hold repair. Its own paths to the SCE
# pins are never timed at sign-off, so they are cut, or hold repair would
# delay the enable of every flop.
set_false_path -from [get_ports scan_en]

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup first, then hold
# The margins cover the step from placement estimates to extracted
# parasitics. The macros' inputs need about 1 ns of hold at the slow corner,
# which the hold repair meets with delay cells.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Results
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 7_cts
