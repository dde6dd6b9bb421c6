# Views and settings shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(BUILD_DIR)
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

proc read_physical_views {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# Setup is judged at the slow corner, so the stages time against its views alone.
proc read_timing_views {} {
  global platform_dir sram_dir sram_masters
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

proc read_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_timing_views
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Signal routing stays on Metal1 to Metal5; the grid owns TopMetal1 and TopMetal2.
proc set_routing_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Pads, flops without both outputs and the platform's own exclusions stay out of repair.
proc set_cell_restrictions {} {
  set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}]
}
