# Scan chain stitching by location, after global placement

source $::env(FLOW_DIR)/setup.tcl
read_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 6

proc pad_net {pad pin} {
  return [[[ord::get_db_block] findInst $pad] findITerm $pin]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock domains
# Before the tree every flop hangs on its source net: the core clock pad, one
# of the two clock muxes, or an inverter behind the ADC mux for the falling
# edge. The chains treat each as a domain of its own.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      error "clock of [$flop getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {$master == "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
      continue
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  switch -- [$driver getName] {
    u_pad_core_clk { set domain core }
    u_core.u_adc_clk_mux.u_cell { set domain adc }
    u_core.u_link.u_clk_mux.u_cell { set domain link }
    default { error "[$flop getName] is clocked from [$driver getName]" }
  }
  if {$inverted} {
    append domain _fall
  }
  return $domain
}

# The first and last flop of a domain's run in a chain must not be a
# synchronizer stage, or its input would come from a port or another clock and
# its output reach a port.
proc is_synchronizer {flop} {
  return [regexp {\.(u_\w*sync|u_rst_\w+)\.(meta|held|q)\M} [$flop getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_sdfrbp_1"} {
    dict lappend flops [clock_domain $inst] [list {*}[center $inst] $inst]
  }
}
dict for {domain members} $flops {
  puts "scan: [llength $members] flops on $domain"
}
foreach domain [dict keys $flops] {
  if {$domain ni {adc_fall adc core link}} {
    error "no chain order for domain $domain"
  }
}

# Serpentine order
# Flops are taken in rows of 30 um from south to north, alternately west to
# east and back, with the first row starting at the end nearer to where the
# chain stands.
proc serpentine {members from_x} {
  set row_height [expr {30 * [[ord::get_db_block] getDefUnits]}]
  set rows {}
  set low [lindex [lsort -integer -index 1 $members] 0 1]
  foreach member $members {
    dict lappend rows [expr {([lindex $member 1] - $low) / $row_height}] $member
  }
  set west_first [expr {abs([lindex [lsort -integer -index 0 $members] 0 0] - $from_x) \
    <= abs([lindex [lsort -integer -index 0 $members] end 0] - $from_x)}]
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$west_first} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set west_first [expr {!$west_first}]
  }
  return $order
}

proc keep_synchronizers_inside {order} {
  if {[llength $order] < 3} {
    return $order
  }
  set inner [lsearch -all -not [lmap member $order {is_synchronizer [lindex $member 2]}] 1]
  if {[llength $inner] < 2} {
    error "a domain run of [llength $order] flops is all synchronizers"
  }
  set first [lindex $inner 0]
  set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
  set inner [lsearch -all -not [lmap member $order {is_synchronizer [lindex $member 2]}] 1]
  set last [lindex $inner end]
  return [linsert [lreplace $order $last $last] end [lindex $order $last]]
}

# Chains and their ports
# Chain i enters from the pad of adc_data[i] and leaves through lnk_data[i].
# The chains stand side by side in vertical strips, ordered west to east like
# the link pads at their ends.
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend chains [list [lindex [[pad_net u_pad_lnk_data_$i c2p] getAvgXY] 1] $i]
}
set strip_chain [lmap entry [lsort -integer -index 0 $chains] {lindex $entry 1}]

set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
for {set i 0} {$i < $chain_count} {incr i} {
  set length($i) [expr {$total / $chain_count + ($i < $total % $chain_count)}]
}

# Every chain begins in the ADC domain, whose flops line the south edge next
# to the scan inputs, so that the path from adc_data[i] stays on adc_clk. The
# ADC flops are shared out west to east, and each share starts with its
# falling-edge flops, which a rising-edge flop may follow but never precede.
set adc [lsort -integer -index 0 [concat [dict get $flops adc_fall] [dict get $flops adc]]]
set core [lsort -integer -index 0 [dict get $flops core]]
set link [dict get $flops link]
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set count [expr {[llength $adc] / $chain_count + ($k < [llength $adc] % $chain_count)}]
  set share [lrange $adc $start [expr {$start + $count - 1}]]
  incr start $count
  set fall {}
  set rise {}
  foreach member $share {
    if {[clock_domain [lindex $member 2]] == "adc_fall"} {
      lappend fall $member
    } else {
      lappend rise $member
    }
  }
  set adc_share([lindex $strip_chain $k]) [list $fall $rise]
}

# The link flops sit by the north pads and all end the chain whose strip
# holds most of them.
set link_x [lindex [lsort -integer [lmap member $link {lindex $member 0}]] [expr {[llength $link] / 2}]]
set link_strip [expr {min($chain_count - 1, [lsearch -sorted -integer -bisect [lmap member $core {lindex $member 0}] $link_x] * $chain_count / [llength $core])}]
set link_chain [lindex $strip_chain $link_strip]

set start 0
foreach i $strip_chain {
  set count [expr {$length($i) - [llength [concat {*}$adc_share($i)]]}]
  if {$i == $link_chain} {
    incr count -[llength $link]
  }
  set core_share($i) [lrange $core $start [expr {$start + $count - 1}]]
  incr start $count
}
if {$start != [llength $core]} {
  error "core flops left over: [expr {[llength $core] - $start}]"
}

