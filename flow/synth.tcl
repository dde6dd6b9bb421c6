# Synthesis: the platform's script with clock gates on the core clock

# Yosys's clockgate turns each set of core-clock flops that share an enable
# into plain flops behind one sg13g2_slgcp_1, ahead of flop mapping. Sets of
# fewer than eight flops keep their enable multiplexer. The pass takes no
# selection, so the flops of the ADC and link clocks, whose trees the tree
# builder makes, first get their multiplexers back. The test enable is
# tied low here and joined to scan_en by the scan stage, so that every gated
# flop shifts. The clock tree stage clones each gate next to its flops.
proc dfflibmap {args} {
  yosys dffunmap -ce-only {t:$_*FFE_*} w:core_clk_core %co1 %d
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
  yosys tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt stat -width
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
