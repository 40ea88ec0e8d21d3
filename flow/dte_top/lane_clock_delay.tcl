# Lane clocks delayed to meet core_clk at the partition pins
# In shift mode core_clk and the lane clocks leave their pins together, and the partitions are padded
# for core_clk arriving from 0.4 ns before to 0.4 ns after the lane clock at their pins. core_clk climbs
# the east strip, while the lane clocks take the short way up the west margin, so each lane clock gets a
# chain of buffers at its partition pin until it arrives with core_clk at the slow corner. Buffers scale
# with the corner as the spine does, which delay cells would not.
#
# The tree stage builds the chains on the placement estimate, which reads the spine slower and the
# chains faster than the routes make them. On the top of release 1.3.2 core_clk came 0.05 ns behind lane
# clock 0 on that estimate and 0.16 ns ahead of it in flat timing of the routed top. The global route
# stage therefore takes buffers out of a chain again where the global routes show core_clk first. It
# sizes nothing there, because a larger buffer moves in legalization and lengthens the chain's wires.

proc lane_clock_offset {lane} {
  set core_late [lindex [clock_arrival_at [get_pins u_lane$lane/core_clk] slow core_clk] 1]
  set lane_late [lindex [clock_arrival_at [get_pins u_lane$lane/lane_clk] slow lane_clk$lane] 1]
  expr {$core_late - $lane_late}
}

proc lane_clock_estimate {} {
  if {$::flow_stage eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc lane_clock_chain {lane} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "lane${lane}_clock_delay*" [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  return $chain
}

# Whole buffers come in steps of 0.1 to 0.2 ns, so each buffer of the chain then takes the size that
# brings the clocks closest. buf_1 stays out: at the slow corner it turned the estimate's error on the
# wires into 0.11 ns more delay on a chain of four buf_1 and two buf_2 than the global routes showed.
proc size_lane_clock_chain {lane offset} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  foreach name [lane_clock_chain $lane] {
    set inst [[ord::get_db_block] findInst $name]
    set best [[$inst getMaster] getName]
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      lane_clock_estimate
      set after [lane_clock_offset $lane]
      if {abs($after) < abs($offset)} {
        set offset $after
        set best $size
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  lane_clock_estimate
  puts [format "lane clock %d: %d buffers, core_clk %.3f ns after it at the partition pins" $lane \
    [llength [lane_clock_chain $lane]] [lane_clock_offset $lane]]
}

if {![info exists ::flow_stage]} {
  set ::flow_stage tree
}
set_propagated_clock [all_clocks]
set step_limit 16
if {$::flow_stage eq "global_route"} {
  # A buffer leaves the chain while core_clk comes first and the clocks then meet closer
  foreach lane {0 1 2 3} {
    lane_clock_estimate
    set offset [lane_clock_offset $lane]
    set chain [lane_clock_chain $lane]
    while {$offset < -0.05 && [llength $chain] > 0} {
      set master [[[ord::get_db_block] findInst [lindex $chain end]] getMaster]
      remove_buffers [lindex $chain end]
      lane_clock_estimate
      set after [lane_clock_offset $lane]
      if {abs($after) >= abs($offset)} {
        insert_buffer -buffer_cell [$master getName] -load_pins [get_pins u_lane$lane/lane_clk] \
          -buffer_name [lindex $chain end] -net_name lane${lane}_clock_delay
        lane_clock_estimate
        break
      }
      set offset $after
      set chain [lrange $chain 0 end-1]
    }
    puts [format "lane clock %d, global route: %d buffers, core_clk %.3f ns after it at the partition pins" \
      $lane [llength $chain] $offset]
  }
} else {
  source $level_dir/partition_clock_taps.tcl
  lane_clock_estimate
  foreach lane {0 1 2 3} {
    set offset [lane_clock_offset $lane]
    set chain {}
    while {$offset > 0.05 && [llength $chain] < $step_limit} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_lane$lane/lane_clk] \
        -buffer_name lane${lane}_clock_delay -net_name lane${lane}_clock_delay]
      lane_clock_estimate
      set after [lane_clock_offset $lane]
      if {abs($after) >= abs($offset)} {
        remove_buffers [get_name $buffer]
        lane_clock_estimate
        break
      }
      set offset $after
      lappend chain [get_name $buffer]
    }
    size_lane_clock_chain $lane $offset
  }
}
