# Fill cells that close well and implant notches across rows, sourced by final.tcl

# Cells draw their n-well and pSD past their sides, by 0.24 um and by 0.07 to
# 0.24 um. Where a cell ends in one row and the next cell of the row above or
# below starts one or two sites further on, with open sites between, these
# layers of the two cells stop short of each other: n-well 0.48 um apart
# across a VDD edge (NW.b wants 0.62 um), pSD as little as 0.17 um apart across
# a VSS edge (pSD.b wants 0.31 um). The open sites come from the removal of
# long fill runs, so we put fill back there, in the row whose cell ends first.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round(0.96 * $dbu)}]
set fill_masters {}
foreach name {sg13g2_fill_2 sg13g2_fill_1} {
  lappend fill_masters [[ord::get_db] findMaster $name]
}

# Row lines by their edges
# Rows cut by macros share a line.
set orients {}
set edge_lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {[dict exists $orients $y]} {
    continue
  }
  dict set orients $y [$row getOrient]
  dict lappend edge_lines $y $y
  dict lappend edge_lines [$box yMax] $y
}

# Row pieces of each line, since macros cut the rows
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}

proc in_row {x width y} {
  global row_pieces
  foreach piece [dict get $row_pieces $y] {
    if {$x >= [lindex $piece 0] && $x + $width <= [lindex $piece 1]} {
      return 1
    }
  }
  return 0
}

# Occupied stretches of each line
# A row meets two edges, so each fill cell joins its row's stretches at once,
# or the opening would be filled again from the other edge.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $orients [$box yMin]]} {
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc merged_spans {y} {
  global spans
  set merged {}
  if {![dict exists $spans $y]} {
    return $merged
  }
  foreach span [lsort -integer -index 0 [dict get $spans $y]] {
    lassign $span x0 x1
    if {$merged != "" && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Openings between a stretch end in one line and a stretch start in the other
# A fill cell can bring its row's end within reach of a cell on the row's
# other edge, an edge that was passed over before (run p7: NW.b at
# (1217.76, 903.42)), so the passes repeat until one adds nothing.
set added 0
set passes 0
set before -1
while {$added != $before} {
  set before $added
  incr passes
  dict for {edge lines} $edge_lines {
    if {[llength $lines] != 2} {
      continue
    }
    set stretches {}
    foreach y $lines {
      dict set stretches $y [merged_spans $y]
    }
    foreach y $lines {
      set other [lindex [lsearch -all -inline -not $lines $y] 0]
      set own [dict get $stretches $y]
      for {set i 0} {$i < [llength $own]} {incr i} {
        set x_end [lindex $own $i 1]
        set next_own [expr {$i + 1 < [llength $own] ? [lindex $own [expr {$i + 1}] 0] : inf}]
        foreach span [dict get $stretches $other] {
          set x_start [lindex $span 0]
          set gap [expr {$x_start - $x_end}]
          if {$gap <= 0 || $gap > $reach} {
            continue
          }
          if {$next_own < $x_start} {
            error [format "notch at (%.2f, %.2f) without open sites" \
              [expr {$x_end / double($dbu)}] [expr {$edge / double($dbu)}]]
          }
          set x $x_end
          foreach master $fill_masters {
            while {$x + [$master getWidth] <= $x_start && [in_row $x [$master getWidth] $y]} {
              set inst [odb::dbInst_create $block $master "notch_fill_$added"]
              $inst setOrient [dict get $orients $y]
              $inst setLocation $x $y
              $inst setPlacementStatus PLACED
              dict lappend spans $y [list $x [expr {$x + [$master getWidth]}]]
              set x [expr {$x + [$master getWidth]}]
              incr added
            }
          }
          puts [format "notch fill: %.2f to %.2f at y %.2f" [expr {$x_end / double($dbu)}] \
            [expr {$x_start / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
}
puts "final: $added fill cells close well and implant notches, in $passes passes"
