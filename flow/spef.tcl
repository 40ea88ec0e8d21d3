# Extracted parasitics of a routed level at one corner, for flat timing and as a hand-off view

source [file dirname [file normalize [info script]]]/common.tcl

read_db $results/6_final.odb
source $flow_dir/../scripts/cut_resistance.tcl

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $results/6_final_$::env(CORNER).spef
