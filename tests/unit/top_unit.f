-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/dte_sync.sv
rtl/dte_reset_sync.sv
rtl/dte_clock_gate.sv
rtl/dte_table_ram.sv
rtl/dte_top_resets.sv
rtl/dte_apb_bridge.sv
rtl/dte_regfile.sv
rtl/dte_deskew.sv
rtl/dte_loader.sv
rtl/dte_combiner.sv
rtl/dte_lane_link.sv
rtl/dte_top.sv
tests/unit/lane_stub.sv
tests/unit/top_unit_tb.sv
