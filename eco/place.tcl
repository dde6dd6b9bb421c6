# ECO placement: the transplant's cells go to free sites next to their seeds,
# and every cell of release 1.2 stays where it is.

source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/1_netlist.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set listing [open $build_dir/new_cells.txt]
set new_cells [split [string trim [read $listing]] "\n"]
close $listing
puts "eco place: [llength $new_cells] new cells"

# Free sites
# Fill cells count as free: the fill stage puts them back after routing.
remove_fillers

# Start cells locked
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set seeds {}
foreach name $new_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  dict set seeds $name [$inst getLocation]
}

# New cells get one site on each side, so that their pins stay reachable
# between the locked neighbours (run p6 lost the access to a kept flop's SCD
# pin to an abutting hold cell).
set_placement_padding -global -left 0 -right 0
set moving [lmap name $new_cells {sta::find_instance $name}]
set_placement_padding -instances $moving -left 1 -right 1
detailed_placement
set_placement_padding -instances $moving -left 0 -right 0

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement

# Displacement from the seeds
set worst 0
set total 0
foreach name $new_cells {
  lassign [dict get $seeds $name] x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set total [expr {$total + $moved}]
  if {$moved > $worst} {
    set worst $moved
  }
}
if {[llength $new_cells] > 0} {
  puts [format "eco place: new cells moved %.1f um on average, %.1f um at most from their seeds" \
    [expr {$total / [llength $new_cells]}] $worst]
}

global_connect
write_db $build_dir/2_place.odb
