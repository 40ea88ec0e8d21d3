# dte_lane settings

# Outline
# The first estimate was 3.70 x 0.54 mm. The floorplan keeps its aspect and sizes the core from
# the netlist for this utilization.
set target_utilization 0.52
set outline_aspect [expr {3700.0 / 540.0}]
set core_margin_rows 2

# History banks
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_pattern {bank\D*(\d+)}
set bank_orientation R0
set macro_halo_rows 4

# Units and registers held in place
set west_units {u_receiver u_write u_read}
set read_register_rows 4

# Pins
set west_ports {lane_* scan_in[1] scan_out[1]}
set east_ports {core_clk core_rst_n dsk_* seg_* sum_* sts_* scan_in[0] scan_out[0]}
set south_ports {scan_en test_mode}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Routing
# Metal1 is left to cell pins and rails, so global routing starts on Metal2.
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1

# Placement
set place_density 0.62

# Equivalence proof of the placed netlist
set write_proof_netlist 1
