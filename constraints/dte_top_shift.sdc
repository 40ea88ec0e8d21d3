# dte_top, scan shift mode

# Clocks
# Shift runs at 25 MHz on every clock pin, and all clocks are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 40.0 [get_ports lane_clk$lane]
}
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# Lanes, west edge
# The lane clocks clock no register of the top, so the mean arrival is the clock at the pin, as in the
# functional mode.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_data* lane${lane}_marker"]
  set_input_delay {*}[at_mean_arrival lane_clk$lane] -max 7.3 $lane_inputs
  set_input_delay {*}[at_mean_arrival lane_clk$lane] -min 1.0 $lane_inputs
}

# Output streams, east edge, against the mean core_clk arrival
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 3.3 [get_ports tx*]
set_output_delay {*}$core_reference -min 0.0 [get_ports tx*]

# APB3, south edge, against the mean pclk arrival
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 10.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 10.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Scan chains
# Chains 2N and 2N+1 pass through partition N on core_clk and lane_clkN, chain 8 holds the top's
# core_clk flip-flops and chain 9 its pclk flip-flops.
foreach lane {0 1 2 3} {
  set core_chain [expr {2 * $lane}]
  set lane_chain [expr {2 * $lane + 1}]
  set lane_reference [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$core_reference -max 4.0 [get_ports "scan_in\[$core_chain\]"]
  set_input_delay {*}$core_reference -min 0.0 [get_ports "scan_in\[$core_chain\]"]
  set_output_delay {*}$core_reference -max 4.0 [get_ports "scan_out\[$core_chain\]"]
  set_output_delay {*}$core_reference -min 0.0 [get_ports "scan_out\[$core_chain\]"]
  set_input_delay {*}$lane_reference -max 4.0 [get_ports "scan_in\[$lane_chain\]"]
  set_input_delay {*}$lane_reference -min 0.0 [get_ports "scan_in\[$lane_chain\]"]
  set_output_delay {*}$lane_reference -max 4.0 [get_ports "scan_out\[$lane_chain\]"]
  set_output_delay {*}$lane_reference -min 0.0 [get_ports "scan_out\[$lane_chain\]"]
}
set_input_delay {*}$core_reference -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_reference -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$apb_reference -max 4.0 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_reference -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_reference -max 4.0 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {scan_out[9]}]

# Resets
# With test_mode at 1 the reset pins reach every flip-flop through the bypass muxes. They stay
# asynchronous, so we bound the wire and drop the removal check.
set reset_pins [get_ports {core_rst_n lane_rst_n* presetn}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_pins
# The partitions take 4.8 ns of the 6.0 ns behind their reset pins, which leaves the top 1.2 ns
# of wire to them.
set_max_delay 1.2 -ignore_clock_latency -from $reset_pins -to [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n}]
set_false_path -hold -from $reset_pins
