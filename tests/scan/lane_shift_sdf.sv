`timescale 1ns / 1ps
// Delays of lane_shift_tb, run as a second top beside it
module lane_shift_sdf;

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, lane_shift_tb.dut);
`endif

  scan_out_delay #(.CHAINS(2)) output_delay (
    .clock   (lane_shift_tb.clock),
    .scan_out(lane_shift_tb.scan_out)
  );

endmodule
