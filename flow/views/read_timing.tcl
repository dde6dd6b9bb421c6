# Reads the netlist, one corner's parasitics and one mode's constraints back into OpenSTA

source [file dirname [info script]]/kit.tcl
read_corner_liberty $::env(VIEWS_CORNER)
read_verilog $::env(VIEWS_NETLIST)
link_design dhp_chip
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

report_parasitic_annotation
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_wns
report_tns
