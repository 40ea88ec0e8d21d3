# Lane partition of the 4,096-sample derivative (dte_lane_4k), hardened once
# and placed four times in dte_top_4k. Port budgets of the partition follow the
# top's budget split and are kept in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 45000                      # ceiling: twice the planned 22,700

[timing]
max_delay_ns = 6.0                 # Gray pointer buses and every other crossing

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.05, 0.244]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 16.276                 # 61.44 MHz
uncertainty_ns = [0.05, 0.488]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz on every clock pin, one group
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 2.0                  # partition share of the 3% per rail; the top has 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
