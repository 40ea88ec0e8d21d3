# rtl/dte_top.sv: presetn resets the register file too
# error: ((CARRIER_RATIO|ROUTE|START_TICK|TABLE_ADDRESS|LANE_ENABLE) reads|presetn alone changed the configuration registers)
/ u_regfile (/,/\.rst_n/s/(core_reset_n)/(core_reset_n \&\& apb_reset_n)/
