# Settings of the top that the base and the 4,096-sample derivative share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_top_shift.sdc"]

# Port budgets in shift mode, as in the functional mode
[[timing.port]]
name = "lane0_*"
modes = ["shift"]
input_ns = [1.0, 7.3]

[[timing.port]]
name = "lane1_*"
modes = ["shift"]
input_ns = [1.0, 7.3]

[[timing.port]]
name = "lane2_*"
modes = ["shift"]
input_ns = [1.0, 7.3]

[[timing.port]]
name = "lane3_*"
modes = ["shift"]
input_ns = [1.0, 7.3]

[[timing.port]]
name = "tx*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties the top's scan outputs low"

# APB bridge, pclk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
to = ["u_apb_bridge.u_req_sync.stage1"]
reason = "request line of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data"]
reason = "held access, stable from before the request rises until the acknowledge returns"

# APB bridge, core_clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge"]
to = ["u_apb_bridge.u_ack_sync.stage1"]
reason = "acknowledge line of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "held response, stable from before the acknowledge rises until the request falls"

# Raw resets into the partitions
# Each partition takes its raw reset pins and releases them through its own reset synchronizers, which
# its own crossings check verifies; the top cannot see inside the hardened block.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes = ["func"]
reason = "raw resets into the hardened partitions, released inside each by its own reset synchronizers"

# Resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through dte_reset_sync in each domain; the copies between core_clk and pclk take the pins through plain synchronizers"

# Resets in the shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn", "lane_rst_n*"]
modes = ["shift"]
reason = "with test_mode at 1 the reset pins bypass the synchronizers, so scan controls every reset"
