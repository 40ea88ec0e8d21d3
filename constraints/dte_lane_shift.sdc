# dte_lane, scan shift mode

# Clocks
# Shift runs at 25 MHz on both clock pins, and the two clocks are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name lane_clk -period 40.0 [get_ports lane_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk}]

# Clock offset at the partition pins
# The top delays each lane clock to meet core_clk at these pins, where the routed top brings core_clk
# within 0.15 ns of lane_clk at both corners. We pad for core_clk from 0.4 ns before to 0.4 ns after
# lane_clk, which flat timing holds to 0.2 ns of margin. The scan flip-flop keeps its D-pin hold check
# in shift, so hold between the domains is repaired here for the worst offset. The spread sits on
# lane_clk alone, which keeps the many core_clk port paths free of min/max pessimism.
set_clock_latency -source 0.4 [get_clocks core_clk]
set_clock_latency -source -min 0.0 [get_clocks lane_clk]
set_clock_latency -source -max 0.8 [get_clocks lane_clk]

# Test inputs
# Scan flip-flops shift from their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from the pins and clock gates are held open.
set_case_analysis 1 [get_ports test_mode]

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
# With test_mode at 1 the reset pins reach every flip-flop through the bypass muxes. They stay
# asynchronous, so we bound the wire and drop the removal check.
# The 6.0 ns bound on the top's reset pins is shared: 1.2 ns of top wire to the partition pins
# and 4.8 ns from there, since with test_mode at 1 both run in series into the flip-flops.
set_max_delay 4.8 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
