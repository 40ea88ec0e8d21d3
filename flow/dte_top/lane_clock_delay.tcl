# Lane clocks delayed to meet core_clk at the partition pins
# In shift mode core_clk and the lane clocks leave their pins together, and the partitions are padded
# for core_clk arriving from 0.4 ns before to 0.4 ns after the lane clock at their pins. core_clk climbs
# the east strip, while the lane clocks take the short way up the west margin, so each lane clock gets a
# chain of buffers at its partition pin until it arrives with core_clk at the slow corner. Buffers scale
# with the corner as the spine does, which delay cells would not.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc lane_clock_offset {lane} {
  set core_late [lindex [clock_arrival_at [get_pins u_lane$lane/core_clk] slow core_clk] 1]
  set lane_late [lindex [clock_arrival_at [get_pins u_lane$lane/lane_clk] slow lane_clk$lane] 1]
  expr {$core_late - $lane_late}
}

# Whole buffers come in steps of 0.1 to 0.2 ns, so each buffer of the chain then takes the size that
# brings the clocks closest.
set step_limit 16
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
foreach lane {0 1 2 3} {
  set offset [lane_clock_offset $lane]
  set chain {}
  while {$offset > 0.05 && [llength $chain] < $step_limit} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_lane$lane/lane_clk] \
      -buffer_name lane${lane}_clock_delay -net_name lane${lane}_clock_delay]
    estimate_parasitics -placement
    set after [lane_clock_offset $lane]
    if {abs($after) >= abs($offset)} {
      remove_buffers [get_name $buffer]
      estimate_parasitics -placement
      break
    }
    set offset $after
    lappend chain [get_name $buffer]
  }
  foreach name $chain {
    set inst [[ord::get_db_block] findInst $name]
    set best [[$inst getMaster] getName]
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set after [lane_clock_offset $lane]
      if {abs($after) < abs($offset)} {
        set offset $after
        set best $size
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
  puts [format "lane clock %d: %d buffers, core_clk %.3f ns after it at the partition pins" $lane \
    [llength $chain] [lane_clock_offset $lane]]
}
