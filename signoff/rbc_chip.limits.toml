# Pennant-RBC chip limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.0                 # crossings and asynchronous pins

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "io_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*_rx_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*_tx_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.30]

# Ports
[[timing.port]]
name = ["host_data*", "host_frame", "m0_data*", "m0_frame", "m1_data*", "m1_frame", "m2_data*", "m2_frame", "m3_data*", "m3_frame"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
output_ns = [-1.0, 4.5]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [10, 40]
output_pct = [-10, 40]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# Goals
[[goal]]
figure = "bench_xor_window_cycles"
max = 512

[[goal]]
figure = "bench_mbist_cycles"
max = 30000

# Outline at RTL freeze: the final cell and SRAM area (1,764,291 um2) at 53%
# core utilization, core height 1.4 times its width, and the pad ring around it
[[goal]]
figure = "die_area_um2"
max = 6730000
