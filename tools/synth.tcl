# Synthesis of one level with gatesyn

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# Libraries: cells first, since the first sets the units, then macros
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Registers as written
# Sign-off's check of the netlist against the RTL can't follow a register that is dropped for a
# constant value, joined with an equal one or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A second run for the figures by unit keeps the hierarchy, with logic still optimized across
# it, since the flat netlist names its gates by number alone.
set by_unit [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

if {!$by_unit} {
  synthesize -stages $results/stages
  report_results > $reports/synth_results.rpt
  report_cell_usage > $reports/synth_cells.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/synth_checks.rpt
  write_netlist $results/1_synth.v
} else {
  synthesize
}

# Cells of the level, or by unit, with and without buffers
set counts {}
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq ""} continue
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  set units [list $design]
  if {$by_unit} {
    set units [lmap depth {1 2} {
      if {[llength $path] < $depth} continue
      join [lrange $path 0 $depth-1] /
    }]
    if {$units eq ""} {
      set units [list "($design)"]
    }
  }
  foreach unit $units {
    dict incr counts $unit
    if {[get_property $lib_cell is_buffer]} {
      dict incr counts $unit/buffers
    }
  }
}
set handle [open $reports/[expr {$by_unit ? "synth_units.rpt" : "synth_level.rpt"}] w]
if {$by_unit} {
  puts $handle "# units of a run that keeps the hierarchy; the flat netlist differs by a few percent"
}
puts $handle [format "%-48s %8s %8s %10s" unit cells buffers "no buffers"]
foreach unit [lsort [dict keys $counts]] {
  if {[string match */buffers $unit]} continue
  set count [dict get $counts $unit]
  set buffers [expr {[dict exists $counts $unit/buffers] ? [dict get $counts $unit/buffers] : 0}]
  puts $handle [format "%-48s %8d %8d %10d" $unit $count $buffers [expr {$count - $buffers}]]
}
close $handle

