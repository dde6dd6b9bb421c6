# Checks and timing of the placed design (func mode, slow corner)

source $::env(FLOW_DIR)/setup.tcl
read_stage 6_dplace
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Constraints
# Every warning while the SDC is read is a name that matched nothing or a
# command that did not apply.
utl::teeStringBegin
read_constraints
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_messages line]} {
  lappend failures "constraints: $line"
}
set_parasitics_model
estimate_parasitics -placement

# Scan data and scan enable of the flops stay open until the chains are
# stitched, so those pins alone may be unconstrained endpoints. The spare
# flops have their clock tied low, so their clock pins alone may be unclocked.
sta::with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set open_scan_pins 0
set spare_clock_pins 0
set unclocked_pins 0
set setup_faults 0
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line == "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line match count]} {
    set unclocked_pins $count
  } elseif {[regexp {/SC[DE]$} $line]} {
    incr open_scan_pins
  } elseif {[regexp {^spare_\d+_\d+_flop/CLK$} $line]} {
    incr spare_clock_pins
  } else {
    incr setup_faults
    puts "check_setup: $line"
  }
}
if {$unclocked_pins != $spare_clock_pins} {
  incr setup_faults
  puts "check_setup: $unclocked_pins unclocked register pins, $spare_clock_pins of them on spare flops"
}
puts "check_setup: $open_scan_pins scan data and enable pins open until stitching"
puts "check_setup: $spare_clock_pins spare flops with their clock tied"
if {$setup_faults > 0} {
  lappend failures "check_setup: $setup_faults findings besides the open scan pins"
}

# Placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Supplies
foreach net {VDD VSS} {
  utl::teeStringBegin
  catch {check_power_grid -net $net}
  set grid_messages [utl::teeStringEnd]
  if {![string match "*All shapes on net $net are connected*" $grid_messages]} {
    lappend failures "grid: $net is not connected throughout"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "grid: $open_supplies supply pins on no net"
}

# Each core supply pad needs a strap of its own net on the top metals.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD }
    sg13g2_IOPadVss { set net VSS }
    default { continue }
  }
  set pad [$inst getBBox]
  set joined 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![string match TopMetal* [[$box getTechLayer] getName]]} {
        continue
      }
      if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
        set joined 1
      }
    }
  }
  if {!$joined} {
    lappend failures "grid: [$inst getName] has no strap from the core ring"
  }
}

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they
# run side by side for more than 50 um
set lines {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2"} {
        lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set bR_violations 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $lines $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $lines $j] bx0 by0 bx1 by1
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5 * $dbu || min($bx1 - $bx0, $by1 - $by0) > 5 * $dbu}]
    if {!$wide} {
      continue
    }
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {-$run_x}]
    set gap_y [expr {-$run_y}]
    if {($run_x > 50 * $dbu && $gap_y > 0 && $gap_y < 5 * $dbu) || ($run_y > 50 * $dbu && $gap_x > 0 && $gap_x < 5 * $dbu)} {
      incr bR_violations
      puts "TM2.bR: [lindex $lines $i] and [lindex $lines $j]"
    }
  }
}
if {$bR_violations > 0} {
  lappend failures "grid: $bR_violations TopMetal2 pairs closer than TM2.bR"
}

# Size
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]

# Timing
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
sta::with_output_to_variable endpoints {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
}
sta::with_output_to_variable worst {
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
}

set summary [open $build_dir/reports/6_dplace.txt w]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "func slow corner after placement: WNS %.3f ns, TNS %.2f ns" \
  [expr {min($wns, 0) * 1e9}] [expr {$tns * 1e9}]]
puts $summary "\nworst endpoints of each clock group"
puts $summary $endpoints
close $summary
puts [read [open $build_dir/reports/6_dplace.txt]]
puts $worst

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  file delete $build_dir/reports/6_dplace.txt
  error "[llength $failures] checks failed"
}
