# Timing of the changed top in one mode at one corner, on its own extracted wires
# Besides the worst paths, each spare cell of the change and the response register's D pins of
# STATUS bits 18 to 21 get their setup and hold slack.

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
source $level_dir/setup.tcl

read_db $results/6_final.odb
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
extract_for_timing $::env(EXTRACTION_RULES)

set mode $::env(MODE)
set corner $::env(CORNER)
set stem $reports/eco_timing_${mode}_$corner

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stem.hold.rpt

proc worst_slack {delay args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Spare cells of the change, from the stage's mapping record
set cells {}
set handle [open $reports/eco_mapping.rpt]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} continue
  lappend cells [lindex [split $line \t] 0]
}
close $handle
if {![llength $cells]} {
  flow_error "no spare cell in $reports/eco_mapping.rpt"
}

set figures [open $stem.tsv w]
puts $figures "item\tsetup (ns)\thold (ns)"
set flops [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
puts $figures "worst between flops\t[worst_slack max {*}$flops]\t[worst_slack min {*}$flops]"
foreach bit {18 19 20 21} {
  set pin [pin_named "u_apb_bridge.response_data\[$bit\]\$_DFFE_PP_/D"]
  puts $figures "response_data\[$bit\]/D\t[worst_slack max -to $pin]\t[worst_slack min -to $pin]"
}
foreach cell $cells {
  set inst [get_cells $cell]
  set master [get_property $inst ref_name]
  if {[string match sg13g2_sdf* $master]} {
    set pin [get_pins $cell/D]
    set through [list -to $pin]
  } else {
    set pin [get_pins -of_objects $inst -filter "direction == output"]
    set through [list -through $pin]
  }
  puts $figures "$cell\t[worst_slack max {*}$through]\t[worst_slack min {*}$through]"
  report_checks -path_delay max {*}$through -format full_clock_expanded -fields {fanout cap slew} >> $stem.new_paths.rpt
  report_checks -path_delay min {*}$through -format full_clock_expanded >> $stem.new_paths.rpt
}
close $figures
puts [read [set handle [open $stem.tsv]]]
close $handle
