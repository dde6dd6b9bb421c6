# Reads the abstract LEF and one netlist back into OpenROAD

source [file dirname [info script]]/kit.tcl
read_kit_lef
read_lef $::env(VIEWS_LEF)
read_verilog $::env(VIEWS_NETLIST)
link_design dhp_chip

# The abstract's pins against the netlist's ports
# The netlist without supply pins has no supply ports either, and is held to the signal pins.
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set with_supplies [expr {"VDD" in $ports}]
set pins {}
foreach mterm [[[ord::get_db] findMaster dhp_chip] getMTerms] {
  if {$with_supplies || [$mterm getSigType] ni {POWER GROUND}} {
    lappend pins [$mterm getName]
  }
}

set differences 0
foreach name $ports {
  if {$name ni $pins} {
    puts "views: port $name of the netlist has no pin in the abstract"
    incr differences
  }
}
foreach name $pins {
  if {$name ni $ports} {
    puts "views: pin $name of the abstract is not a port of the netlist"
    incr differences
  }
}
if {$differences > 0} {
  exit 1
}
puts "views: [llength [$block getInsts]] instances linked, [llength $ports] ports, each a pin of the abstract"
