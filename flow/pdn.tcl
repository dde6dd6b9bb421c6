# Core power grid; pad_straps.tcl joins it to the supply pads

source $::env(FLOW_DIR)/setup.tcl
read_stage 3_scan
set block [ord::get_db_block]
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# Core ring
# 10 um lines carry the 58 mA of one side at a third of the TopMetal limits;
# as they are wider than 5 um, the two nets stand 5 um apart (TM2.bR).
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {5.0 5.0}

# Rails and straps
# TopMetal2 straps stay at 5 um so that TM2.bR never applies between them.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 100.0 -spacing 44.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 100.0 -spacing 45.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Horizontal
# Metal5 stripes cross them and climb to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {10.0 10.0 10.0 10.0} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage 4_grid
