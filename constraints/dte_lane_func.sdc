# dte_lane, functional mode

# Clocks
create_clock -name core_clk -period 8.138 [get_ports core_clk]
create_clock -name lane_clk -period 16.276 [get_ports lane_clk]
set_clock_uncertainty -setup 0.244 [get_clocks core_clk]
set_clock_uncertainty -setup 0.488 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk}]

# Test inputs
# Scan shift is off in this mode, so scan flip-flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Resets come from their synchronizers and clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Lane word, west edge, against lane_clk at its pin
set lane_inputs [get_ports {lane_data* lane_marker}]
set_input_delay -clock lane_clk -max 7.7 $lane_inputs
set_input_delay -clock lane_clk -min 0.0 $lane_inputs

# Deskew, segment and sum ports, east edge, against the mean core_clk arrival
set core_reference [at_mean_arrival core_clk]
set east_inputs [get_ports {dsk_tick dsk_release dsk_drop}]
set east_outputs [get_ports {dsk_head_marker dsk_fill* dsk_framed dsk_live dsk_running dsk_pop_marker sum_* sts_*}]
set_input_delay {*}$core_reference -max 6.9 $east_inputs
set_input_delay {*}$core_reference -min 0.0 $east_inputs
set_output_delay {*}$core_reference -max 6.9 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# Segment inputs
# The top's link registers beside the east edge deliver them within 1.4 ns of the mean arrival at the
# slow corner and no earlier than 0.17 ns at the fast one (flat timing of release 1.1), so the
# partition takes the rest of the cycle and needs no hold buffers on them.
set segment_inputs [get_ports seg_*]
set_input_delay {*}$core_reference -max 4.0 $segment_inputs
set_input_delay {*}$core_reference -min 0.1 $segment_inputs

# Scan chains: chain 0 on core_clk, chain 1 on lane_clk
set lane_reference [at_mean_arrival lane_clk]
set_input_delay {*}$core_reference -max 4.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_reference -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$lane_reference -max 4.0 [get_ports {scan_in[1]}]
set_input_delay {*}$lane_reference -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$lane_reference -max 4.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lane_reference -min 0.0 [get_ports {scan_out[1]}]

# Resets
# Both reset pins are asynchronous and are released inside through reset synchronizers. We bound the
# wire to the synchronizers and drop the removal check, which has no clock to refer to.
# The 6.0 ns bound on the top's reset pins is shared: 1.2 ns of top wire to the partition pins
# and 4.8 ns from there, since with test_mode at 1 both run in series into the flip-flops.
set_max_delay 4.8 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# Crossings
# lane_clk and core_clk have no phase relation. Each crossing below ends on a synchronizer's first
# stage or on a register that a synchronized pointer qualifies. We bound it to 6.0 ns without clock
# latency and drop its hold check, which has no meaning between unrelated clocks.

# Write pointer, Gray coded
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {u_read.u_wptr_sync.stage1*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {u_read.u_wptr_sync.stage1*/D}]

# Read pointer, Gray coded
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_write.u_rptr_sync.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_write.u_rptr_sync.stage1*/D}]

# FIFO data words
# The head register loads an entry only after the synchronized write pointer has passed it, so the
# entry has been stable for at least two core_clk cycles.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {u_read.head*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {u_read.head*/D}]

# Overflow event toggle
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {u_read.u_overflow_sync.stage1*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {u_read.u_overflow_sync.stage1*/D}]

# Framing-error event toggle
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {u_read.u_frame_error_sync.stage1*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {u_read.u_frame_error_sync.stage1*/D}]

# Framed flag, a level
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {u_read.u_framed_sync.stage1*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {u_read.u_framed_sync.stage1*/D}]

# Lane reset copy into core_clk
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {u_resets.u_lane_reset_copy.stage1*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {u_resets.u_lane_reset_copy.stage1*/D}]

# Core reset copy into lane_clk
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_resets.u_core_reset_copy.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_resets.u_core_reset_copy.stage1*/D}]
