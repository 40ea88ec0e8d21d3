# rtl/dte_deskew.sv: bad model, skew_measured[3] inverted at its readers while the register holds its own value
# expect: differs
s/^module dte_deskew (/module dte_deskew_mutant (/
/^ *skew_measured <= /d
/^  logic \[3:0\]    skew_measured;$/a\
  logic [3:0]    skew_measured_store;
/^endmodule/i\
  assign skew_measured = skew_measured_store ^ 4'b1000;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      skew_measured_store <= '0;\
    end else if (judge && state == ALIGN && !newly_enabled && expected != '0 && counting) begin\
      skew_measured_store <= skew_now;\
    end\
  end\

