# rtl/dte_elastic_read.sv: dsk_live stays high after the lane clock stops
# error: live still high 32 cycles after the lane clock stopped
s/assign live             = moved | (quiet_count != 4'd0);/assign live             = 1'b1;/
