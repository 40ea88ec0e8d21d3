# rtl/dte_apb_bridge.sv: the slave takes no access phase in its first cycle out of presetn
# error: read of 0x[0-9a-f]* got no PREADY in 40 cycles
s/(!apb_penable || reset_ended)/!apb_penable/
