# dte_top with its four partitions as one netlist, functional mode

source [file dirname [file normalize [info script]]]/dte_top_func.sdc

# Partition crossings
# Each partition's own crossings between lane_clkN and core_clk, named under u_laneN. The
# partition's port delays, driving cells and reset bounds stay out, because the top's clocks,
# ports and reset pins reach every partition pin here.
foreach lane {0 1 2 3} {
  set lane_clock [get_clocks lane_clk$lane]
  set core_clock [get_clocks core_clk]
  set partition u_lane$lane

  # Write pointer, Gray coded
  # The lane and core clocks have no phase relation. This crossing and every one below end on a
  # synchronizer's first stage or on a register that a synchronized pointer qualifies. We bound
  # each to 6.0 ns without clock latency and drop its hold check, which has no meaning here.
  set_max_delay 6.0 -ignore_clock_latency -from $lane_clock -to [get_pins $partition/u_read.u_wptr_sync.stage1*/D]
  set_false_path -hold -from $lane_clock -to [get_pins $partition/u_read.u_wptr_sync.stage1*/D]

  # Read pointer, Gray coded
  set_max_delay 6.0 -ignore_clock_latency -from $core_clock -to [get_pins $partition/u_write.u_rptr_sync.stage1*/D]
  set_false_path -hold -from $core_clock -to [get_pins $partition/u_write.u_rptr_sync.stage1*/D]

  # FIFO data words
  # The head register loads an entry only after the synchronized write pointer has passed it, so
  # the entry has been stable for at least two core_clk cycles.
  set_max_delay 6.0 -ignore_clock_latency -from $lane_clock -to [get_pins $partition/u_read.head*/D]
  set_false_path -hold -from $lane_clock -to [get_pins $partition/u_read.head*/D]

  # Overflow event toggle
  set_max_delay 6.0 -ignore_clock_latency -from $lane_clock -to [get_pins $partition/u_read.u_overflow_sync.stage1*/D]
  set_false_path -hold -from $lane_clock -to [get_pins $partition/u_read.u_overflow_sync.stage1*/D]

  # Framing-error event toggle
  set_max_delay 6.0 -ignore_clock_latency -from $lane_clock -to [get_pins $partition/u_read.u_frame_error_sync.stage1*/D]
  set_false_path -hold -from $lane_clock -to [get_pins $partition/u_read.u_frame_error_sync.stage1*/D]

  # Framed flag, a level
  set_max_delay 6.0 -ignore_clock_latency -from $lane_clock -to [get_pins $partition/u_read.u_framed_sync.stage1*/D]
  set_false_path -hold -from $lane_clock -to [get_pins $partition/u_read.u_framed_sync.stage1*/D]

  # Lane reset copy into core_clk
  set_max_delay 6.0 -ignore_clock_latency -from $lane_clock -to [get_pins $partition/u_resets.u_lane_reset_copy.stage1*/D]
  set_false_path -hold -from $lane_clock -to [get_pins $partition/u_resets.u_lane_reset_copy.stage1*/D]

  # Core reset copy into lane_clk
  set_max_delay 6.0 -ignore_clock_latency -from $core_clock -to [get_pins $partition/u_resets.u_core_reset_copy.stage1*/D]
  set_false_path -hold -from $core_clock -to [get_pins $partition/u_resets.u_core_reset_copy.stage1*/D]
}
