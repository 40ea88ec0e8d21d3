# Detailed route of one level

source [file dirname [file normalize [info script]]]/common.tcl
source $level_dir/setup.tcl

read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1

# Repair on extracted wires, setup on the slow corner's rules and hold on the fast corner's
repair_on_extracted_wires $route_setup_margin $hold_margin $::env(EXTRACTION_RULES_slow) \
  $::env(EXTRACTION_RULES_fast)

# Checks
set violations [router_violations $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set wiring [wiring_faults]
puts "route figures: $violations violations, $antennas antenna violations, $wiring wiring faults"

save_stage 5_2_route
