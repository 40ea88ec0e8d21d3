rtl/dte_multiply_add.sv
rtl/dte_sine_table.sv
rtl/dte_sincos.sv
tests/unit/sincos_tb.sv
