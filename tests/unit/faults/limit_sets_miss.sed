# rtl/dte_path_state.sv: a path held at a delay limit sets a miss at every write-back
# error: largest_delay, .*full read where a hit was due
s/assign step_moves = in_range \&\& next_delay\[42:32\] != served.delay\[42:32\];/assign step_moves = next_delay[42:32] != served.delay[42:32];/
