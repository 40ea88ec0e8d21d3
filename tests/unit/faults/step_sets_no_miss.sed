# rtl/dte_path_state.sv: a write-back that moves the integer delay sets no miss
# error: .*hit where a full read was due
s/assign delay_moved\[path\] = birth || (step \&\& step_moves);/assign delay_moved[path] = birth;/
