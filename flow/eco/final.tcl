# Database of the changed top from the stage's DEF, and its checks

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
source $level_dir/setup.tcl

read_def $results/6_final.def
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
