# Clock tree of one level, then setup and hold repair on the built tree

source [file dirname [file normalize [info script]]]/common.tcl
source $level_dir/setup.tcl

read_db $results/3_place.odb
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Tree
# The libraries allow a fanout of 8, on clock nets too, so leaf clusters hold 8 sinks at most.
# The skew bound keeps the tree from spending skew on timing, which the budgets leave no room for.
set tree_options $cts_options
if {[info exists cts_trees_wait] && !$cts_trees_wait} {
  lappend tree_options {*}[trees_never_wait]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew {*}$tree_options
if {[info exists cts_after_tree]} {
  source $level_dir/$cts_after_tree
}
set_propagated_clock [all_clocks]

# Constraints on the built tree
# The port delays refer to the register nearest the mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Hold into the SRAMs needs a margin, because their hold times grow with the slew of the address
# and data wires once routed.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

# Checks
global_connect
check_macros
check_supplies
estimate_parasitics -placement
check_constraints $reports/cts_check_setup.rpt

# Figures
report_clock_tree $reports/cts_tree.rpt [clock_checks $free_ports $sram_pattern]
report_clock_skew > $reports/cts_skew.rpt
foreach corner $::env(TIMING_CORNERS) {
  report_clock_slack $reports/cts_setup_$corner.rpt max $corner
  report_clock_slack $reports/cts_hold_$corner.rpt min $corner
}
report_design_area
report_cell_usage -verbose > $reports/cts_cells.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_paths.rpt

save_stage 4_cts
