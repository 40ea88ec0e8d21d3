# rtl/dte_path_state.sv: a record of operation 3 is staged and replaces the birth before it
# error: tick 70[2-5]: sum \(0, 0\), expected
s/assign record_valid = seg_valid \&\& seg_op != OP_IGNORED;/assign record_valid = seg_valid;/
