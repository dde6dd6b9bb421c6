# Detailed placement

source $::env(FLOW_DIR)/setup.tcl
read_stage 5_spare
read_constraints
tighten_crossing 5.4
set_parasitics_model
set_cell_restrictions

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Spare cells stay where this legalization put them, so that every later
# detailed placement works around them.
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr spare_count
  }
}
puts "dplace: $spare_count spare cells locked"

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 6_dplace
