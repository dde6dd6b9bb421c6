# Hold and electrical ECO on the routed database, one mode at every corner
# ECO_MODE names the mode and its SDC, ECO_INPUT and ECO_OUTPUT the databases.
# The stage runs once for func (which bist shares) and then for shift, each
# time on the extracted wires of the database before.

source $::env(FLOW_DIR)/setup.tcl
set mode $::env(ECO_MODE)
set name $::env(ECO_OUTPUT)
read_stage $::env(ECO_INPUT)
set ::env(SDC_FILE) [file dirname $::env(FLOW_DIR)]/constraints/$mode.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_routing_settings
set_cell_restrictions
set block [ord::get_db_block]
set report_dir $build_dir/reports

proc report_corners {label} {
  global flow_corners mode
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts [format "eco %s: %-5s %-5s setup %7.3f ns  hold %7.3f ns" $label $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Global routes of every net, which the repairs rebuild changed nets from
global_route -congestion_iterations 50

extract_routed ${name}_before
report_corners routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Placement before the edits
# Cells present now are locked during legalisation, so that only new and
# resized cells move, and the nets whose pins changed lose their wires.
remove_fillers
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repairs
# Slew and capacitance first, then hold at every corner without giving up
# setup, then setup where the edits took it. Rebuffering can stop on a net
# whose global route misses a pin (RSZ-0074, seen on a row buffer select), so
# each repair ends there with what it has done, and the log says so.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
foreach repair {
  {repair_timing -hold -hold_margin 0.05}
  {repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal}
} {
  if {[catch $repair message]} {
    puts "eco: [lindex $repair 1] stopped: $message"
  }
}

foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $before_insts $inst_name]
      && [lindex [dict get $before_insts $inst_name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The locked cells already stand closer than the flow's one-site padding in
# places (fill and diodes went in without it), so only the new and resized
# cells get it. Abutting a kept flop, a hold cell took the access to its SCD
# pin (DRT-1231).
set_placement_padding -global -left 0 -right 0
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    lappend moving [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -instances $moving -left 1 -right 1
detailed_placement
set_placement_padding -instances $moving -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set changed_nets 0
foreach net [$block getNets] {
  set net_name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {![dict exists $before_nets $net_name] || [dict get $before_nets $net_name] != $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] != [dict get $before_insts [$inst getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed_nets
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before_insts]}]
puts "eco: $mode, $added cells added, $changed_nets nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$name.rpt

# Routing of the changed nets
# Antenna repair on kept detailed wires inserts diodes only: its jumpers
# rewrite kept wires into steps that the router cannot read back (DRT-1010).
repair_antennas -diode_only -ratio_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
# Nets whose drivers the repairs resized keep their wires but lose their
# wiring type, which the router refuses (DRT-0310), so they are routed again.
set unrouted 0
set untyped 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL" && [$net getWireType] == "NONE"} {
    odb::dbWire_destroy [$net getWire]
    incr untyped
  }
  if {[$net getWire] == "NULL" && [$net getSigType] in {SIGNAL CLOCK}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route, $untyped of them without a wiring type"

# The router stops on a pin that it finds no access to (DRT-1231), on a net
# without a wiring type (DRT-0310), and on
# kept wires that it reads as diagonal (DRT-1010: the short stubs into the
# FIFO macros' pins, which it drew itself). The error carries only its number,
# so the nets are read from the log, lose their wires, and the route runs
# again, up to three times.
set route_args [list -output_drc $report_dir/${name}_drc.rpt -save_guide_updates -verbose 1]
proc route_changed {} {
  global route_args block build_dir name
  set log_file $build_dir/logs/$name.log
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    flush stdout
    set start [file size $log_file]
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    flush stdout
    set log [open $log_file]
    seek $log $start
    set nets {}
    foreach line [split [read $log] \n] {
      if {[regexp {DRT-1010.* on net (\S+)} $line -> net_name]
          || [regexp {DRT-0310\] Unsupported net wiring \S+ for net (\S+)} $line -> net_name]} {
        set net [$block findNet [string map {\\ {}} $net_name]]
        if {$net == "NULL"} {
          set net [$block findNet $net_name]
        }
        if {$net != "NULL"} {
          lappend nets $net
        } else {
          puts "eco: net $net_name not found"
        }
      } elseif {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        set pin [string map {\\ {}} $pin]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst != "NULL"} {
          lappend nets [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        } else {
          puts "eco: instance of $pin not found"
        }
      }
    }
    close $log
    set nets [lsort -unique [lsearch -all -inline -exact -not $nets NULL]]
    if {$nets == {} || $attempt == 3} {
      error "eco: detailed route stopped: $message"
    }
    puts "eco: detailed route stopped ($message), [llength $nets] nets routed again"
    foreach net $nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
route_changed
set round 0
while {[check_antennas -report_file $report_dir/${name}_antenna_$round.rpt] > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas -diode_only -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  route_changed
}
global_connect

write_stage $name
