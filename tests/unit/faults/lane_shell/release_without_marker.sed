# rtl/dte_elastic_read.sv: a release starts the lane on any head entry, marker or not
# error: (a release without a held marker started the lane|running is 1 after a release, expected 0|run starts at sample)
s/(running | (release_armed \& head_marker))/(running | release_armed)/
