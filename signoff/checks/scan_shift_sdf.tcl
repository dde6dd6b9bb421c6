# SDF of the routed chip at one corner, for the scan and BIST simulations

# Inputs come from the environment: SDF_NETLIST, SDF_SPEF, SDF_LIBS (a list), SDF_OUT.
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design dhp_chip
read_spef $::env(SDF_SPEF)

# board driver and load as in the mode constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# The netlist names hold dots, so the divider is a slash and the dots stay escaped.
write_sdf -divider / -digits 4 -include_typ -no_timestamp $::env(SDF_OUT)
puts "SDF written: $::env(SDF_OUT)"
