# rtl/dte_rotator.sv: the rotated I adds the Q product instead of taking it away
# error: tick (4[2-9]|5[0-9]|60): sum \(
s/assign sum_i = 33'(i_cos) - 33'(q_sin);/assign sum_i = 33'(i_cos) + 33'(q_sin);/
