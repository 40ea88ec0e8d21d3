# Final database of one level: fill cells, checks, DEF and netlist, timing on extracted wires

source [file dirname [file normalize [info script]]]/common.tcl
source $level_dir/setup.tcl

read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values

# Fill cells
# Plain fill only: decap cells break rule M1.b of the kit's deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}
set violations [router_violations $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
set wiring [wiring_faults]
set handle [open $reports/final_checks.rpt w]
puts $handle "router violations   $violations"
puts $handle "antenna violations  $antennas"
puts $handle "wiring faults       $wiring"
close $handle

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog $results/6_final.v

# Timing on extracted wires
# The timer holds one extraction for all corners, so each corner is extracted on its own rules in
# turn and only its figures are reported then. The tree report lists every corner, so only the
# lines of the corner extracted are kept.
set tree_checks [clock_checks $free_ports $sram_pattern]
foreach corner $::env(TIMING_CORNERS) {
  extract_for_timing $::env(EXTRACTION_RULES_$corner)
  report_clock_tree $reports/final_tree_$corner.rpt $tree_checks
  set handle [open $reports/final_tree_$corner.rpt]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set handle [open $reports/final_tree_$corner.rpt w]
  foreach line $lines {
    if {![regexp {^(\S+) } $line -> first] || $first ni $::env(TIMING_CORNERS) || $first eq $corner} {
      puts $handle $line
    }
  }
  close $handle

  report_clock_slack $reports/final_setup_$corner.rpt max $corner
  report_clock_slack $reports/final_hold_$corner.rpt min $corner
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/final_paths_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/final_hold_paths_$corner.rpt
  report_clock_skew -corner $corner > $reports/final_skew_$corner.rpt
  report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators \
    > $reports/final_limits_$corner.rpt
}
check_constraints $reports/final_check_setup.rpt
report_design_area
report_cell_usage -verbose > $reports/final_cells.rpt

# A final database with markers stops the flow, once its reports are written.
foreach count [list $violations $antennas $wiring] name {"router violations" "antenna violations" "wiring faults"} {
  if {$count > 0} {
    flow_error "$count $name in the final database"
  }
}
