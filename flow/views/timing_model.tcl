# Liberty timing model of dhp_chip at one corner

source [file dirname [info script]]/kit.tcl

# One corner per session, or the fast model would get the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# functional constraints, without the board's driving cell
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name dhp_chip_$corner -cell_name dhp_chip $::env(VIEWS_OUT)
