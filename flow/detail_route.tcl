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

# Repair on extracted wires, which routes the changed nets again
# Each call extracts one set of rules for both corners, so setup is repaired first on the slow
# corner's rules and hold then on the fast corner's. The second call keeps the setup margin too,
# though it reads slow setup on the lighter wires of the fast rules.
set_extraction_rules_file $::env(EXTRACTION_RULES_slow)
repair_routed_timing -setup_margin $route_setup_margin -skip_hold -repair_args {-skip_pin_swap} \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES_slow)]

set_extraction_rules_file $::env(EXTRACTION_RULES_fast)
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin -repair_args {-skip_pin_swap} \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES_fast)]

# Checks
set violations [router_violations $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set wiring [check_wiring]
puts "route figures: $violations violations, $antennas antenna violations, $wiring wiring faults"

save_stage 5_2_route
