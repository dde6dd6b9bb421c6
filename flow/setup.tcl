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

# Corners
# Setup binds at the slow corner and hold at the fast one, so the stages time
# both. FLOW_CORNERS can add typ, which sign-off also judges. The macros' fast
# view is characterized at -55 C, the cells' at -40 C.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
}

proc read_timing_views {} {
  global platform_dir sram_dir sram_masters corner_views flow_corners
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    lassign [dict get $corner_views $corner] cells pads macros
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pads.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$macros.lib
    }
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

# Wire model
# The platform's wire model reads Metal5 at 0.086 fF/um, where the kit's
# extraction finds 0.20, so repair sized long nets for a third of their load.
# The model is fitted to an extracted routed database (flow/fit_rc.py).
source $::env(FLOW_DIR)/rc_calibrated.tcl

proc set_parasitics_model {} {
  global flow_corners
  foreach corner $flow_corners {
    set_wire_model_$corner -corner $corner
  }
}

# Routed parasitics
# The kit's OpenRCX rules with the technology LEF's cut resistances, extracted
# once at nominal and scaled per corner by the wire capacitance factors that
# the model above carries. OpenRCX writes no net that has no detailed wires
# (a net that an ECO round added or changed), and OpenSTA would time such a
# net on its pin loads alone. Given the prefix of a global-route estimate
# (flow/estimate.tcl), every such net takes its estimate instead.

proc extract_routed {name {estimate ""}} {
  global build_dir flow_corners wire_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal $build_dir/$name.spef
  write_spef $nominal
  foreach corner $flow_corners {
    set scale [dict get $wire_scale $corner]
    set scaled $build_dir/${name}_$corner.spef
    set in [open $nominal]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $out $line
    }
    close $in
    if {$estimate != ""} {
      append_estimate $out ${estimate}_$corner.spef $scale
    }
    close $out
    read_spef -corner $corner $scaled
  }
}

# Estimated nets into an extracted SPEF
# The estimate counts in pF and kohm at the corner. The extracted file counts
# in ohm, and its capacitance unit carries the corner's factor, so each value
# is converted on the way. Routed nets in the estimate keep their extraction,
# and a net without wires that the estimate lacks stops the stage. Port nets
# meet their pads by abutment and have no wires.
proc append_estimate {out file scale} {
  set block [ord::get_db_block]
  set in [open $file]
  set section ""
  set nets 0
  set skipped 0
  set keep 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net_name total]} {
      # The database keeps the backslash of an escaped bus bit but not of
      # other characters, and SPEF escapes both.
      set net NULL
      foreach candidate [list $net_name [regsub -all {\\([^][])} $net_name {\1}] [string map {\\ {}} $net_name]] {
        set net [$block findNet $candidate]
        if {$net != "NULL"} {
          break
        }
      }
      if {$net == "NULL"} {
        error "flow: net $net_name of [file tail $file] is not in the database"
      }
      set keep [expr {[$net getWire] == "NULL"}]
      if {$keep} {
        incr nets
        puts $out ""
        puts $out "*D_NET $net_name [expr {$total / $scale}]"
      } else {
        incr skipped
      }
      continue
    }
    if {!$keep} {
      continue
    }
    switch -glob -- $line {
      {\*CAP} - {\*RES} - {\*CONN} {
        set section $line
        puts $out $line
      }
      {\*END} {
        puts $out $line
        set keep 0
      }
      {} {}
      default {
        set fields [split $line]
        set value [lindex $fields end]
        switch -- $section {
          *CAP { lset fields end [expr {$value / $scale}] }
          *RES { lset fields end [expr {$value * 1000.0}] }
        }
        puts $out [join $fields]
      }
    }
  }
  close $in
  puts "flow: $nets nets without detailed wires taken from [file tail $file], $skipped routed nets left to extraction"
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] == "NULL"
        && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0} {
      incr unrouted
    }
  }
  if {$unrouted != $nets} {
    error "flow: $unrouted nets without detailed wires, [file tail $file] estimates $nets"
  }
}

# The link clock is divided from the core clock, and with several corners in
# one session OpenSTA gives it the slow corner's latency up to the divider at
# every corner. Hold of every path that it or the forwarded clock captures
# then reads up to 2 ns short at typ and fast, and repair would delay the
# lanes by as much. Those paths stay out of hold repair in the flow. Sign-off
# judges them one corner at a time.
proc read_constraints {} {
  global flow_corners
  read_sdc $::env(SDC_FILE)
  if {[llength $flow_corners] > 1} {
    set_false_path -hold -to [get_clocks {clk_link clk_link_out}]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Receiver crossing in the flow
# The specification bounds the clk_adc to clk_core paths at 6 ns. The worst of
# them run from the FIFO head's flags through the emit logic to the enables of
# the 64 rx_data flops, spread over 2 mm along the ADC pads, and detailed
# routing took 0.35 ns from what the tree stage read (run s6: +0.19 ns at the
# tree, -0.16 ns at sign-off). The stages before the ECO repair them against
# a tighter bound, the ECO against 0.2 ns less than the limit; the final
# report reads the specification's bound. Shift mode has no clk_adc.
proc tighten_crossing {bound} {
  if {[llength [get_clocks -quiet {clk_adc clk_core}]] < 2} {
    return
  }
  set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
  puts "flow: clk_adc to clk_core crossing repaired against $bound ns"
}

# Rebuffer chains
# Setup repair can string dozens of rebuffer cells in a row on one path and
# then stop there: the release build of 51435eb had 36 in a row, 3.8 ns,
# between the receiver FIFO and row_bad. Cells of such chains (a rebuffer
# driving only another) are removed before the repairs, which then work on
# the plain net. Removed inside an incremental global route, they crashed the
# next repair (signal 11), so the ECO removes them before its incremental
# route, and the tree stage after its own setup repair, where they first
# appear (70 chained cells in the tree stage of run p6).
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set chained [lsort -unique $chained]
  puts "eco: [llength $chained] rebuffer cells of chains removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}[lmap name $chained {sta::find_instance $name}]
  }
}

# Pads, flops without both outputs and the platform's own exclusions stay out of repair.
proc set_cell_restrictions {} {
  set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}]
}

# Buffers of drive 1 and 2 into clock gates
# The gate copies of one enable stand at their leaves all over the core, so
# their enable and test enable nets are long. In run r1 a fanout buffer of
# drive 1 left by repair drove five copies' GATE pins and 143 fF after the
# last route, at 0.91 ns of slew, and their gating checks missed setup by up
# to 0.153 ns at slow. Every such buffer becomes an sg13g2_buf_4.
proc strengthen_gate_drivers {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "sg13g2_slgcp_1"} {
      continue
    }
    foreach pin {GATE SCE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net == "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && [[$cell getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
          replace_cell [$cell getName] sg13g2_buf_4
          incr count
        }
      }
    }
  }
  puts "flow: $count buffers into clock gates made sg13g2_buf_4"
}
