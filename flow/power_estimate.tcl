# Peak-workload power of a trial database, before sign-off
# The activity comes from an earlier sign-off run (ACTIVITY, its per-pin
# activity file). Only ports and register outputs take it, since they have
# the same function in every build; OpenSTA propagates it through the logic
# and through the clock gates, whose enable duties come from GATE_DUTY (the
# gate census of flow/gate_census.py or signoff/checks/port_trace.py).
set ::env(FLOW_CORNERS) typ
source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(POWER_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
estimate_parasitics -placement

# Activity by pin name, with "." between instance and pin
set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $file

set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name] && [get_property $port direction] == "input"} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    incr ports
  }
}
set outputs 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction == output"] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    incr outputs
  }
}

# Gate enables: each clone's GATE net is the net that synthesis gave its gate.
set duty [dict create]
set file [open $::env(GATE_DUTY)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line ,] enable_net value
  dict set duty [string map {\\ {}} $enable_net] $value
}
close $file
set gates 0
set clock_period 8.333e-9
foreach inst [get_cells -quiet clock_gate_*] {
  set pin [get_pins [get_full_name $inst]/GATE]
  set net [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
  if {[dict exists $duty $net]} {
    set high [dict get $duty $net]
    # one rise and one fall in each run of high cycles is not known, so the
    # transition density is taken at one change per cycle at most
    sta::set_power_pin_activity $pin [expr {2.0 * min($high, 1.0 - $high) / $clock_period}] $high
    incr gates
  }
}
puts "power estimate: $ports ports, $outputs register outputs and $gates gate enables annotated"
report_power
