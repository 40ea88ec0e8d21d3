# rtl/dte_apb_bridge.sv: presetn clears the held write data, so a write in flight lands as 0
# error: ROUTE is 0x0 after a write of
s/^  always_ff @(posedge pclk) begin$/  always_ff @(posedge pclk or negedge apb_reset_n) begin\n    if (!apb_reset_n) held_write_data <= '0; else/
