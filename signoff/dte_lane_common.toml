# Settings of the partition that the base and the 4,096-sample derivative share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dte_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_lane_shift.sdc"]

# Port budgets, derived from the top's split in the constraints document
[[timing.port]]
name = "lane_data*"
input_ns = [0.0, 7.7]
against = "pin"

[[timing.port]]
name = "lane_marker"
input_ns = [0.0, 7.7]
against = "pin"

[[timing.port]]
name = "dsk_*"
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]

[[timing.port]]
name = "seg_*"
input_ns = [0.1, 4.0]

[[timing.port]]
name = "sum_*"
output_ns = [0.0, 6.9]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 6.9]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# History banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Trajectory table, in the top's RTL that the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties the scan outputs low"

# Crossings from lane_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_write.write_pointer_gray"]
to = ["u_read.u_wptr_sync.stage1"]
reason = "write pointer, Gray coded, one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_write.overflow_toggle", "u_receiver.frame_error_toggle"]
reason = "event toggles, each changes once per event and the core side detects the edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.framed"]
reason = "level that rises once after a lane reset"

[[crossing]]
scheme = "qualified"
from = ["u_write.g_entry*"]
to = ["u_read.head"]
reason = "FIFO entries, loaded into the head only after the synchronized write pointer has passed them"

# Crossings from core_clk to lane_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_read.read_pointer_gray"]
to = ["u_write.u_rptr_sync.stage1"]
reason = "read pointer, Gray coded, one bit changes per pop or discard"

# Resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through dte_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_core_reset_sync.stage2", "u_resets.u_core_reset_copy.stage2"]
modes = ["func"]
reason = "reset copies, plain synchronizers that assert and release on the receiving clock"

# Resets in the shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the reset pins bypass the synchronizers, so scan controls every reset"