# Stitching
set existing {}
foreach net [$block getNets] {
  dict set existing [$net getName] 1
}
set scan_enable [[pad_net u_pad_scan_en p2c] getNet]
set test_mode [[pad_net u_pad_test_mode p2c] getNet]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  if {[$iterm getNet] == "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
  }
  return [$iterm getNet]
}

# A hop of more than 60 um, or one from a flop that already drives the fanout
# limit of 8, leaves through a buffer of its own, so the functional net keeps
# its load and only the scan net is repaired.
proc scan_link {flop x y} {
  global buffer_master
  set block [ord::get_db_block]
  lassign [center $flop] from_x from_y
  set fanout [expr {[llength [[output_net $flop] getITerms]] - 1}]
  if {abs($x - $from_x) + abs($y - $from_y) <= 60 * [$block getDefUnits] && $fanout < 8} {
    return [output_net $flop]
  }
  set buffer [odb::dbInst_create $block $buffer_master [$flop getName]_scan_buffer]
  place_at $buffer $from_x $from_y
  [$buffer findITerm A] connect [output_net $flop]
  set net [odb::dbNet_create $block [$flop getName]_scan_link]
  [$buffer findITerm X] connect $net
  return $net
}

# A lockup latch, open while the launching clock is low, holds the last bit of
# one domain for half a cycle, so the next domain's clock may arrive up to half
# a period late or early in shift.
proc insert_lockup {chain index from_flop} {
  global tie_master lockup_master
  set block [ord::get_db_block]
  set name scan_lockup_${chain}_$index
  lassign [center $from_flop] x y
  set latch [odb::dbInst_create $block $lockup_master $name]
  place_at $latch $x $y
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  place_at $tie $x $y
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from_flop]
  set q [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $q
  return [list $latch $q]
}

# Names are written as the netlist spells them, without the database's escapes.
proc json_string {text} {
  return "\"[string map {\\ "" \" \\\"} $text]\""
}

set record [open $build_dir/scan_chains.json w]
puts $record "\{\"generator\": \"flow/stitch.tcl\", \"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\", \"chains\": \["
set lockups 0
for {set i 0} {$i < $chain_count} {incr i} {
  lassign $adc_share($i) fall rise
  lassign [[pad_net u_pad_adc_data_$i p2c] getAvgXY] found pad_x pad_y
  set segments [list \
    [keep_synchronizers_inside [serpentine $fall $pad_x]] \
    [keep_synchronizers_inside [serpentine $rise $pad_x]]]
  set last_x [expr {[llength $rise] > 0 ? [lindex $segments 1 end 0] : $pad_x}]
  lappend segments [keep_synchronizers_inside [serpentine $core_share($i) $last_x]]
  if {$i == $link_chain} {
    lappend segments [keep_synchronizers_inside [serpentine $link [lindex $segments 2 end 0]]]
  }

  # scan input, buffered at the pad so that the functional net keeps its load
  set input [odb::dbInst_create $block $buffer_master scan_in_buffer_$i]
  place_at $input $pad_x $pad_y
  [$input findITerm A] connect [[pad_net u_pad_adc_data_$i p2c] getNet]
  set previous [odb::dbNet_create $block scan_in_$i]
  [$input findITerm X] connect $previous

  set cells {}
  set previous_domain ""
  set last ""
  foreach segment $segments {
    foreach member $segment {
      set flop [lindex $member 2]
      set domain [clock_domain $flop]
      if {$previous_domain != "" && $previous_domain != $domain && !($previous_domain == "adc_fall" && $domain == "adc")} {
        lassign [insert_lockup $i $lockups $last] latch previous
        lappend cells "\{\"cell\": [json_string [$latch getName]], \"kind\": \"lockup\", \"clock\": \"$previous_domain\"\}"
        incr lockups
      }
      if {$last != "" && $previous == ""} {
        set previous [scan_link $last {*}[center $flop]]
      }
      [$flop findITerm SCD] connect $previous
      [$flop findITerm SCE] connect $scan_enable
      lappend cells "\{\"cell\": [json_string [$flop getName]], \"kind\": \"flop\", \"clock\": \"$domain\"\}"
      set previous ""
      set previous_domain $domain
      set last $flop
    }
  }

  # scan output, selected by test_mode in front of the link pad
  set pad_pin [pad_net u_pad_lnk_data_$i c2p]
  set functional [$pad_pin getNet]
  lassign [$pad_pin getAvgXY] found x y
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$i]
  place_at $mux $x $y
  $pad_pin disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect [scan_link $last $x $y]
  [$mux findITerm S] connect $test_mode
  set output [odb::dbNet_create $block lnk_data_out_$i]
  [$mux findITerm X] connect $output
  $pad_pin connect $output

  set flop_count [llength [concat {*}$segments]]
  puts "scan: chain $i from adc_data\[$i\] to lnk_data\[$i\], $flop_count flops, [llength $segments] domain runs"
  set separator [expr {$i < $chain_count - 1 ? "," : ""}]
  puts $record "  \{\"scan_in\": \"adc_data\[$i\]\", \"scan_out\": \"lnk_data\[$i\]\", \"length\": $flop_count,"
  puts $record "   \"cells\": \[\n    [join $cells ",\n    "]\]\}$separator"
}
puts $record "\]\}"
close $record
puts "scan: $lockups lockup latches"

