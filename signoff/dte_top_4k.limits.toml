# Top level of the 4,096-sample derivative (dte_top_4k) with four dte_lane_4k
# partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # ceiling: twice the planned 12,000 of the top's own logic

[timing]
max_delay_ns = 6.0                 # every crossing and asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.05, 0.244]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 16.276                 # 61.44 MHz, one for each lane
uncertainty_ns = [0.05, 0.488]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz on every clock pin, one group
uncertainty_ns = [0.05, 1.2]

# Lane inputs, west edge, against that lane's clock at its pin
[[timing.port]]
name = "lane0_*"
modes = ["func"]
input_ns = [1.0, 7.3]
against = "pin"

[[timing.port]]
name = "lane1_*"
modes = ["func"]
input_ns = [1.0, 7.3]
against = "pin"

[[timing.port]]
name = "lane2_*"
modes = ["func"]
input_ns = [1.0, 7.3]
against = "pin"

[[timing.port]]
name = "lane3_*"
modes = ["func"]
input_ns = [1.0, 7.3]
against = "pin"

# Output streams, east edge, against core_clk
[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 3.3]

# APB3, south edge, against pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 1.0                  # top share of the 3% per rail; each partition has 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# One sample per lane every four core cycles (30.72 Msps per lane)
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# Release of the deskewed elastic buffers to the output pins, zero programmed delay
[[goal]]
figure = "bench_latency_cycles"
max = 24
