# Lane partition (dte_lane), hardened once and placed four times in dte_top.
# Port budgets of the partition follow the top's budget split and are kept
# in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                      # ceiling: twice the planned 20,000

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

# Outline: the partition at 52% utilization, at most as wide as the top's
# outline allows. At the released height of 536.76 um, the top's east strip
# keeps the table SRAMs (784.48 um) and their 4-row halos only up to a
# partition width of 3762.24 um (release 1.2.1: 3649.92 um).
[[goal]]
figure = "die_area_um2"
max = 2020000
