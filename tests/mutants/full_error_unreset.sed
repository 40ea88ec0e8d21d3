# rtl/dte_elastic_read.sv: bad model, full_error without its reset
# expect: differs
# with: rtl/dte_sync.sv rtl/dte_gray_to_binary.sv
s/^module dte_elastic_read (/module dte_elastic_read_mutant (/
/^ *full_error       <= /d
/^endmodule/i\
  always_ff @(posedge clk) begin\
    full_error <= overflow_sync ^ overflow_seen;\
  end\

