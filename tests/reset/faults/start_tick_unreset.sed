# rtl/dte_regfile.sv: START_TICK holds its value through core reset
# error: (u_regfile.start_tick is|START_TICK reads)
/^      start_tick <= '0;$/d
