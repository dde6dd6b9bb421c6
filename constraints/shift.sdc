# Scan shift mode constraints of dhp_chip

# core clock at the tester's shift rate
# test_mode puts the receiver and link domains on clk_core at their clock muxes, so it is the
# only clock of the mode.
create_clock -name clk_core -period 40.0 [get_ports core_clk]

# shift pin settings
# test_mode selects clk_core at both clock muxes and passes rst_n around every reset
# synchronizer. scan_en is left free under its tester budget, so that the enable network, the
# shift paths and the capture paths are all timed at the tester cycle.
set_case_analysis 1 [get_ports test_mode]

# clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# tester inputs and outputs, all against core_clk
# adc_data[5:0] are the scan inputs and lnk_data[5:0] the scan outputs. adc_clk reaches only
# the deselected input of its clock mux.
set tester_inputs [get_ports {adc_data[*] adc_strobe adc_clk cmd_in test_mode scan_en}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

# lnk_clk carries clk_core through the link clock mux and is timed as data like the scan outputs.
set tester_outputs [get_ports {lnk_data[*] lnk_clk}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# reset held during shift
# rst_n reaches every flop's reset through the synchronizer bypass, so the tester holds it high
# for the whole shift, or the chains would be cleared.
set_case_analysis 1 [get_ports rst_n]

# asynchronous input
# bist_en reaches only its synchronizer, so it is bounded in delay and has no hold check.
set_input_delay -clock clk_core -max 2.0 [get_ports bist_en]
set_input_delay -clock clk_core -min 0.0 [get_ports bist_en]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports bist_en]
set_false_path -hold -from [get_ports bist_en]
