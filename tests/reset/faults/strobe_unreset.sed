# rtl/dte_combiner.sv: the strobes hold their value through core reset
# error: tx[0-3]_strobe is 1 in or after core reset
/^      tx_strobe <= '0;$/d
