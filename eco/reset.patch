--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -135,6 +135,7 @@
       expect_known("apb_pslverr", apb_pslverr);
       expect_known("scan_out", ^scan_out);
       expect_known("u_combiner.tx_saturated", ^dut.u_combiner.tx_saturated);
+      expect_known("u_combiner.clip_status", ^dut.u_combiner.clip_status);
       expect_known("u_regfile.errors", ^dut.u_regfile.errors);
       check_lane("u_lane0", dut.u_lane0.dsk_head_marker, dut.u_lane0.dsk_fill, dut.u_lane0.dsk_framed,
                  dut.u_lane0.dsk_live, dut.u_lane0.dsk_running, dut.u_lane0.dsk_pop_marker,
