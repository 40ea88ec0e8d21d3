# rtl/dte_top.sv: the tie of the top's own chains drives scan_out[8] alone, leaving scan_out[9] undriven
# error: UNKNOWN scan_out
s/^  assign scan_out\[9:8\] = 2'b00;$/  assign scan_out[8:8] = 2'b00;/
