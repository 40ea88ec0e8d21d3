# rtl/dte_deskew.sv: mutant 0 of the top, Q of skew_measured[3] inverted for every reader and for its own hold
# expect: proved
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
    end else begin\
      skew_measured_store <= (judge && state == ALIGN && !newly_enabled && expected != '0 && counting)\
                             ? skew_now : skew_measured;\
    end\
  end\

