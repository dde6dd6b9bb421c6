# Straps from the core ring to each of the twelve core supply pads

source $::env(FLOW_DIR)/setup.tcl
read_stage 4_grid
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# Each pad gets two straps of 20 um, 5 um apart, rather than one of 40 um,
# because the kit wants a slit in any top metal wider than 30 um (Slt.c). The
# two run side by side for over 50 um, so the gap is held at TM2.bR's 5 um.
set strap_width [expr {20 * $dbu}]
set strap_gap [expr {5 * $dbu}]
set strap_span [expr {2 * $strap_width + $strap_gap}]
set keep_apart [expr {3 * $dbu}]

# Ring lines of a net on one side of the core
proc ring_line {net side} {
  global block
  set best {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "RING"} {
        continue
      }
      set line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
      set long [expr {[$box getDX] > [$box getDY]}]
      if {($side == "north" || $side == "south") != $long} {
        continue
      }
      if {$best == ""} {
        set best $line
      }
      switch $side {
        south { if {[lindex $line 1] < [lindex $best 1]} { set best $line } }
        north { if {[lindex $line 3] > [lindex $best 3]} { set best $line } }
        west { if {[lindex $line 0] < [lindex $best 0]} { set best $line } }
        east { if {[lindex $line 2] > [lindex $best 2]} { set best $line } }
      }
    }
  }
  return $best
}

# Depth range of the pad pin nearest the core, counted from the bond side
proc pin_depth {inst pin layer} {
  set best {}
  foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == $layer && ($best == "" || [$box yMax] > [lindex $best 1])} {
        set best [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $best
}

# Shapes of the other net on a layer, to keep the strap clear of them
proc other_boxes {net layer} {
  global block
  set other [expr {$net == "VDD" ? "VSS" : "VDD"}]
  set boxes {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Widest free span along the edge between low and high, clear of the boxes
# that reach into the strap's depth range
proc free_span {low high boxes along depth0 depth1} {
  global keep_apart strap_span
  set blocked {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$along == "x"} {
      if {$y1 <= $depth0 || $y0 >= $depth1} { continue }
      lappend blocked [list [expr {$x0 - $keep_apart}] [expr {$x1 + $keep_apart}]]
    } else {
      if {$x1 <= $depth0 || $x0 >= $depth1} { continue }
      lappend blocked [list [expr {$y0 - $keep_apart}] [expr {$y1 + $keep_apart}]]
    }
  }
  set best [list $low $low]
  set start $low
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
    lassign $span b0 b1
    set stop [expr {min($b0, $high)}]
    if {$stop - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $stop]
    }
    set start [expr {max($start, $b1)}]
  }
  lassign $best s0 s1
  if {$s1 - $s0 > $strap_span} {
    set middle [expr {($s0 + $s1) / 2}]
    set best [list [expr {$middle - $strap_span / 2}] [expr {$middle + $strap_span / 2}]]
  }
  return $best
}

# The pair of straps across a span, as ranges along the edge
proc strap_pair {span} {
  global strap_width
  lassign $span a0 a1
  return [list [list $a0 [expr {$a0 + $strap_width}]] [list [expr {$a1 - $strap_width}] $a1]]
}

proc add_box {net layer x0 y0 x1 y1} {
  global block tech
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

# Each strap starts on the ring line of its net and ends on the pad's rail.
# VDD is the outer ring line. Its straps run on TopMetal2 to the pad's
# TopMetal2 pin, over the VSS rail of the pad ring. VSS straps on the north
# and south run on TopMetal1 under the VDD line to the pad's TopMetal1 rail; on
# the east and west the ring lines are TopMetal1, so VSS goes over the VDD line
# on TopMetal2 and drops onto a TopMetal1 patch on the rail.
# The rail is found from the pad's own outline, since the north row of pads
# sits 0.62 um further from the die edge than the others.
set straps 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD; set pin vdd }
    sg13g2_IOPadVss { set net VSS; set pin vss }
    default { continue }
  }
  set box [$inst getBBox]
  set distance [dict create \
    south [$box yMin] north [expr {$die_height - [$box yMax]}] \
    west [$box xMin] east [expr {$die_width - [$box xMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  set layer [expr {$net == "VDD" || $side == "east" || $side == "west" ? "TopMetal2" : "TopMetal1"}]
  set rail_layer [expr {$net == "VDD" ? "TopMetal2" : "TopMetal1"}]
  lassign [pin_depth $inst $pin $rail_layer] rail0 rail1
  lassign [ring_line $net $side] rx0 ry0 rx1 ry1
  switch $side {
    south {
      set depth0 [expr {[$box yMin] + $rail0}]
      set depth1 $ry1
      set span [free_span [$box xMin] [$box xMax] [other_boxes $net $layer] x $depth0 $depth1]
    }
    north {
      set depth0 $ry0
      set depth1 [expr {[$box yMax] - $rail0}]
      set span [free_span [$box xMin] [$box xMax] [other_boxes $net $layer] x $depth0 $depth1]
    }
    west {
      set depth0 [expr {[$box xMin] + $rail0}]
      set depth1 $rx1
      set span [free_span [$box yMin] [$box yMax] [other_boxes $net $layer] y $depth0 $depth1]
    }
    east {
      set depth0 $rx0
      set depth1 [expr {[$box xMax] - $rail0}]
      set span [free_span [$box yMin] [$box yMax] [other_boxes $net $layer] y $depth0 $depth1]
    }
  }
  lassign $span a0 a1
  if {$a1 - $a0 < $strap_span} {
    error "no room for the straps to [$inst getName]: [expr {($a1 - $a0) / double($dbu)}] um free"
  }
  foreach pair [strap_pair $span] {
    lassign $pair b0 b1
    switch $side {
      south - north {
        add_box $net $layer $b0 $depth0 $b1 $depth1
      }
      west {
        add_box $net $layer $depth0 $b0 $depth1 $b1
        if {$net == "VSS"} {
          add_box $net TopMetal1 $depth0 $b0 [expr {[$box xMin] + $rail1}] $b1
        }
      }
      east {
        add_box $net $layer $depth0 $b0 $depth1 $b1
        if {$net == "VSS"} {
          add_box $net TopMetal1 [expr {[$box xMax] - $rail1}] $b0 $depth1 $b1
        }
      }
    }
  }
  puts [format "pad strap: %-14s %-5s %s %s 2 x %.1f um, %.1f to %.1f" [$inst getName] $side $net $layer \
    [expr {$strap_width / double($dbu)}] [expr {$a0 / double($dbu)}] [expr {$a1 / double($dbu)}]]
  incr straps
}
if {$straps != 12} {
  error "$straps pads with straps, expected 12"
}

# Vias where the straps cross ring lines and patches of their own net
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
pdngen

# pdngen also joins TopMetal1 and TopMetal2 where both belong to a cell, in the
# bond pads and under the VDD pads' TopMetal2 pin. Those cells carry TopVia2
# arrays of their own there, and the extra cuts merge with them or stand too
# close (TV2.a, TV2.b). Only vias between two of our own shapes are kept.
proc own_boxes {net layer} {
  global block
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc covered {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net {VDD VSS} {
  set lower [own_boxes $net TopMetal1]
  set upper [own_boxes $net TopMetal2]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL" || [[$via getBottomLayer] getName] != "TopMetal1"} {
        continue
      }
      if {![covered $box $lower] || ![covered $box $upper]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pad straps: $removed TopVia2 arrays on cell shapes removed"

write_stage 4_pdn
