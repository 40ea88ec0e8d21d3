# dte_lane_4k settings with faults, for the floorplan check

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/dte_lane_4k/setup.tcl
set target_utilization 0.60
set half_orientation {MX R0}
set macro_halo_rows 1
set signal_layers {Metal2 TopMetal1}
set supply_pin_layer TopMetal2
set scan_chains {core_clk {scan_in[1] scan_out[1]} lane_clk {scan_in[0] scan_out[0]}}
set spare_groups 10
