# rtl/dte_top.sv: a reset of lane 0 also resets lane 1
# error: running lanes 0x[0-9a-f] after a reset of lane 0 alone
s/\.lane_rst_n     (lane_rst_n\[1\]),/.lane_rst_n     (lane_rst_n[1] \&\& lane_rst_n[0]),/
