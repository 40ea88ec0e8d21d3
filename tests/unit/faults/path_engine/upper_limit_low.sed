# rtl/dte_path_state.sv: the upper delay limit is 2,039 instead of 2,040
# error: path 2: first limit at tick
s/LAST_DELAY = 12'd2040;/LAST_DELAY = 12'd2039;/
