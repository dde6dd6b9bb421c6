# Hold and electrical ECO on the routed database, one mode at a time
# ECO_MODE names the mode and its SDC, ECO_INPUT and ECO_OUTPUT the databases,
# FLOW_CORNERS the corners. The stage runs for shift, then for func (which
# bist shares) at every corner, then for func at the typical and the fast
# corner alone, for shift again, and for func at the slow corner, the last
# round, which also routes (ECO_ROUTE).

source $::env(FLOW_DIR)/setup.tcl
set mode $::env(ECO_MODE)
set name $::env(ECO_OUTPUT)
read_stage $::env(ECO_INPUT)
set ::env(SDC_FILE) [file dirname $::env(FLOW_DIR)]/constraints/$mode.sdc
set ::clock_tree_built 1
read_constraints
tighten_crossing 5.8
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

# Parasitics
# Nets that an earlier round added or changed have no detailed wires yet, so
# they take their global-route estimate and every other net its extraction.
# The estimate comes from a session of its own. Estimated in this session,
# the parasitics stopped release run r8's first inserted buffer with EST-0104
# (inconsistent parasitics state), and global-route parasitics here stop
# repair_design on a net whose route misses a pin (RSZ-0074).
exec env ESTIMATE_INPUT=$::env(ECO_INPUT) ESTIMATE_OUTPUT=${name}_estimate \
  openroad -no_init -exit $::env(FLOW_DIR)/estimate.tcl > $build_dir/logs/${name}_estimate.log 2>@1
extract_routed ${name}_before $build_dir/${name}_estimate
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
# Slew and capacitance first, with 20% to spare (run p6 ended with a macro
# input at 0.607 ns against 0.595 and two drivers at 327 and 303 fF against
# 300 after the last route at 10%), then hold at every corner without giving
# up setup, then setup where the edits took it, with 0.3 ns to spare for the
# last round's new detailed route: in run s8 the last round began at +0.166 ns
# and ended, after its route, at -0.043 ns, on o21ai_1 gates left driving 55
# to 88 fF. Rebuffering can stop on a net whose global route misses a pin
# (RSZ-0074, seen on a row buffer select), so each repair ends there with what
# it has done, and the log says so.
# Weak drivers on long nets
# Gates that come in one size only (sg13g2_o21ai_1 and the like) were left
# driving 55 to 169 fF after the last route: the setup misses of run s8 ran
# through three of them (0.8 to 1.1 ns each), and in run s9 one reached
# 2.528 ns of slew at slow against 2.507 after the last route had detoured
# its net. Every cell of drive 1 whose output slew reads over 0.8 ns at the
# slow corner gets an sg13g2_buf_4 next to it that drives its loads.
proc buffer_weak_drivers {slew_limit} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![regexp {^sg13g2_.*_1$} [$master getName]]
        || [string match {sg13g2_tie*} [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"
          || [llength [$net getBTerms]] > 0} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin == "" || [get_property $pin slew_max] < $slew_limit} {
        continue
      }
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name weak_driver_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr count
    }
  }
  puts "eco: $count weak drivers buffered"
}

# Buffers of drive 1 and 2 into macro inputs
# The macros' inputs allow 0.595 ns of slew at slow. In run s12 an
# sg13g2_buf_1 that repair had put in for fanout drove six A_BIST_DIN pins of
# row buffer 1 over 318 um and reached 0.5965 ns after the last route, so
# every such buffer becomes an sg13g2_buf_4 before the repairs, which then
# meet the macros' hold again.
proc strengthen_macro_drivers {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net == "NULL"} {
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
  puts "eco: $count buffers into macro inputs made sg13g2_buf_4"
}

# Scan enable tree
# Its cells are dont_touch from the scan enable stage on, and its nets are
# held through the repairs. They are released before routing, since antenna
# repair cannot connect a diode to a dont_touch net (ODB-0373). The net into
# the root buffer stays open for a hold cell.
set enable_open [[[$block findInst scan_enable_buffer_root] findITerm A] getNet]
set enable_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_(buffer|delay)_} [$inst getName]]} {
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {$net != $enable_open && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend enable_nets $net
      }
    }
  }
}
puts "eco: [llength $enable_nets] scan enable nets held, [$enable_open getName] open"

remove_rebuffer_chains
global_route -start_incremental
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_margin 0.3
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
strengthen_macro_drivers
buffer_weak_drivers 0.8
# A buffer that this repair adds is judged on its estimate until the last
# round routes it, and the route can run longer. In trial t3 an sg13g2_buf_1
# of the shift round drove 342.8 fF against its 300 fF limit at sign-off, so
# this repair uses no sg13g2_buf_1.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use sg13g2_buf_1
strengthen_gate_drivers
foreach repair {
  {repair_timing -hold -hold_margin $hold_margin}
  {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal}
} {
  if {[catch $repair message]} {
    puts "eco: [lindex $repair 1] stopped: $message"
  }
}

foreach net $enable_nets {
  $net setDoNotTouch 0
}

# The spare cells are locked already and stay so after the round.
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $before_insts $inst_name]
      && [lindex [dict get $before_insts $inst_name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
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
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
puts "eco: $mode, $added cells added, $changed_nets nets lost their wires"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$name.rpt

# Routing
# A round that is not the last leaves its changed nets unrouted, and the next
# round times them on their global-route estimate. The last round routes every
# net again on the global routes: detailed routing of the changed nets alone
# stopped on kept wires that it read back as diagonal steps (DRT-1010), on
# nets whose wiring type the repairs had cleared (DRT-0310) and on pins that
# it found no access to (DRT-1231), and a second call in the same session
# crashed.
if {$::env(ECO_ROUTE)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  repair_antennas -iterations 5 -ratio_margin 20
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  global_connect
  check_placement
  set route_args [list -output_drc $report_dir/${name}_drc.rpt -save_guide_updates -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas -report_file $report_dir/${name}_antenna_$round.rpt] > 0 && $round < 3} {
    incr round
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report_dir/${name}_antenna.rpt
  global_connect
}

write_stage $name
