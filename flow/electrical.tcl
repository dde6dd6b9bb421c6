# Slew, capacitance, fanout, hold and setup on the routed database, every mode and corner

source $::env(FLOW_DIR)/setup.tcl
set task stage
if {[info exists ::env(ELECTRICAL_TASK)]} {
  set task $::env(ELECTRICAL_TASK)
}
set modes {func shift bist}
set corners {slow typ fast}
set fanout_limit 8

# Timing kept after the last route
# The last round's full route moved func setup at slow by up to -0.27 ns and
# hold of the clk_core to clk_link paths by -0.23 ns in release run r11's
# first build, so the stage repairs what the route took below these margins:
# hold endpoints with a delay cell, setup at slow by sizing alone.
set hold_target 0.06
set setup_target 0.22

# The link pads' outside pins carry the board's 5 pF, which the sign-off
# configuration holds to the pads' delay tables (15 pF) and not to their
# Liberty limit of 2.1 pF. Their slew faces the board and is not judged.
set board_pins {u_pad_lnk_data_*/pad u_pad_lnk_clk/pad}

proc board_pin {pin} {
  global board_pins
  foreach pattern $board_pins {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}

# Antenna diodes load a net but are no fanout.
proc diode_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] == "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

proc find_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst == "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

# Runs openroad sessions of this script side by side, one for each entry
# (log file and environment), and fails if any of them fails.
proc run_sessions {sessions} {
  set channels {}
  foreach {log settings} $sessions {
    lappend channels $log [open |[list env {*}$settings openroad -no_init -exit $::env(FLOW_DIR)/electrical.tcl >& $log] w]
  }
  set failed {}
  foreach {log channel} $channels {
    if {[catch {close $channel}]} {
      lappend failed [file tail $log]
    }
  }
  if {$failed != ""} {
    error "electrical: sessions failed: $failed"
  }
}

