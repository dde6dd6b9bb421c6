# Scan flop replacement, ahead of the power grid (scan_replace fails on IHP once the grid exists)

source $::env(FLOW_DIR)/setup.tcl
read_stage 2_macros

# Every flop of the kit has an asynchronous reset, so each one becomes an
# sg13g2_sdfrbp_1 with the same pins plus SCD and SCE. OpenROAD's scan_replace
# crashes on this netlist, so the masters are swapped in the database. Scan
# enable and scan data stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
# The masters differ in pin count, so each flop is rebuilt under its own name.
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
}

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_[12]$} $name]} {
    incr plain
  } elseif {$name == "sg13g2_sdfrbp_1"} {
    incr scan
  }
}
puts "scan: $scan flops replaced by sg13g2_sdfrbp_1, $plain left without scan"
if {$plain > 0} {
  error "$plain flops were not replaced"
}

write_stage 3_scan
