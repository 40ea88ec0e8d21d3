# Lane clocks delayed to meet core_clk at the partition pins
# In shift mode core_clk and the lane clocks leave their pins together, and the partitions are padded
# for core_clk arriving from 0.4 ns before to 0.4 ns after the lane clock at their pins. core_clk climbs
# the east strip, while the lane clocks take the short way up the west margin, so each lane clock gets a
# chain of buffers at its partition pin until it arrives with core_clk at the slow corner. Buffers scale
# with the corner as the spine does, which delay cells would not.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set step_cell sg13g2_buf_2
set step_limit 16
foreach lane {0 1 2 3} {
  set lane_pin [get_pins u_lane$lane/lane_clk]
  set core_pin [get_pins u_lane$lane/core_clk]
  set core_late [lindex [clock_arrival_at $core_pin slow core_clk] 1]
  set lane_late [lindex [clock_arrival_at $lane_pin slow lane_clk$lane] 1]
  set step 0.1
  set added 0
  while {$core_late - $lane_late > $step / 2 && $added < $step_limit} {
    insert_buffer -buffer_cell $step_cell -load_pins $lane_pin -buffer_name lane${lane}_clock_delay \
      -net_name lane${lane}_clock_delay
    estimate_parasitics -placement
    incr added
    set earlier $lane_late
    set core_late [lindex [clock_arrival_at $core_pin slow core_clk] 1]
    set lane_late [lindex [clock_arrival_at $lane_pin slow lane_clk$lane] 1]
    set step [expr {$lane_late - $earlier}]
  }
  puts [format "lane clock %d: %d buffers, core_clk %.3f ns after it at the partition pins" $lane $added \
    [expr {$core_late - $lane_late}]]
}
