# rtl/dte_top_resets.sv: the pclk side never sees the core in reset, so accesses in core reset wait
# error: (PSLVERR of a (write|read) in core reset|(read|write) of 0x[0-9a-f]* got no PREADY)
s/assign core_ready_on_pclk = test_mode ? core_rst_n : core_copy;/assign core_ready_on_pclk = test_mode ? core_rst_n : 1'b1;/
