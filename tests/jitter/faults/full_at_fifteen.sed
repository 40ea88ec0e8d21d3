# rtl/dte_elastic_write.sv: the write side finds the buffer full at 15 entries
# error: tick [0-9]* \(sample [0-9]* after the marker\)
# run: clock_stop
s/^  assign full               = (write_pointer ^ read_pointer) == 5'b10000;$/  assign full               = 5'(write_pointer - read_pointer) >= 5'd15;/
