# Abstract of a routed partition: its LEF, or its Liberty view at one corner
# Each corner has a session of its own. With several corners loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.

source [file dirname [file normalize [info script]]]/common.tcl

read_db $results/6_final.odb

if {$::env(CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_wire_values
  source $flow_dir/../scripts/cut_resistance.tcl
  extract_for_timing $::env(EXTRACTION_RULES)
  write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design \
    $results/${design}_$::env(CORNER).lib
}