# Clock gates open in shift
# Synthesis ties each gate's test enable low. On scan_en every gate passes
# the clock while the chains shift, and in capture its own enable decides.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
    set test_pin [$inst findITerm SCE]
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gate_count
  }
}
puts "scan: $gate_count clock gates open on scan_en"

# A flop that is still open here was missed by the domain split.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_sdfrbp_1" && [[$inst findITerm SCD] getNet] == "NULL"} {
    error "[$inst getName] is on no chain"
  }
}

# Scan enable tree
# Leaves take at most seven SCE pins, because the clock tree stage later hangs
# each clock gate copy on the leaf of its first flop. The tree's nets are held
# through the repair below and marked dont_touch only after the clock tree,
# since the tree stage must still connect the copies to them.
set tree_halo [expr {12 * $dbu}]
set core [$block getCoreArea]
set tree_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tree_keepouts [list [expr {[$box xMin] - $tree_halo}] [expr {[$box yMin] - $tree_halo}] \
      [expr {[$box xMax] + $tree_halo}] [expr {[$box yMax] + $tree_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend tree_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point on a macro, its halo or a hard blockage goes to the nearest edge
# inside the core.
proc free_point {x y} {
  global tree_keepouts core
  foreach keepout $tree_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1] \
        [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]]
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x >= [$core xMin] && $new_x <= [$core xMax] && $new_y >= [$core yMin] && $new_y <= [$core yMax]} {
          return [list $new_x $new_y]
        }
      }
    }
  }
  return [list $x $y]
}

# Recursive split along the longer side, into as few groups as the capacity
# allows, with the groups' sizes kept even
proc split_by_location {items capacity} {
  set count [llength $items]
  if {$count <= $capacity} {
    return [list $items]
  }
  set groups [expr {($count + $capacity - 1) / $capacity}]
  set low_count [expr {$count * ($groups / 2) / $groups}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [split_by_location [lrange $sorted 0 [expr {$low_count - 1}]] $capacity] \
    [split_by_location [lrange $sorted $low_count end] $capacity]]
}

proc enable_buffer {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [free_point $x $y] x y
  place_at $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  return $inst
}

set enable_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_pins [list {*}[center [$iterm getInst]] $iterm]
  }
}
set level_masters {1 sg13g2_buf_4 2 sg13g2_buf_8}
set nodes $enable_pins
set enable_nets {}
set capacity 7
set level 1
while {$level == 1 || [llength $nodes] > 8} {
  set master sg13g2_buf_16
  if {[dict exists $level_masters $level]} {
    set master [dict get $level_masters $level]
  }
  set next {}
  foreach group [split_by_location $nodes $capacity] {
    set index [llength $next]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set buffer [enable_buffer scan_enable_buffer_${level}_$index $master $x $y]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    lappend enable_nets $net
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list {*}[center $buffer] [$buffer findITerm A]]
  }
  puts "scan: scan enable level $level, [llength $next] $master buffers over [llength $nodes] loads"
  set nodes $next
  set capacity 8
  incr level
}

lassign [[pad_net u_pad_scan_en p2c] getAvgXY] found pad_x pad_y
set root_x [expr {min(max($pad_x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
set root_y [expr {min(max($pad_y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
set root [enable_buffer scan_enable_buffer_root sg13g2_buf_16 $root_x $root_y]
set root_net [odb::dbNet_create $block scan_enable_root]
lappend enable_nets $root_net
[$root findITerm X] connect $root_net
foreach item $nodes {
  [lindex $item 2] connect $root_net
}
[$root findITerm A] connect $scan_enable
puts "scan: scan enable root at ([expr {$root_x / $dbu}], [expr {$root_y / $dbu}]) drives [llength $nodes] buffers,\
  [llength $enable_pins] SCE pins in all"

# Long scan hops and the new cells' slew
# Placement repair has already sized the functional nets, and a second pass
# over them would break its large buffers into chains again, so every net that
# existed before stitching is held. The constraints are not read, because
# their case analysis on test_mode would leave its net, which now reaches the
# link pads, unbuffered.
set_parasitics_model
set_routing_settings
set_cell_restrictions
dict unset existing [$scan_enable getName]

# test_mode's fan-out through buffers and inverters is repaired with the new
# nets. It is constant in every mode, so the later repairs, which read the
# constraints, never buffer it: in run r9 a synthesis inverter on it still
# drove ten loads at sign-off.
set pending [list $test_mode]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict unset existing [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set held {}
foreach net $enable_nets {
  $net setDoNotTouch 1
  lappend held $net
}
foreach net [$block getNets] {
  if {[dict exists $existing [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
global_connect

write_stage 5_stitch
