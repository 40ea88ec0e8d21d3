# Database of the changed top from the stage's DEF, and its checks

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
source $level_dir/setup.tcl

# The platform's layer values go into the database as in every stage of the flow. The extraction takes
# the via resistance from there, and with the technology LEF's own values (ten times as high) flat
# timing read the core_clk spread 0.026 ns higher than on release 1.2's extraction.
read_def $results/6_final.def
set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set violations [router_violations $reports/eco_final_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_final_antennas.rpt]
set wiring [wiring_faults]
set handle [open $reports/eco_final_checks.rpt w]
puts $handle "router violations   $violations"
puts $handle "antenna violations  $antennas"
puts $handle "wiring faults       $wiring"
close $handle
puts "final figures: $violations violations, $antennas antenna violations, $wiring wiring faults"

write_db $results/6_final.odb
write_verilog $results/6_final.v

foreach count [list $violations $antennas $wiring] name {"router violations" "antenna violations" "wiring faults"} {
  if {$count > 0} {
    flow_error "$count $name in the changed top"
  }
}
