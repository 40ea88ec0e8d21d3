# Worst slack through every data pin of the partitions, on the partition's Liberty view or flat

set corner $::env(CORNER)
set view $::env(VIEW)
set delay [dict get {slow max fast min} $corner]
set lanes {0 1 2 3}

# Clocks, resets and test pins are left out. Their paths are the clock plan's and the reset
# bounds', which flat timing checks on its own.
set skipped {^(core_clk|lane_clk|core_rst_n|lane_rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$}

set_thread_count $::env(NUM_CORES)

# Cells, SRAMs and netlists
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
switch $view {
  model {
    read_verilog $::env(TOP_RESULTS)/6_final.v
    link_design $::env(DESIGN_NAME)
  }
  flat {
    read_verilog $::env(LANE_RESULTS)/6_final.v
    read_verilog $::env(TOP_RESULTS)/6_final.v
    link_design -hier $::env(DESIGN_NAME)
  }
  default {
    error "unknown view $view"
  }
}

# Parasitics, the same top wires for both views
read_spef $::env(TOP_RESULTS)/6_final_$corner.spef
if {$view eq "flat"} {
  foreach lane $lanes {
    read_spef -path u_lane$lane $::env(LANE_RESULTS)/6_final_$corner.spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Slack through each pin
# The view ends an input's paths at its pin, so they are found with -to. Flat timing runs them on
# to the registers inside, and every other pin is found with -through.
set handle [open $::env(SLACK_FILE) w]
puts $handle "session\t$view\t$corner\t$delay\t[file tail $::env(MODE_SDC)]"
set timed 0
foreach lane $lanes {
  foreach pin [get_pins u_lane$lane/*] {
    set name [get_full_name $pin]
    set port [file tail $name]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [regexp $skipped $port]} continue
    set search [expr {$view eq "model" && $direction eq "input" ? "-to" : "-through"}]
    set worst ""
    foreach path [find_timing_paths $search $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts $handle "untimed\t$name\t$direction"
      continue
    }
    lassign $worst slack start end
    puts $handle [format "slack\t%s\t%s\t%.6f\t%s\t%s" $name $direction $slack $start $end]
    incr timed
  }
}
puts $handle end
close $handle
if {!$timed} {
  error "no partition pin is timed on the $view view at the $corner corner"
}
puts "timing model: $timed partition pins timed on the $view view at the $corner corner"
