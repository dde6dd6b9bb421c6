# Floorplan: die and core from the pad ring and the netlist, then the pad ring

source $::env(FLOW_DIR)/setup.tcl
read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design dhp_chip
set block [ord::get_db_block]

# Synthesis buffers
# ABC leaves about one buffer for every four cells. They go here, and
# repair after placement buffers what the wires need.
remove_buffers
set dbu [$block getDefUnits]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Measured area
# Every flop becomes an sg13g2_sdfrbp_1 before placement, so the core is sized
# for the scan netlist rather than the synthesized one.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[regexp {^sg13g2_dfrbpq?_[12]$} [$master getName]]} {
      set area $scan_area
      incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die width from the south edge
# Each side of the ring is 320 um deep: 70 um for the seal ring, the 70 um bond
# pad, then the 180 um I/O cell. Behind it 35 um take the core ring.
set ring_depth 320.0
set ring_margin 35.0
set pad_pitch 100.0
set south_pad_count 36
set die_width [expr {2 * $ring_depth + $south_pad_count * $pad_pitch}]
set core_x0 [snap_up [expr {$ring_depth + $ring_margin}] 0.48]
set core_width [snap_down [expr {$die_width - 2 * $core_x0}] 0.48]

# Core height
# The outline was fixed at RTL freeze from 52% utilization of the frozen
# netlist: 291 rows, a core of 1099.98 um and a die of 1810.62 um. It stays
# there, so that later netlist changes raise the utilization instead of the
# die (the release build of 51435eb grew the die by two rows).
set row_height 3.78
set core_height [expr {291 * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set core_y0 [snap_up [expr {$ring_depth + $ring_margin}] 0.42]
set die_height [expr {2 * $core_y0 + $core_height}]

puts [format "floorplan: %d flops, cells %.0f um2 with scan, macros %.0f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad order
# Lists run west to east on the north and south edges and south to north on
# the east and west edges, as in the interface's pad order.
proc bits {name from to} {
  set pads {}
  set step [expr {$from > $to ? -1 : 1}]
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend pads ${name}_$i
  }
  return $pads
}
set pad_order(IO_SOUTH) [concat [bits adc_data 31 16] iovss_s adc_strobe adc_clk iovdd_s [bits adc_data 15 0]]
set pad_order(IO_NORTH) [concat vdd_n0 vss_n0 iovdd_n [bits lnk_data 0 5] lnk_clk core_clk cmd_in iovss_n vss_n1 vdd_n1]
set pad_order(IO_WEST) {vdd_w0 vss_w0 iovdd_w rst_n test_mode iovss_w vss_w1 vdd_w1}
set pad_order(IO_EAST) {vdd_e0 vss_e0 iovdd_e scan_en bist_en iovss_e vss_e1 vdd_e1}

# Supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Pad ring
set io_length 180.0
set io_offset [expr {$ring_depth - $io_length}]
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# The south edge sets the pitch. The other edges spread their pads evenly over
# the same length, which keeps the supply pads apart.
set edge_length(IO_SOUTH) [expr {$die_width - 2 * $ring_depth}]
set edge_length(IO_NORTH) $edge_length(IO_SOUTH)
set edge_length(IO_WEST) [expr {$die_height - 2 * $ring_depth}]
set edge_length(IO_EAST) $edge_length(IO_WEST)
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
  set count [llength $pad_order($row)]
  set pitch [expr {$edge_length($row) / $count}]
  set index 0
  foreach pad $pad_order($row) {
    set inst [$block findInst u_pad_$pad]
    if {$inst == "NULL"} {
      error "pad u_pad_$pad of the pad order is not in the netlist"
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set left [expr {$ring_depth + ($index + 0.5) * $pitch - $width / 2}]
    place_pad -row $row -location [snap_down $left 1.0] u_pad_$pad
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    error "pad [$inst getName] is not in the pad order"
  }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells $pad_cells]
remove_io_rows


# Settings for the later stages and the floorplan check
set settings [open $build_dir/floorplan.json w]
puts $settings [format {{"die": [%.3f, %.3f], "core": [%.3f, %.3f, %.3f, %.3f], "cell_area_um2": %.1f, "macro_area_um2": %.1f, "utilization": %.2f, "pad_pitch_um": %.1f, "flops": %d, "pad_order": {"south": "%s", "north": "%s", "west": "%s", "east": "%s"}}} \
  $die_width $die_height $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}] \
  $cell_area $macro_area $utilization $pad_pitch $flop_count \
  $pad_order(IO_SOUTH) $pad_order(IO_NORTH) $pad_order(IO_WEST) $pad_order(IO_EAST)]
close $settings

write_stage 1_floorplan
