# rtl/dte_deskew.sv: mutant 27 of the top, Q of held_before[1] inverted for every reader and for its own hold
# expect: proved
s/^module dte_deskew (/module dte_deskew_mutant (/
/^ *held_before <= /d
/^  logic \[3:0\]    held_before;$/a\
  logic [3:0]    held_before_store;
/^endmodule/i\
  assign held_before = held_before_store ^ 4'b0010;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      held_before_store <= '0;\
    end else if (!judge || (state != SETTLE_ALIGN && state != ALIGN)) begin\
      held_before_store <= held_before;\
    end else if (state == SETTLE_ALIGN || newly_enabled || expected == '0) begin\
      held_before_store <= '0;\
    end else begin\
      held_before_store <= counting ? holding : held_before;\
    end\
  end\

