# rtl/dte_farrow.sv: the quadratic form drops the rounding of its output, (a + 1) >>> 1
# error: tick [0-9]+: sum \(-?[0-9]+, -?[0-9]+\), expected
/g_quadratic/,/g_cubic/s/{last_t1, 2'b11, 15'd0}/{last_t1, 2'b01, 15'd0}/
