--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -134,6 +134,8 @@
       expect_known("apb_pready", apb_pready);
       expect_known("apb_pslverr", apb_pslverr);
       expect_known("scan_out", ^scan_out);
+      expect_known("u_combiner.tx_saturated", ^dut.u_combiner.tx_saturated);
+      expect_known("u_regfile.errors", ^dut.u_regfile.errors);
       check_lane("u_lane0", dut.u_lane0.dsk_head_marker, dut.u_lane0.dsk_fill, dut.u_lane0.dsk_framed,
                  dut.u_lane0.dsk_live, dut.u_lane0.dsk_running, dut.u_lane0.dsk_pop_marker,
                  dut.u_lane0.sum_valid,
