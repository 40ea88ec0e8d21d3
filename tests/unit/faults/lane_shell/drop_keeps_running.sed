# rtl/dte_elastic_read.sv: dsk_drop discards the head entry but leaves the lane running
# error: drop left the lane running
s/assign leave         = drop | full_error | frame_error;/assign leave         = full_error | frame_error;/
