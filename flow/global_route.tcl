# Global route of one level, repair on the routes and antenna repair

source [file dirname [file normalize [info script]]]/common.tcl
source $level_dir/setup.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Layer adjustments
# Crowding Metal2 slows detailed routing most, so the global route keeps more of it free.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the pins between the levels
if {[info exists antenna_script]} {
  source $level_dir/$antenna_script
}

global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $::env(TIMING_CORNERS) {
  report_clock_slack $reports/grt_setup_before_$corner.rpt max $corner
  report_clock_slack $reports/grt_hold_before_$corner.rpt min $corner
}

# Level's own changes on the global routes, legalized and routed again
if {[info exists grt_after_route]} {
  set ::flow_stage global_route
  global_route -start_incremental
  source $level_dir/$grt_after_route
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Repair on the global routes
if {[info exists slew_margin]} {
  repair_design -slew_margin $slew_margin
} else {
  repair_design
}
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legalization, and new routes for the nets that it moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# Setup far off at this stage is mended before the slow detailed route, not after it.
estimate_parasitics -global_routing
foreach corner $::env(TIMING_CORNERS) {
  foreach path [find_timing_paths -corner $corner -path_delay max -group_path_count 1] {
    if {[get_property $path slack] < $grt_slack_limit} {
      report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        > $reports/grt_guard_paths_$corner.rpt
      flow_error "setup slack at $corner is [get_property $path slack] ns on the global routes, below $grt_slack_limit ns"
    }
  }
}

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

# Checks
global_connect
check_supplies
estimate_parasitics -global_routing
check_constraints $reports/grt_check_setup.rpt

# Figures
report_clock_tree $reports/grt_tree.rpt [clock_checks $free_ports $sram_pattern]
foreach corner $::env(TIMING_CORNERS) {
  report_clock_slack $reports/grt_setup_$corner.rpt max $corner
  report_clock_slack $reports/grt_hold_$corner.rpt min $corner
}
report_design_area
report_cell_usage -verbose > $reports/grt_cells.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/grt_hold_paths.rpt

save_stage 5_1_grt
