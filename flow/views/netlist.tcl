# Final netlist with supply pins

read_db $::env(VIEWS_ODB)

# The same cells are left out as in the netlist without supplies: fill, pad fill, corners and
# bond pads, which have no function.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_Filler* $name]
        || $name in {sg13g2_Corner bondpad_70x70}} {
      lappend physical_cells $name
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_cells $::env(VIEWS_OUT)
