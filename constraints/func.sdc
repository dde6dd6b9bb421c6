# Functional mode constraints of dhp_chip

# core clock
create_clock -name clk_core -period 8.333 [get_ports core_clk]

# ADC clock, asynchronous to the core
# The clock is declared on its pin, so that the ADC bus budgets count from the pin edge.
create_clock -name clk_adc -period 19.75 [get_ports adc_clk]

# receiver clock mux
# With test_mode at 0 the mux passes adc_clk alone. Its arc from the clk_core input is cut so
# that clk_core does not reach the receiver registers as a second clock.
set_disable_timing -from A1 -to X [get_cells u_core.u_adc_clk_mux.u_cell]

# link clock
# The divided clock is declared on the clock mux after the divider flop, because a generated
# clock on the flop's own output crashes the tree builder.
set link_mux [get_pins u_core.u_link.u_clk_mux.u_cell/X]
create_generated_clock -name clk_link -source [get_ports core_clk] -master_clock clk_core \
    -divide_by 2 $link_mux

# forwarded link clock
# The link data are timed at the board against the forwarded clock, which reaches lnk_clk through
# the output pad alone.
create_generated_clock -name clk_link_out -source $link_mux -master_clock clk_link \
    -combinational [get_ports lnk_clk]

# functional pin settings
# test_mode selects the functional clocks at both clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low. Shift mode times it against the tester cycle.
set_case_analysis 0 [get_ports scan_en]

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

# ADC bus, double data rate against the forwarded adc_clk
# The rising half is captured on the falling edge and the falling half on the next rising edge.
set adc_inputs [get_ports {adc_data[*] adc_strobe}]
set_input_delay -clock clk_adc -max 4.0 $adc_inputs
set_input_delay -clock clk_adc -min 0.0 $adc_inputs
set_input_delay -clock clk_adc -clock_fall -max 4.0 -add_delay $adc_inputs
set_input_delay -clock clk_adc -clock_fall -min 0.0 -add_delay $adc_inputs

# command lane, system-synchronous to core_clk
set_input_delay -clock clk_core -max 12.0 [get_ports cmd_in]
set_input_delay -clock clk_core -min 0.0 [get_ports cmd_in]

# Each bit lasts three core cycles and settles 12 ns after it starts, so the sampling flop has
# two cycles for setup and keeps its hold check at the launching edge. Training picks a phase two
# or three cycles after the bit start. The testbench's command lane run proves it: after training
# it moves the arrival over 0 to 12 ns and drives random values while the line settles.
set cmd_sample [get_pins {u_core.u_cmd.sample_q*/D}]
set_multicycle_path -setup 2 -from [get_ports cmd_in] -to $cmd_sample
set_multicycle_path -hold 1 -from [get_ports cmd_in] -to $cmd_sample

# link lanes against the forwarded clock
set_output_delay -clock clk_link_out -max 7.5 [get_ports {lnk_data[*]}]
set_output_delay -clock clk_link_out -min 0.0 [get_ports {lnk_data[*]}]

# forwarded clock port
# lnk_clk is the source of clk_link_out, so no data path ends there, and this only gives the
# port the budget of every other output.
set_output_delay -clock clk_link -max 2.0 [get_ports lnk_clk]
set_output_delay -clock clk_link -min 0.0 [get_ports lnk_clk]

# static test inputs
set_input_delay -clock clk_core -max 2.0 [get_ports {test_mode scan_en}]
set_input_delay -clock clk_core -min 0.0 [get_ports {test_mode scan_en}]

# asynchronous inputs
# rst_n reaches only reset synchronizers and bist_en only its synchronizer, so both are bounded
# in delay and have no hold check. bist_en is high all through BIST mode, but that mode begins
# at its rising edge, so it gets no case analysis in any mode and keeps its bound.
set async_inputs [get_ports {rst_n bist_en}]
set_input_delay -clock clk_core -max 2.0 $async_inputs
set_input_delay -clock clk_core -min 0.0 $async_inputs
set_max_delay 6.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# receiver crossings
# The Gray pointers, the FIFO words behind them and the reset handshake cross between clk_adc
# and clk_core through synchronizers, so the paths are bounded well inside a core cycle and have
# no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
