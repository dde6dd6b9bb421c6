# Spare-cell islands for metal-only ECOs

source $::env(FLOW_DIR)/setup.tcl
read_stage 5_stitch
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Island contents
# Two rows of four cells. The lower row holds the tie-low cell and the cells
# tied low, the upper row the tie-high cell and the cells tied high, so that
# each tie cell drives exactly eight pins, the kit's fanout limit. The flop
# has its clock and reset tied low, so it sits in reset with Q at 0.
set island_rows {
  {{tielo sg13g2_tielo} {flop sg13g2_sdfrbp_1} {inv sg13g2_inv_2} {nor2 sg13g2_nor2_2}}
  {{tiehi sg13g2_tiehi} {nand2 sg13g2_nand2_2} {mux2 sg13g2_mux2_2} {a21o sg13g2_a21o_2}}
}
set tie_of_row {low high}
# The inverter's input is tied high and the AND-OR's B1 low, so that the
# AND-OR serves as AND2, OR2 and AND-OR without a change of tie, and each tie
# still drives eight pins.
set tie_swaps {inv/A high a21o/B1 low}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# One free site on each side of every cell, as the flow's placement padding
set gap [expr {2 * $site_width}]
set island_width 0
foreach row $island_rows {
  set width [expr {-$gap}]
  foreach cell $row {
    incr width [expr {[[[ord::get_db] findMaster [lindex $cell 1]] getWidth] + $gap}]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {2 * $row_height}]

# Grid
# Every kind must lie within 200 um (|dx| + |dy|) of every logic cell. In a
# square grid of pitch p the farthest point of a cell is p from its island's
# centre, the NOR2 stands 14.4 um from that centre, and we keep 5 um for
# legalization, so the pitch is at most 180 um. The grid points sit at the
# middle of equal cells that split the core.
set pitch_um 180.0
set stage_reach_um 190.0
set columns [expr {int(ceil([$core dx] / ($pitch_um * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($pitch_um * $dbu)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
puts [format "spares: grid of %d x %d points, pitch %.1f x %.1f um" $columns $grid_rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Free row pieces
# The rows are cut by the macros. For the islands the placement blockages (the
# hard halos and the soft blockages in the channels) are cut out as well. The
# legalizer keeps cells out of the macros and hard blockages only, so logic
# stays where repair put it in a channel.
set hard_keepouts {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend hard_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts [concat $hard_keepouts $keepouts]

proc free_pieces {keepouts} {
  global block
  set row_pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$kx1 <= $x0 || $kx0 >= $x1} {
          lappend cut $piece
          continue
        }
        if {$kx0 > $x0} {
          lappend cut [list $x0 $kx0]
        }
        if {$kx1 < $x1} {
          lappend cut [list $kx1 $x1]
        }
      }
      set pieces $cut
    }
    dict lappend row_pieces [$box yMin] {*}$pieces
  }
  return $row_pieces
}
set row_pieces [free_pieces $keepouts]
set legal_pieces [free_pieces $hard_keepouts]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Pieces of two adjacent rows where an island fits
set row_origin [lindex [$block getRows] 0]
set origin_x [[$row_origin getBBox] xMin]
set island_spans {}
foreach y [lsort -integer [dict keys $row_pieces]] {
  set upper [expr {$y + $row_height}]
  if {![dict exists $row_pieces $upper]} {
    continue
  }
  foreach low [dict get $row_pieces $y] {
    foreach high [dict get $row_pieces $upper] {
      set x0 [expr {max([lindex $low 0], [lindex $high 0])}]
      set x1 [expr {min([lindex $low 1], [lindex $high 1])}]
      set x0 [expr {$origin_x + int(ceil(($x0 - $origin_x) / double($site_width))) * $site_width}]
      if {$x1 - $x0 >= $island_width} {
        lappend island_spans [list $y $x0 [expr {$x1 - $island_width}]]
      }
    }
  }
}

# Lower left corner of the free island place whose centre is nearest a point
proc free_place {x y} {
  global island_spans island_width island_height site_width origin_x
  set best {}
  set best_distance {}
  foreach span $island_spans {
    lassign $span row_y x0 x1
    set left [expr {$x - $island_width / 2}]
    set left [expr {$origin_x + round(($left - $origin_x) / double($site_width)) * $site_width}]
    set left [expr {min(max($left, $x0), $x1)}]
    set distance [expr {abs($left + $island_width / 2 - $x) + abs($row_y + $island_height / 2 - $y)}]
    if {$best == {} || $distance < $best_distance} {
      set best [list $left $row_y]
      set best_distance $distance
    }
  }
  return $best
}

proc on_keepout {x y keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Islands and their cells
# The name carries the column and row of the grid point that the island
# stands for, counted from the south-west corner of the core.
set islands {}
set island_names {}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

proc add_island {column row left bottom} {
  global block island_rows tie_of_row tie_swaps gap row_orient row_height islands island_names vdd vss
  set prefix [format "spare_%02d_%02d" $column $row]
  if {[dict exists $island_names $prefix]} {
    error "spares: island $prefix placed twice"
  }
  dict set island_names $prefix 1
  set centres {}
  set tie_nets {}
  foreach tie $tie_of_row {
    dict set tie_nets $tie [odb::dbNet_create $block ${prefix}_$tie]
  }
  foreach cells $island_rows tie $tie_of_row level {0 1} {
    set y [expr {$bottom + $level * $row_height}]
    set x $left
    set net [dict get $tie_nets $tie]
    foreach cell $cells {
      lassign $cell kind master_name
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        switch [$mterm getSigType] {
          POWER { $iterm connect $vdd }
          GROUND { $iterm connect $vss }
          default {
            if {[dict exists $tie_swaps $kind/[$mterm getName]]} {
              $iterm connect [dict get $tie_nets [dict get $tie_swaps $kind/[$mterm getName]]]
            } elseif {[string match sg13g2_tie* $master_name] || [$mterm getIoType] == "INPUT"} {
              $iterm connect $net
            }
          }
        }
      }
      $inst setDoNotTouch 1
      dict set centres $kind [list [expr {$x + [$master getWidth] / 2}] [expr {$y + $row_height / 2}]]
      incr x [expr {[$master getWidth] + $gap}]
    }
  }
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
  lappend islands [list $prefix $centres]
}

set moved 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lassign [free_place $x $y] left bottom
    if {[on_keepout $x $y $keepouts]} {
      incr moved
    }
    add_island $column $row $left $bottom
  }
}
puts "spares: [llength $islands] islands on the grid, $moved of them moved off macros, halos and blockages"

# Nearest point on a row outside the macros and hard blockages, where
# legalization will take a cell that global placement or repair left on a
# macro, a halo or the pads
proc legal_point {x y} {
  global legal_pieces row_height
  set best {}
  set best_distance {}
  dict for {row_y pieces} $legal_pieces {
    set centre_y [expr {$row_y + $row_height / 2}]
    foreach piece $pieces {
      lassign $piece x0 x1
      set px [expr {min(max($x, $x0), $x1)}]
      set distance [expr {abs($px - $x) + abs($centre_y - $y)}]
      if {$best == {} || $distance < $best_distance} {
        set best [list $px $centre_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Coverage
# Logic cells are every core cell but fill, taps, diodes and the spares,
# taken where legalization will put them. While a cell lies farther than the
# stage's reach from some kind, the farthest one gets an island at the free
# place nearest to it. Such an island is named after the grid column that
# holds the cell, with rows counted on from the grid's last row. The stage's
# reach leaves 10 um of the 200 um for legalization.
set logic {}
set projected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] != "CORE" || [string match spare_* [$inst getName]]
      || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[on_keepout $x $y $hard_keepouts] || $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    lassign [legal_point $x $y] x y
    incr projected
  }
  lappend logic [list $x $y [$inst getName]]
}
puts "spares: $projected logic cells on macros, halos or outside the core taken at the nearest legal site"

# Later stages put buffers and hold cells wherever the legalizer allows, the
# soft-blocked channels included, so every 30 um of every second row outside
# the macros and hard blockages counts as a logic cell too.
set samples 0
set sample_step [expr {30 * $dbu}]
set row_index 0
foreach y [lsort -integer [dict keys $legal_pieces]] {
  if {[incr row_index] % 2} {
    continue
  }
  foreach piece [dict get $legal_pieces $y] {
    lassign $piece x0 x1
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
      lappend logic [list $x [expr {$y + $row_height / 2}] site]
      incr samples
    }
  }
}
puts "spares: $samples free row sites taken as logic cells"
set kinds {flop inv nor2 nand2 mux2 a21o}
set reach [expr {$stage_reach_um * $dbu}]

# nearest distance of each kind from a point, over the given islands
proc kind_distances {x y candidates} {
  global kinds reach
  set far [expr {2 * $reach}]
  set nearest [lrepeat [llength $kinds] $far]
  foreach island $candidates {
    set centres [lindex $island 1]
    lassign [dict get $centres flop] cx cy
    if {abs($cx - $x) + abs($cy - $y) > $far} {
      continue
    }
    set index 0
    foreach kind $kinds {
      lassign [dict get $centres $kind] kx ky
      set distance [expr {abs($kx - $x) + abs($ky - $y)}]
      if {$distance < [lindex $nearest $index]} {
        lset nearest $index $distance
      }
      incr index
    }
  }
  return $nearest
}

proc max_of {values} {
  return [tcl::mathfunc::max {*}$values]
}

set uncovered {}
foreach cell $logic {
  lassign $cell x y name
  set distances [kind_distances $x $y $islands]
  if {[max_of $distances] > $reach} {
    lappend uncovered [list $x $y $name $distances]
  }
}
puts "spares: [llength $uncovered] logic cells out of reach of the grid's islands"

set added 0
while {[llength $uncovered] > 0} {
  set worst [lindex $uncovered 0]
  foreach entry $uncovered {
    if {[max_of [lindex $entry 3]] > [max_of [lindex $worst 3]]} {
      set worst $entry
    }
  }
  lassign $worst x y name distances
  lassign [free_place $x $y] left bottom
  set column [expr {int(($x - [$core xMin]) / $pitch_x)}]
  set row $grid_rows
  while {[dict exists $island_names [format "spare_%02d_%02d" $column $row]]} {
    incr row
  }
  puts [format "spares: %s at (%.1f, %.1f) is %.1f um from a spare, island %02d_%02d added" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[max_of $distances] / double($dbu)}] $column $row]
  add_island $column $row $left $bottom
  incr added
  if {$added > 80} {
    error "spares: more than 80 islands added for coverage"
  }
  set new_island [list [lindex $islands end]]
  set still {}
  foreach entry $uncovered {
    lassign $entry x y name distances
    set distances [lmap old $distances new [kind_distances $x $y $new_island] {expr {min($old, $new)}}]
    if {[max_of $distances] > $reach} {
      lappend still [list $x $y $name $distances]
    }
  }
  set uncovered $still
}

set cell_count 0
set area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr cell_count
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
puts [format "spares: %d islands (%d added for coverage), %d cells, %.0f um2, %d logic cells within %.0f um" \
  [llength $islands] $added $cell_count [expr {$area / $dbu / $dbu}] [llength $logic] $stage_reach_um]

write_stage 5_spare
