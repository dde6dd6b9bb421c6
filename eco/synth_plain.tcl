# Synthesis without clock gates, for the ECO's comparison of next-state functions

# Every enable stays a multiplexer in front of its flop, so that a register's
# next state is one cone of logic.
proc dfflibmap {args} {
  yosys dffunmap -ce-only
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
