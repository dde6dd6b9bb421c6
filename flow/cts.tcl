# Clock tree synthesis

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
# most 8 sinks within 100 um, and the trunk is buffered every 200 um. Non-default
# rules are left off, since timing repair after the tree stops on them
# (ODB-0445).
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none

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
