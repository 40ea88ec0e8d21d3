# rtl/dte_history.sv: every read is full
# error: .*full read where a hit was due
s/full_read = full_read || commit_now || empty_tick;/full_read = 1'b1;/
