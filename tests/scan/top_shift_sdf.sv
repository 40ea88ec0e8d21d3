`timescale 1ns / 1ps
// Delays of top_shift_tb, run as a second top beside it
module top_shift_sdf;

// The top's file times its own cells and its wires up to the partition pins, and each partition
// takes the partition's file under its instance.
`ifdef SDF_FILE
  initial begin
    $sdf_annotate(`SDF_FILE, top_shift_tb.dut);
    $sdf_annotate(`LANE_SDF_FILE, top_shift_tb.dut.u_lane0);
    $sdf_annotate(`LANE_SDF_FILE, top_shift_tb.dut.u_lane1);
    $sdf_annotate(`LANE_SDF_FILE, top_shift_tb.dut.u_lane2);
    $sdf_annotate(`LANE_SDF_FILE, top_shift_tb.dut.u_lane3);
  end
`endif

  scan_out_delay #(.CHAINS(10)) output_delay (
    .clock   (top_shift_tb.clock),
    .scan_out(top_shift_tb.scan_out)
  );

endmodule
