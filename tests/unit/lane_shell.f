+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/dte_sync.sv
rtl/dte_reset_sync.sv
rtl/dte_clock_gate.sv
rtl/dte_gray_to_binary.sv
rtl/dte_lane_resets.sv
rtl/dte_lane_receiver.sv
rtl/dte_elastic_write.sv
rtl/dte_elastic_read.sv
rtl/dte_lane.sv
tests/unit/dte_path_engine_stub.sv
tests/unit/lane_shell_tb.sv
