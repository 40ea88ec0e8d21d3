# Scan chains of dte_lane_4k, one clock domain each
set scan_chains {
  core_clk {scan_in[0] scan_out[0]}
  lane_clk {scan_in[1] scan_out[1]}
}
