# Global-route estimate of the nets without detailed wires

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(ESTIMATE_INPUT)
set_parasitics_model
set_routing_settings
global_route -congestion_iterations 50

# With several corners OpenROAD writes one file for each (NAME_CORNER.spef),
# with one corner only NAME.spef, which is renamed to match.
set name $build_dir/$::env(ESTIMATE_OUTPUT)
estimate_parasitics -global_routing -spef_file $name.spef
if {[llength $flow_corners] == 1} {
  file rename -force $name.spef ${name}_$flow_corners.spef
}
