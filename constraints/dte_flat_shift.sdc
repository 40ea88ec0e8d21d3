# dte_top with its four partitions as one netlist, scan shift mode

source [file dirname [file normalize [info script]]]/dte_top_shift.sdc

# Partitions
# The partition's shift constraints add no exception inside it, since its clocks are timed
# together. Its source latencies stand in for the top's clock routes, which are timed here as they
# are, so they stay out with the partition's port delays and driving cells.
