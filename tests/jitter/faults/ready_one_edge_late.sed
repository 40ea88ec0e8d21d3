# rtl/dte_apb_bridge.sv: PREADY rises one pclk edge after the acknowledge is seen
# error: APB access to .* out of reach of a request
# run: apb
/^  logic        acknowledge_seen;$/a\  logic        acknowledge_late;\n  always_ff @(posedge pclk) acknowledge_late <= acknowledge_seen;
/^        APB_WAIT: begin$/,/^        end$/s/end else if (acknowledge_seen) begin/end else if (acknowledge_late) begin/
