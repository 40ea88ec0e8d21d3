# rtl/dte_history.sv: the new bank leaves out the tick cycle's short write count
# error: .*new tap 0 in bank
/assign new_bank/s/ - {1'b0, !tick};/ - 2'd1;/
