+incdir+tools
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/dte_sync.sv
rtl/dte_reset_sync.sv
rtl/dte_clock_gate.sv
rtl/dte_hist_ram.sv
rtl/dte_gray_to_binary.sv
rtl/dte_multiply_add.sv
rtl/dte_sine_table.sv
rtl/dte_lane_resets.sv
rtl/dte_lane_receiver.sv
rtl/dte_elastic_write.sv
rtl/dte_elastic_read.sv
rtl/dte_history.sv
rtl/dte_path_state.sv
rtl/dte_sincos.sv
rtl/dte_farrow.sv
rtl/dte_rotator.sv
rtl/dte_path_sum.sv
rtl/dte_path_engine.sv
rtl/dte_lane.sv
rtl/dte_table_ram.sv
rtl/dte_top_resets.sv
rtl/dte_apb_bridge.sv
rtl/dte_regfile.sv
rtl/dte_deskew.sv
rtl/dte_loader.sv
rtl/dte_combiner.sv
rtl/dte_lane_link.sv
rtl/dte_top.sv
tests/reset/reset_random_tb.sv
