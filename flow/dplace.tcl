# Detailed placement

source $::env(FLOW_DIR)/setup.tcl
read_stage 5_stitch
read_constraints
tighten_crossing 5.4
set_parasitics_model
set_cell_restrictions

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 6_dplace
