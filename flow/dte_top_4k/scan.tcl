# Scan chains of the top's own flops, one clock domain each
# Chains 0 to 7 run through the partitions and are joined in the RTL.
set scan_chains {
  core_clk {scan_in[8] scan_out[8]}
  pclk {scan_in[9] scan_out[9]}
}
