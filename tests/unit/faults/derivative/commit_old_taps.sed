# rtl/dte_history.sv: at a commit on the tick edge path 0 opens only the macros of its old taps
# error: .*path 0 tap [0-3]: 
s/        bank_enable <= '1;/        bank_enable <= needed;/
