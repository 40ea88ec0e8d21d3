# dte_lane_4k settings

# Outline
# Two rows of history banks face a middle band, so the height follows from the banks and the band,
# and the core takes the width that this utilization gives for the synthesized area. The first
# estimate was 4.85 x 0.67 mm. The band is the narrowest that still leaves the top's 2:1 east strip
# room for the table banks and their halos (815 um): at 190 um the core rounds to 175 rows and the
# strip to 811 um, at 195 um to 176 rows and 869 um.
set target_utilization 0.52
set middle_band 195.0
set core_margin_rows 2
# The routed partition adds the tree, repair buffers, diodes and taps to the synthesized area, about
# 1.5 points of utilization on the base.
set routed_growth 1.03

# History banks
# Each bank is a pair of macros in one column, bank 0 to the west. The lower half stands in the
# north row in R0 with its pins down, the upper half in the south row in MX with its pins up.
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
# Half 1 of a pair sits in the upper-half block of its bank.
set bank_pattern {g_bank\\?\[(\d+)\\?\]\.(g_upper\.)?u_ram}
set half_orientation {R0 MX}
set macro_halo_rows 4
# Room west of bank 0 for the receiver, the elastic buffer and the lane_clk stages of the resets
set west_end 450.0

# Units and registers held in place
# The read side's copy of the lane reset stands at the east end, with the reset multiplexers.
set west_units {u_receiver u_write u_read u_resets.u_lane_reset_sync u_resets.u_core_reset_copy}
set east_units {u_resets.u_core_reset_sync u_resets.u_lane_reset_copy}
set read_register_rows 4

# Spare groups
# SPARE_GROUPS sets another count for a trial.
set spare_groups 15
if {[info exists ::env(SPARE_GROUPS)]} {
  set spare_groups $::env(SPARE_GROUPS)
}

# Pins
# The east pins stay in the lowest part of the east edge, which faces the free routing of the
# top's east strip. The table banks stand beside the upper part.
set west_ports {lane_* scan_in[1] scan_out[1]}
set east_ports {core_clk core_rst_n dsk_* seg_* sum_* sts_* scan_in[0] scan_out[0]}
set east_pin_height 300.0
# scan_en and test_mode stand at the east end of the south edge, by the reset multiplexers.
set south_ports {scan_en test_mode}
set south_pin_width 600.0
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

# Clock tree and repair, as the base's
set cts_cluster_size 8
set cts_buffer_distance 400
set cts_max_skew 0.2
set cts_options {-root_buf sg13g2_buf_16 -max_sink_slew 0.15 -buf_list {sg13g2_buf_16 sg13g2_buf_8
  sg13g2_inv_16 sg13g2_inv_8}}
set cts_trees_wait 0
set cts_after_tree reset_tree.tcl
set hold_margin 0.05
set free_ports {core_rst_n lane_rst_n scan_en test_mode}
set sram_pattern RM_IHPSG13_*

# Routing
set clock_layers {Metal4 Metal5}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
# 5% of the core_clk period in the base. Here the shift-mode recovery paths from core_rst_n at the
# east edge to the elastic buffer's read side at the west end, 4.4 mm away, read 0.48 ns short on the
# global routes of the first layout, and the stage stops only past 0.6 ns so that the extracted
# figures of the first full pass show what they come to.
set grt_slack_limit -0.6
set route_setup_margin 0.05
set antenna_script antennas.tcl
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
