# rtl/dte_elastic_read.sv: dsk_pop_marker is not held low while the lane does not run
# error: dsk_pop_marker (high while not running|does not match the last pop)
s/assign pop_marker       = running \& popped_marker;/assign pop_marker       = popped_marker;/
