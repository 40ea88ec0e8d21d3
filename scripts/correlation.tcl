# Endpoint slacks of a routed level at one corner, for the correlation with sign-off

source [file dirname [file normalize [info script]]]/../flow/common.tcl

set corner $::env(CORNER)
set delay [dict get {slow max fast min} $corner]

read_db $results/6_final.odb
source $flow_dir/../scripts/cut_resistance.tcl

# Parasitics first, so that the port references of the constraints follow the extracted tree
extract_for_timing $::env(EXTRACTION_RULES)
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# An endpoint can end paths of several groups, so the worst of them is kept.
set worst {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
if {![dict size $worst]} {
  flow_error "no timed endpoint at the $corner corner"
}

set handle [open $::env(SLACK_FILE) w]
puts $handle "corner\t$corner\t$delay\t[file tail $::env(EXTRACTION_RULES)]\t[file tail $::env(MODE_SDC)]"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set reference [at_mean_arrival $clock]
  if {[set at [lsearch -exact $reference -reference_pin]] >= 0} {
    puts $handle "reference\t$clock\t[get_full_name [lindex $reference $at+1]]"
  }
}
dict for {pin slack} $worst {
  puts $handle [format "slack\t%s\t%.6f" $pin $slack]
}
puts $handle end
close $handle
puts "correlation: [dict size $worst] endpoints at the $corner corner, worst [format %.4f [tcl::mathfunc::min {*}[dict values $worst]]] ns"
