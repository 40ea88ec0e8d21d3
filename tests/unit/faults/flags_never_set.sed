# rtl/dte_history.sv: the miss flags are never set, so every read is full
# error: .*full read where a hit was due
s/          cached\[path\] <= 1'b1;/          cached[path] <= 1'b0;/
