# Constraints of one mode as signed off, written against the final netlist

# The constraints name cell arcs, so a Liberty view is needed. Any corner's will do.
source [file dirname [info script]]/kit.tcl
read_corner_liberty slow_1p08V_125C
read_db $::env(VIEWS_ODB)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)
