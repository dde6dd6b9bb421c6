# ECO routing: every signal and clock net is routed again on fresh global
# routes, as the flow's own route stage does. The database carries release
# 1.2's guides and the global router skips a net that has wires, so every
# net loses its guides and its wires first. Routing the changed nets alone
# left about 220 shorts with the old guides and 870 with fresh ones, most of
# them new Metal2 wires against kept ones over the new cells (run record
# r15).
# ECO_INPUT and ECO_OUTPUT name the databases, ECO_REFERENCE the database
# whose wiring is kept (release 1.2's for the first route, the first route's
# for the last).

source $::env(FLOW_DIR)/setup.tcl
set name $::env(ECO_OUTPUT)
read_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_settings

# Connections and places of the reference
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_REFERENCE)
set start_block [[$start_db getChip] getBlock]
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set start_pins {}
foreach net [$start_block getNets] {
  dict set start_pins [$net getName] [pin_list $net]
}
set start_places {}
foreach inst [$start_block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
odb::dbDatabase_destroy $start_db

# Changed nets
# A net is changed when it is new, when its pins differ from the reference, or
# when one of its cells is new, resized or moved.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set net_name [$net getName]
  set is_changed [expr {![dict exists $start_pins $net_name] || [dict get $start_pins $net_name] != [pin_list $net]}]
  if {!$is_changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $start_places $inst_name]
          || [dict get $start_places $inst_name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set is_changed 1
        break
      }
    }
  }
  if {!$is_changed && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set is_changed 1
  }
  if {$is_changed} {
    lappend changed $net
  }
}
puts "eco route: [llength $changed] nets changed against the reference"
set listing [open $report_dir/${name}_nets.txt w]
foreach net $changed {
  puts $listing [$net getName]
}
close $listing

# Routing
# Fill goes in before detailed routing, as in the flow. Where violations
# remain, their nets are routed again, at most four times, and antenna
# violations then get diodes and another route of their nets.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Antenna repair names its diodes ANTENNA_ and the count of such cells, so a
# diode that the transplant removed (ANTENNA_12 with its dead net) made it
# reuse the name of the last one, and it stopped with signal 11. A placeholder
# takes each missing number while it works.
proc repair_antennas_numbered {margin} {
  global block
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set placeholders {}
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {[llength $numbers] > 0} {
    for {set number 1} {$number < [tcl::mathfunc::max {*}$numbers]} {incr number} {
      if {$number ni $numbers} {
        lappend placeholders [odb::dbInst_create $block $master ANTENNA_$number]
      }
    }
  }
  # Diode placement legalises its diodes and moved 166 start cells of the
  # first release run out of their way, so every placed cell is locked while
  # it works and only the diodes find free sites.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [[$inst getMaster] getType] != "CORE_ANTENNACELL"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -iterations 5 -ratio_margin $margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $placeholders {
    odb::dbInst_destroy $inst
  }
}

# The router cannot read back some of its own wires at the pins of macros and
# pads (DRT-1010, non-orthogonal steps on Metal2 at row buffer pins and on
# Metal3 at the link pads in a trial of a route of the changed nets alone), so
# a route that keeps wires takes the wires off every net at such a pin too.
proc macro_nets {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set names [$net getName] 1
      }
    }
  }
  return $names
}

# ECO_ROUTE_SCOPE=guides keeps the global routes of the nets that did not
# change, gives the changed ones new global routes, and then routes every net
# again in detail along its global route: each full route on fresh global
# routes moved the worst slack by tenths of a nanosecond (in the first trial
# of the last rounds, +0.302 ns at slow before the last route and -0.100 after
# it), and the router cannot read back some of its own wires at the pins of
# macros and pads (DRT-1010), so no wire is kept.
proc route_nets {names label} {
  global block fill_cells report_dir name
  remove_fillers
  set keep_guides [expr {[info exists ::env(ECO_ROUTE_SCOPE)] && $::env(ECO_ROUTE_SCOPE) == "guides"}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$keep_guides && ![dict exists $names [$net getName]]} {
      continue
    }
    $net clearGuides
    if {[dict exists $names [$net getName]] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 50 -verbose
  if {$keep_guides} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  repair_antennas_numbered 20
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $report_dir/${name}_drc_$label.rpt -verbose 1
}

proc violating_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        regsub {^net:} $source {} source
        if {[[ord::get_db_block] findNet $source] != "NULL"} {
          dict set names $source 1
        }
      }
    }
  }
  close $file
  return $names
}

# ECO_ROUTE_SCOPE=changed routes the changed nets alone, for the last route
# after a repair round, so that the wires that the round timed stay.
set names {}
if {[info exists ::env(ECO_ROUTE_SCOPE)] && $::env(ECO_ROUTE_SCOPE) in {changed guides}} {
  foreach net $changed {
    dict set names [$net getName] 1
  }
  if {$::env(ECO_ROUTE_SCOPE) == "changed"} {
    set names [dict merge $names [macro_nets]]
    puts "eco route: [dict size $names] nets routed again, the changed ones and those at macro and pad pins"
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set names [$net getName] 1
    }
  }
}
route_nets $names 0
set round 0
set report $report_dir/${name}_drc_0.rpt
while {[file exists $report] && [file size $report] > 0 && $round < 4} {
  incr round
  set names [violating_nets $report]
  if {[dict size $names] == 0} {
    puts "eco route: the violations of $report name no net"
    break
  }
  puts "eco route: round $round, [dict size $names] nets of the remaining violations routed again"
  route_nets $names $round
  set report $report_dir/${name}_drc_$round.rpt
}

# Antenna diodes go in on the global routes, before detailed routing, as in
# the flow's route stage. What the detailed routes still show gets diodes on
# them and another detailed route, as in the flow's last ECO round. In the
# first run that finished this stage, two more routes of every net each left
# a few violations (49, then 7).
set round 0
while {[check_antennas -report_file $report_dir/${name}_antenna_$round.rpt] > 0 && $round < 3} {
  incr round
  puts "eco route: antenna round $round"
  remove_fillers
  repair_antennas_numbered 10
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/${name}_drc_antenna_$round.rpt -verbose 1
}
check_antennas -report_file $report_dir/${name}_antenna.rpt
global_connect
write_db $build_dir/$name.odb
