# Kit views of the sign-off corners

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Cell, pad and SRAM Liberty of each corner. The SRAMs have their fast view at -55 C only.
set corner_views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner_liberty {corner} {
  global corner_views kit_dir platform_dir sram_masters
  lassign [dict get $corner_views $corner] cells pads sram
  read_liberty $platform_dir/lib/$cells.lib
  read_liberty $kit_dir/sg13g2_io/lib/$pads.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram.lib
  }
}

proc read_kit_lef {} {
  global kit_dir platform_dir sram_masters
  foreach name {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
    read_lef $platform_dir/lef/$name.lef
  }
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
}
