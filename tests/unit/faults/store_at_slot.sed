# rtl/dte_history.sv: the stores load at the read slot instead of the tap-order stage
# error: .*path 0 tap 1: 
s/\.enable     (stage\[path\]),/.enable     (serve[path]),/
