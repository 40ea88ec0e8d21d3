# rtl/dte_elastic_read.sv: mutant 29 of the top, overflow_seen without its reset, loading overflow_sync at every edge
# expect: proved
# with: rtl/dte_sync.sv rtl/dte_gray_to_binary.sv
s/^module dte_elastic_read (/module dte_elastic_read_mutant (/
/^ *overflow_seen    <= /d
/^endmodule/i\
  always_ff @(posedge clk) begin\
    overflow_seen <= overflow_sync;\
  end\

