# rtl/dte_history.sv: path 0's miss flag reads as clear, so its reads are all full
# error: .*path 0 at delay 0: full read where a hit was due
s/full_read = full_read || (ahead\[path\] \&\& !cached\[path\]);/full_read = full_read || (ahead[path] \&\& !(cached[path] \&\& path != 0));/
