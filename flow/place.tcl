# Global placement and electrical repair

source $::env(FLOW_DIR)/setup.tcl
read_stage 4_pdn
read_constraints
tighten_crossing 5.4
set_parasitics_model
set_routing_settings
set_cell_restrictions

# The cells take about a quarter of the free core, so the target density packs
# each unit's logic together instead of spreading it over the bands.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1 -skip_io

# Synchronizer of bist_en at its pad
# The path from the pad into the first stage is bounded at 6 ns. In run p8
# the placer put both stages 2 mm away behind seven long-wire buffers, which
# took shift-mode setup at slow from +1.57 ns in release 1.0 to +1.22 ns, so
# the pair goes next to the pad and detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_box [[$block findInst u_pad_bist_en] getBBox]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set x [expr {[[$block getCoreArea] xMax] - 40 * $dbu}]
foreach name {u_core.u_bist_sync.meta$_DFF_PN0_ u_core.u_bist_sync.q$_DFF_PN0_} {
  set flop [$block findInst $name]
  if {$flop == "NULL"} {
    error "place: $name not found"
  }
  $flop setLocation $x $pad_y
  set x [expr {$x - 20 * $dbu}]
}

# Slew, capacitance and the fanout limit of 8
# No wire-length limit is given. Up to release 1.3 every wire over 300 um was
# buffered, although the resizer reads any limit under 3,397 um here as a
# delay loss (RSZ-0065): 3,757 long-wire buffers in release 1.2, and 701 with
# the limit gone in trial t1 at the same slack after the global-route repair.
# Slow nets are left to the timing repair below.
estimate_parasitics -placement
repair_design

# Macro outputs
# The macros' outputs may drive 64 fF at most, and the flow's wire model reads
# a net of this kind lighter than the sign-off extraction: in run s6, DOUT[19]
# of pedestal bank 0 ran 232 um to its read register and extracted at
# 69.45 fF. Each macro output whose loads stand more than 60 um away gets a
# buffer at the pin, kept through the later repairs.
proc buffer_macro_outputs {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      set loads {}
      set far 0
      foreach load [$net getITerms] {
        if {$load == $iterm} {
          continue
        }
        lassign [$load getAvgXY] found x y
        if {abs($x - $px) + abs($y - $py) > $reach} {
          set far 1
        }
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      if {!$far || [llength [$net getBTerms]] > 0} {
        continue
      }
      set first [lindex [lsearch -all -inline -not -exact [$net getITerms] $iterm] 0]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name macro_out_buffer \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
      # global_connect passes over cells kept from repair, so the buffer gets
      # its supply pins here (the supply check of the placed database found
      # 166 open supply pins without this)
      foreach pin [[$first getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set buffer [$pin getInst]
          [$buffer findITerm VDD] connect [$block findNet VDD]
          [$buffer findITerm VSS] connect [$block findNet VSS]
          $buffer setDoNotTouch 1
        }
      }
      incr count
    }
  }
  puts "place: $count macro outputs buffered at their pins"
}
buffer_macro_outputs 60

# Shared tie cells
# Most tied pins are the macros' mask and DLY pins, side by side along the
# macro edges, so each tie cell serves up to 8 neighbouring pins (the kit's
# fanout limit) instead of one. Pins are grouped in horizontal bands of 20 um
# and split where a gap exceeds 40 um. The legalizer moves each new cell off
# the pins' centroid to the nearest free site.
proc share_tie_cells {master_name port_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDefUnits]
  set band [expr {20 * $dbu}]
  set gap [expr {40 * $dbu}]

  set loads {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] != $master} {
      continue
    }
    incr removed
    set net [[$inst findITerm $port_name] getNet]
    if {$net != "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        error "tie net [$net getName] reaches a port"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] != $inst} {
          lassign [$iterm getAvgXY] found x y
          dict lappend loads [expr {$y / $band}] [list $x $y $iterm]
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }

  set groups {}
  foreach row [lsort -integer [dict keys $loads]] {
    set group {}
    foreach load [lsort -integer -index 0 [dict get $loads $row]] {
      if {[llength $group] == 8 || ([llength $group] > 0 && [lindex $load 0] - [lindex $group end 0] > $gap)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
  }

  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set count [llength $group]
    set tie [odb::dbInst_create $block $master ${master_name}_shared_$index]
    set net [odb::dbNet_create $block ${master_name}_shared_net_$index]
    $tie setLocation [expr {$x / $count}] [expr {$y / $count}]
    $tie setPlacementStatus PLACED
    [$tie findITerm $port_name] connect $net
    foreach load $group {
      [lindex $load 2] connect $net
    }
    incr index
  }
  set pins [llength [concat {*}[dict values $loads]]]
  puts "$master_name: $index cells for $pins tied pins"
  return [expr {$pins - $removed}]
}

proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      incr count
    }
  }
  return $count
}

set cells_before [count_cells]
set extra_ties [share_tie_cells sg13g2_tiehi L_HI]
incr extra_ties [share_tie_cells sg13g2_tielo L_LO]
puts "placed cells: [expr {$cells_before + $extra_ties}] with a tie cell for each tied pin, [count_cells] with shared tie cells"

# Setup repair
# repair_design buffers long nets with small cells, which leaves the slow
# corner several nanoseconds short until the drivers are sized. Buffer removal
# stays off in every setup repair of the flow: on release 2.1's netlist its
# move aborted OpenSTA's required-time search (an assertion in
# RequiredVisitor::visitFromToPath) at one thread and at seven, and without
# it this repair ends at +0.059 ns.
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffer_removal
global_connect

write_stage 5_place
