# Global placement and electrical repair

source $::env(FLOW_DIR)/setup.tcl
read_stage 4_pdn
read_constraints
set_parasitics_model
set_routing_settings
set_cell_restrictions

# The cells take about a quarter of the free core, so the target density packs
# each unit's logic together instead of spreading it over the bands.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1 -skip_io

# Slew, capacitance and the fanout limit of 8
# Wires over 300 um are buffered: an unbuffered 500 um net costs 1.5 ns behind a
# small gate at the slow corner.
estimate_parasitics -placement
repair_design -max_wire_length 300
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Setup repair
# repair_design buffers long nets with small cells, which leaves the slow
# corner several nanoseconds short until the drivers are sized.
repair_timing -setup -repair_tns 100 -setup_margin 0.05
global_connect

write_stage 5_place
