# Macro placement in the bands of the floorplan

source $::env(FLOW_DIR)/setup.tcl
read_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find the macros
# Each role is found by its master and the wrapper in its instance path, with
# the index that the path ends in.
proc find_macros {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set ped [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist {u_ped[./]u_bank_([0-3])[./]u_macro$}]
set rowbuf [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist {u_rowbuf[./]u_macro_([01])$}]
set ring [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist {u_ring[./]u_macro_([01])$}]
set fifo [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist {u_fifo[./]u_macro_([01])$}]
foreach {role macros count} [list pedestal $ped 4 "row buffer" $rowbuf 2 ring $ring 2 fifo $fifo 2] {
  if {[dict size $macros] != $count} {
    error "found [dict size $macros] $role macros, expected $count"
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    incr macro_count
  }
}
if {$macro_count != 10} {
  error "the netlist holds $macro_count macros, expected 10"
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of [dict get $ped 0]] ped_width ped_height
lassign [size_of [dict get $rowbuf 0]] rowbuf_width rowbuf_height
lassign [size_of [dict get $ring 0]] ring_width ring_height

# Bands
# The height left beside the macro stack is shared out from south to north:
# receiver band, common-mode band, frame band, link band.
set min_channel 80.0
set pair_channel 100.0
set row_height 3.78
set free_height [expr {$core_height - $ped_height - $rowbuf_height - $ring_height}]
set receiver_band [expr {0.25 * $free_height}]
set cm_band [expr {0.20 * $free_height}]
set frame_band [expr {0.35 * $free_height}]
set link_band [expr {$free_height - $receiver_band - $cm_band - $frame_band}]
foreach band {receiver_band cm_band frame_band link_band} {
  if {[set $band] < $min_channel} {
    error [format "%s is %.1f um, less than the %.0f um channel" $band [set $band] $min_channel]
  }
}

proc snap_x {x} {
  return [expr {floor($x / 0.48 + 1e-9) * 0.48}]
}

proc snap_y {y} {
  global row_height
  return [expr {floor($y / $row_height + 1e-9) * $row_height}]
}

# Every macro has its pins on the lower edge, so R0 faces them south: the
# pedestal banks to the receiver band and the others to the band below them.
proc put {inst x y} {
  global core_x0 core_y0
  set x [expr {$core_x0 + [snap_x $x]}]
  set y [expr {$core_y0 + [snap_y $y]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts [format "macros: %-44s %-34s (%.2f, %.2f) R0" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# Pedestal banks across the south, the outer ones flush with the core edges
set ped_y [snap_y $receiver_band]
set ped_channel [expr {($core_width - 4 * $ped_width) / 3}]
if {$ped_channel < $min_channel} {
  error [format "pedestal channels of %.1f um, less than %.0f um" $ped_channel $min_channel]
}
for {set i 0} {$i < 4} {incr i} {
  set x [expr {$i == 3 ? $core_width - $ped_width : $i * ($ped_width + $ped_channel)}]
  put [dict get $ped $i] $x $ped_y
}

# Row buffer centred over the channel between pedestal banks 1 and 2, where
# the corrected pixels come up from the subtract stage
set rowbuf_y [expr {$ped_y + $ped_height + $cm_band}]
set rowbuf_x [expr {($core_width - 2 * $rowbuf_width - $pair_channel) / 2}]
put [dict get $rowbuf 0] $rowbuf_x $rowbuf_y
put [dict get $rowbuf 1] [expr {$rowbuf_x + $rowbuf_width + $pair_channel}] $rowbuf_y

# Top row, east to west: the hit ring over the east half of the row buffer,
# then the FIFO under the lane pads. Both pairs keep the order low, high, so
# the copy moves every bit the same distance.
set ring_y [expr {$core_height - $link_band - $ring_height}]
set top_row [expr {[info exists ::env(TOP_ROW_ORDER)] ? $::env(TOP_ROW_ORDER) : "fifo0 fifo1 ring0 ring1"}]
set x [expr {$core_width - 4 * $ring_width - 3 * $pair_channel}]
if {$x < $min_channel} {
  error [format "%.1f um left at the west end of the top row, less than %.0f um" $x $min_channel]
}
foreach name $top_row {
  regexp {^(fifo|ring)([01])$} $name -> role index
  put [dict get [set $role] $index] $x $ring_y
  set x [expr {$x + $ring_width + $pair_channel}]
}

# Halos and channels
# A hard halo keeps cells off the macro edges and the grid's via stacks. The
# channels between macros that stand side by side get soft blockages, so only
# buffers and hold cells land there.
set halo 10.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst
    $inst setPlacementStatus FIRM
  }
}
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round(max($x0 - $halo, $core_x0) * $dbu)}] [expr {round(max($y0 - $halo, $core_y0) * $dbu)}] \
    [expr {round(min($x1 + $halo, $core_x1) * $dbu)}] [expr {round(min($y1 + $halo, $core_y1) * $dbu)}]]
}
foreach left $macros {
  lassign [box_of $left] lx0 ly0 lx1 ly1
  foreach right $macros {
    lassign [box_of $right] rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if {$gap > 0 && $gap < 200 && $ly0 == $ry0} {
      set y1 [expr {min($ly1, $ry1)}]
      set blockage [odb::dbBlockage_create $block \
        [expr {round(($lx1 + $halo) * $dbu)}] [expr {round($ly0 * $dbu)}] \
        [expr {round(($rx0 - $halo) * $dbu)}] [expr {round($y1 * $dbu)}]]
      $blockage setSoft
    }
  }
}

# Rows under the macros and their halos are cut so that no cell lands there.
cut_rows -halo_width_x $halo -halo_width_y $halo

write_stage 2_macros
