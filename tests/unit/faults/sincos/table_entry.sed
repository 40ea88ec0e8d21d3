# rtl/dte_sine_table.sv: Q(256), the table's first constant, is one LSB short
# error: phase (0|256|512|768) gain [0-9]+: \(
0,/15'd32767,/s/15'd32767,/15'd32766,/
