# rtl/dte_elastic_read.sv: the write pointer passes two more registers before the read side fetches
# error: lane [0-9] stopped for [0-9]* samples, .*the outputs show the lane leave at tick [0-9]*, which has [1-9]
# run: clock_stop
/^  logic \[4:0\]  write_pointer_last;$/a\  logic [4:0]  write_pointer_slow [2];\n  always_ff @(posedge clk) write_pointer_slow <= '{write_pointer_sync, write_pointer_slow[0]};
s/^    \.gray  (write_pointer_sync),$/    .gray  (write_pointer_slow[1]),/
