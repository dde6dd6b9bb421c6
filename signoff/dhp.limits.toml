# Waikato-DHP chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 standard cells
cells = 62000

[limits]
# 2% per rail at 1.25 times the peak-workload power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 6.0

# clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func", "bist"]
# the ADC runs at 20 ns; 19.75 ns makes the 76-cycle row spacing a timed case
period_ns = 19.75
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_link", "clk_link_out"]
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ports

[[timing.port]]
name = ["adc_data*", "adc_strobe"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["lnk_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"

[[timing.port]]
name = ["cmd_in"]
modes = ["func", "bist"]
input_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput: rows accepted every 76 core cycles
[[goal]]
figure = "bench_row_cycles"
max = 76

# outline at RTL freeze: die 4240.00 x 1810.62 um from the south pad pitch and 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7677100
