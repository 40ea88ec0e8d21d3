# rtl/dte_path_state.sv: a birth sets no miss
# error: .*path 1 at delay 3: hit where a full read was due
s/assign delay_moved\[path\] = birth || (step \&\& step_moves);/assign delay_moved[path] = step \&\& step_moves;/
