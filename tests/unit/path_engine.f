+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/dte_hist_ram.sv
rtl/dte_clock_gate.sv
rtl/dte_multiply_add.sv
rtl/dte_sine_table.sv
rtl/dte_sincos.sv
rtl/dte_rotator.sv
rtl/dte_path_sum.sv
rtl/dte_farrow.sv
rtl/dte_history.sv
rtl/dte_path_state.sv
rtl/dte_path_engine.sv
tests/unit/path_engine_tb.sv
