# Hand-off SDC of one mode, with the clock-arrival references of the routed level written out

source [file dirname [file normalize [info script]]]/common.tcl

read_db $results/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(VIEW_SDC)