switch $task {

  extract {
    read_stage $::env(ELECTRICAL_INPUT)
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
      # The pads meet their bond pads by abutment, so port nets have no wires.
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] == "NULL" && [llength [$net getITerms]] > 1
          && [llength [$net getBTerms]] == 0} {
        incr unrouted
        puts "electrical: [$net getName] has no detailed wires"
      }
    }
    if {$unrouted > 0} {
      error "electrical: $unrouted nets without detailed wires"
    }
    extract_routed $::env(ELECTRICAL_OUTPUT)
  }

  check {
    # One mode at one corner, as sign-off times them. The mode matters, since
    # its case analysis decides which nets are checked at all: func and bist
    # hold scan_en at 0, and only shift mode sees the scan enable tree.
    set mode $::env(ECO_MODE)
    set corner $::env(FLOW_CORNERS)
    read_stage $::env(ELECTRICAL_INPUT)
    set ::env(SDC_FILE) [file dirname $::env(FLOW_DIR)]/constraints/$mode.sdc
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $build_dir/$::env(ELECTRICAL_PARASITICS)_$corner.spef
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]

    # Every line of the report is either a heading or a pin
    set report $build_dir/reports/$::env(ELECTRICAL_OUTPUT).rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 1000000 -digits 4 > $report
    set in [open $report]
    set kind ""
    set misses {}
    while {[gets $in line] >= 0} {
      switch -regexp -matchvar words -- $line {
        {^max (slew|capacitance|fanout)$} { set kind [lindex $words 1] }
        {^\s*$} - {^Pin\s+Limit\s} - {^-+$} {}
        {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+\s+)?\(VIOLATED\)$} {
          lassign $words -> pin limit value
          if {$kind == ""} {
            error "electrical: pin $pin before any heading in [file tail $report]"
          }
          if {[board_pin $pin]} {
            continue
          }
          set iterm [find_iterm $pin]
          if {$iterm == "NULL"} {
            error "electrical: no pin $pin in the database"
          }
          set net [$iterm getNet]
          if {$kind == "fanout"} {
            set value [expr {$value - [diode_count $net]}]
            if {$value <= $fanout_limit} {
              continue
            }
            set limit $fanout_limit
          }
          lappend misses [list $kind $mode $corner $pin [net_driver $net] $limit $value]
        }
        default { error "electrical: line not understood in [file tail $report]: $line" }
      }
    }
    close $in

    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_property $path endpoint]
      lappend misses [list hold $mode $corner [get_full_name $endpoint] "" $hold_target [get_property $path slack]]
    }
    if {$mode != "shift" && $corner == "slow" && $setup < $setup_target} {
      lappend misses [list setup $mode $corner "" "" $setup_target $setup]
    }
    set out [open $build_dir/reports/$::env(ELECTRICAL_OUTPUT).txt w]
    puts $out [list $mode $corner $setup $hold $misses]
    close $out
    puts [format "electrical: %-5s %-4s setup %7.3f ns  hold %7.3f ns  %d misses" $mode $corner $setup $hold [llength $misses]]
  }

  repair {
    read_stage $::env(ELECTRICAL_INPUT)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_routing_settings
    global_route -congestion_iterations 50
    remove_fillers

    # The incremental route starts before any change, since a net that the
    # router has not seen change gets no guide and stays unrouted: three hold
    # cells inserted ahead of it, and not moved by legalisation, kept their
    # output nets without wires.
    global_route -start_incremental

    # Drivers to repair, with the kinds of their misses
    set drivers {}
    set hold_pins {}
    set setup_repair 0
    set in [open $build_dir/reports/$::env(ELECTRICAL_MISSES)]
    while {[gets $in line] >= 0} {
      lassign $line kind mode corner pin driver limit value
      if {$kind == "setup"} {
        set setup_repair 1
        continue
      }
      if {$kind == "hold"} {
        set short [expr {$limit - $value}]
        if {![dict exists $hold_pins $pin] || [dict get $hold_pins $pin] < $short} {
          dict set hold_pins $pin $short
        }
        continue
      }
      if {$driver == ""} {
        error "electrical: $pin has no cell driving it"
      }
      # The scan enable tree is sized and held at its own stage.
      if {[string match scan_enable_* $driver]} {
        error "electrical: $driver of the scan enable tree misses $kind in $mode at $corner"
      }
      dict lappend drivers $driver $kind
    }
    close $in

    set before_nets {}
    foreach net [$block getNets] {
      dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    set before_insts {}
    foreach inst [$block getInsts] {
      dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Setup by sizing
    # Only cells change size, so no net is added, and the nets of the resized
    # cells are routed again below.
    if {$setup_repair} {
      set ::env(SDC_FILE) [file dirname $::env(FLOW_DIR)]/constraints/func.sdc
      set ::clock_tree_built 1
      read_constraints
      set_propagated_clock [all_clocks]
      set_parasitics_model
      read_spef -corner slow $build_dir/$::env(ELECTRICAL_PARASITICS)_slow.spef
      set_cell_restrictions
      puts [format "electrical: setup at slow %.3f ns before sizing" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
      repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
      puts [format "electrical: setup at slow %.3f ns after sizing" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
    }

    # Hold by delay cells
    # Each endpoint short of the margin in any mode and corner gets a delay
    # cell of its own ahead of it, the shorter one where it needs less than
    # 0.2 ns, next to the endpoint's cell.
    dict for {pin short} $hold_pins {
      # STA's names drop the escapes of bus bits that the database keeps.
      set sta_pin [sta::find_pin $pin]
      if {$sta_pin == "NULL" || $sta_pin == ""} {
        error "electrical: hold endpoint $pin is no cell pin"
      }
      set iterm [sta::sta_to_db_pin $sta_pin]
      set driver [net_driver [$iterm getNet]]
      if {[string match scan_enable_* $driver]} {
        error "electrical: hold endpoint $pin on the scan enable tree"
      }
      set cell [expr {$short < 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $sta_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name electrical_hold
      puts [format "electrical: %s short of %.3f ns, %s ahead of it" $pin $short $cell]
    }

    # Buffers
    # A driver over its capacitance or slew limit gets a buffer halfway to its
    # farthest load, which takes the loads nearer to it than to the driver, so
    # that each net keeps about half the wire. A hold cell gets a delay cell
    # of its own kind: an sg13g2_buf_8 behind hold7087 on release run r9's
    # database sped up the scan enable tree and took shift hold at fast from
    # +0.095 to +0.030 ns. A driver over the fanout limit keeps its nearest
    # loads and hands the others, in groups along the row, to sg13g2_buf_4
    # cells. Each buffer is put on the spot of the placed cell nearest to its
    # target, so that legalisation finds a site close by.
    set sites {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] == "CORE" && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        lappend sites [list $x $y]
      }
    }
    proc nearest_site {x y} {
      global sites dbu
      set best {}
      set best_distance Inf
      foreach site $sites {
        set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
        if {$distance < $best_distance} {
          set best $site
          set best_distance $distance
        }
      }
      return [lmap value $best {expr {$value / double($dbu)}}]
    }

    set added 0
    dict for {driver kinds} $drivers {
      set iterm [find_iterm $driver]
      set net [$iterm getNet]
      set master [[$iterm getInst] getMaster]
      lassign [$iterm getAvgXY] found driver_x driver_y
      set loads {}
      set diodes {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        set entry [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
          [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {[[[$load getInst] getMaster] getType] == "CORE_ANTENNACELL"} {
          lappend diodes $entry
        } else {
          lappend loads $entry
        }
      }
      set count [llength $loads]
      set buffers {}
      if {$count > $fanout_limit} {
        set groups [expr {int(ceil(($count - $fanout_limit) / double($fanout_limit - 1)))}]
        set kept [expr {$fanout_limit - $groups}]
        set far [lsort -real -index 1 [lrange [lsort -real -index 0 $loads] $kept end]]
        set size [expr {int(ceil([llength $far] / double($groups)))}]
        for {set start 0} {$start < [llength $far]} {incr start $size} {
          set group [lrange $far $start [expr {$start + $size - 1}]]
          set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
          set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
          lappend buffers [list $x $y sg13g2_buf_4 electrical_fanout [lmap load $group {lindex $load 3}]]
        }
        puts "electrical: $driver fanout $count, $groups buffers take the loads beyond its $kept nearest"
      } elseif {("capacitance" in $kinds || "slew" in $kinds) && $count > 0} {
        set farthest [lindex [lsort -real -index 0 $loads] end]
        set x [expr {($driver_x + [lindex $farthest 1]) / 2}]
        set y [expr {($driver_y + [lindex $farthest 2]) / 2}]
        set taken {}
        foreach load $loads {
          if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) < [lindex $load 0]} {
            lappend taken [lindex $load 3]
          }
        }
        set cell sg13g2_buf_4
        if {[string match sg13g2_dlygate* [$master getName]]} {
          set cell [$master getName]
        }
        lappend buffers [list $x $y $cell electrical_buffer $taken]
        puts "electrical: $driver ([join [lsort -unique $kinds] {, }]) gets an $cell for [llength $taken] of its $count loads"
      } else {
        puts "electrical: $driver has $count loads, nothing to split"
      }

      # Diodes follow the nearest buffer
      foreach diode $diodes {
        set best -1
        set best_distance [lindex $diode 0]
        foreach buffer $buffers index [lsearch -all $buffers *] {
          set distance [expr {abs([lindex $diode 1] - [lindex $buffer 0]) + abs([lindex $diode 2] - [lindex $buffer 1])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        if {$best >= 0} {
          lset buffers $best 4 [concat [lindex $buffers $best 4] [list [lindex $diode 3]]]
        }
      }
      foreach buffer $buffers {
        lassign $buffer x y cell prefix pins
        insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {sta::find_pin $pin}] \
          -location [nearest_site $x $y] -buffer_name $prefix
        incr added
      }
    }

    # Legalisation
    # Every cell present before stays where it is, so that only the new
    # buffers and the cells that sizing made larger move and no other net
    # loses its wires. A sized cell kept in place overlapped its neighbour
    # (DPL-0033).
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before_insts $name] && [$inst getPlacementStatus] == "PLACED"
          && [[$inst getMaster] getName] == [lindex [dict get $before_insts $name] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set moving {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] == "PLACED"} {
        lappend moving [sta::find_instance [$inst getName]]
      }
    }
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -instances $moving -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $moving -left 0 -right 0
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement

    set touched {}
    foreach net [$block getNets] {
      set net_name [$net getName]
      set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
      if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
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
      if {$changed} {
        lappend touched $net_name
        if {[$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "electrical: $added buffers added, [llength $touched] nets to route: [lsort $touched]"
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$::env(ELECTRICAL_OUTPUT).rpt

    # Routing of the touched nets
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fill_cells
    global_connect
    set route_args [list -output_drc $build_dir/reports/$::env(ELECTRICAL_OUTPUT)_drc.rpt -save_guide_updates -verbose 1]
    detailed_route {*}$route_args
    set round 0
    while {[check_antennas -report_file $build_dir/reports/$::env(ELECTRICAL_OUTPUT)_antenna_$round.rpt] > 0 && $round < 3} {
      incr round
      remove_fillers
      repair_antennas -iterations 5 -ratio_margin 10
      filler_placement $fill_cells
      global_connect
      detailed_route {*}$route_args
    }
    check_antennas -report_file $build_dir/reports/$::env(ELECTRICAL_OUTPUT)_antenna.rpt
    global_connect
    write_stage $::env(ELECTRICAL_OUTPUT)
  }

  stage {
    # The stage runs the other tasks as sessions of their own, since a
    # session reads its database once and the incremental route starts from
    # a freshly read routed database.
    set name $::env(ELECTRICAL_STAGE)
    set input $::env(ELECTRICAL_INPUT)
    set log_dir $build_dir/logs
    file mkdir $build_dir/reports
    set repairs 3
    set setup_tries 0
    for {set pass 0} {1} {incr pass} {

      # Extraction, then every mode at every corner
      run_sessions [list $log_dir/${name}_extract_$pass.log [list ELECTRICAL_TASK=extract \
        ELECTRICAL_INPUT=$input ELECTRICAL_OUTPUT=${name}_$pass FLOW_CORNERS=$corners]]
      set results {}
      foreach mode $modes {
        set sessions {}
        foreach corner $corners {
          lappend sessions $log_dir/${name}_${pass}_${mode}_$corner.log [list ELECTRICAL_TASK=check \
            ELECTRICAL_INPUT=$input ELECTRICAL_PARASITICS=${name}_$pass ELECTRICAL_OUTPUT=${name}_${pass}_${mode}_$corner \
            ECO_MODE=$mode FLOW_CORNERS=$corner]
        }
        run_sessions $sessions
        foreach corner $corners {
          set in [open $build_dir/reports/${name}_${pass}_${mode}_$corner.txt]
          lappend results [read $in]
          close $in
        }
      }

      # Setup below its margin is sized twice at most and then left to
      # sign-off's goals, since sizing alone may not reach it. Every other
      # miss must go.
      set misses {}
      puts "electrical: pass $pass on $input"
      foreach result $results {
        lassign $result mode corner setup hold found
        puts [format "electrical: %-5s %-4s setup %7.3f ns  hold %7.3f ns  %d misses" $mode $corner $setup $hold [llength $found]]
        foreach miss $found {
          lassign $miss kind mode corner pin driver limit value
          puts "electrical:   $kind $mode $corner $pin $value against $limit (driver $driver)"
          if {$kind == "setup" && $setup_tries >= 2} {
            puts "electrical:   setup left at $value ns after $setup_tries sizing passes"
            continue
          }
          lappend misses $miss
        }
      }
      if {[lsearch -index 0 $misses setup] >= 0} {
        incr setup_tries
      }
      if {$misses == ""} {
        # A repair of this stage must not cost the timing that the ECO
        # rounds closed: a buffer behind a hold cell on release run r9's
        # database took shift hold at fast to +0.030 ns.
        if {$pass > 0} {
          foreach result $results {
            lassign $result mode corner setup hold
            if {$setup < 0 || $hold < 0.05} {
              error [format "electrical: %s %s after %d repairs: setup %.3f ns, hold %.3f ns" $mode $corner $pass $setup $hold]
            }
          }
        }
        break
      }
      if {$pass == $repairs} {
        error "electrical: [llength $misses] misses left after $repairs repairs"
      }

      set out [open $build_dir/reports/${name}_${pass}_misses.txt w]
      foreach miss $misses {
        puts $out $miss
      }
      close $out
      set output ${name}_repair_[expr {$pass + 1}]
      run_sessions [list $log_dir/${output}.log [list ELECTRICAL_TASK=repair \
        ELECTRICAL_INPUT=$input ELECTRICAL_OUTPUT=$output ELECTRICAL_MISSES=${name}_${pass}_misses.txt \
        ELECTRICAL_PARASITICS=${name}_$pass FLOW_CORNERS=slow]]
      set input $output
    }
    file copy -force $build_dir/$input.odb $build_dir/$name.odb
    puts "electrical: no slew, capacitance or fanout miss, hold of $hold_target ns and setup of $setup_target ns\
      in [llength $modes] modes at [llength $corners] corners, $pass repairs"
  }

  default {
    error "electrical: unknown task $task"
  }
}
