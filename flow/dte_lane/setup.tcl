# dte_lane settings

# Outline
# The first estimate was 3.70 x 0.54 mm. The floorplan keeps its aspect and sizes the core from
# the netlist for this utilization.
set target_utilization 0.52
set outline_aspect [expr {3700.0 / 540.0}]
set core_margin_rows 2

# Core held at the released height, which sets the top's outline. Release 1.3's history stores
# widen it from 3634.56 um, and the top's east strip gives the width.
set core_width 3741.60
set core_height 521.64

# History banks
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_pattern {bank\D*(\d+)}
set bank_orientation R0
set macro_halo_rows 4

# Units and registers held in place
set west_units {u_receiver u_write u_read u_resets.u_lane_reset_sync u_resets.u_core_reset_copy u_resets.u_lane_reset_copy}
set east_units {u_resets.u_core_reset_sync}
set read_register_rows 4

# Spare groups
# SPARE_GROUPS sets another count for a trial.
set spare_groups 12
if {[info exists ::env(SPARE_GROUPS)]} {
  set spare_groups $::env(SPARE_GROUPS)
}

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

# Clock tree and repair
# core_clk enters at the east edge and crosses 3.5 mm of partition. With 160 um between buffers
# its tree took 29 to 32 levels and 2.4 ns, over the 2.2 ns budget. A strong root buffer at the
# pin takes about 0.2 ns off both trees. Unless the cells are listed, the tree builder may keep to the
# buffers alone, which took core_clk to 2.27 ns. Inverters in the list keep it near 1.9 ns. With the
# smaller sizes listed too, the builder made the trunk of inv_2 and inv_4 cells in some layouts, up to
# 0.6 ns slower, so the list holds sizes 8 and 16 alone.
# The builder may also hold one tree back for another to spare hold cells on the paths between them.
# It held lane_clk back by up to 0.5 ns for the crossings into core_clk, over its 1.5 ns budget, so
# the trees here end where they can and the crossings take hold cells.
# The history banks' clock pins stay where the builder balances them. Moved one buffer up the tree,
# as through release 1.2.1, they came 0.2 to 0.4 ns ahead of the registers on the wider partition
# and took its core_clk spread to 0.46 ns against the 0.3 ns budget, while the read registers behind
# them keep +0.4 ns of setup at slow without the move.
set cts_cluster_size 8
set cts_buffer_distance 400
set cts_max_skew 0.2
set cts_options {-root_buf sg13g2_buf_16 -max_sink_slew 0.15 -buf_list {sg13g2_buf_16 sg13g2_buf_8
  sg13g2_inv_16 sg13g2_inv_8}}
set cts_trees_wait 0
set hold_margin 0.05
set free_ports {core_rst_n lane_rst_n scan_en test_mode}
set sram_pattern RM_IHPSG13_*

# Routing
# Global-route adjustments by layer: Metal2 is kept freest, since crowding it slows the detailed
# route most. Clock nets keep to Metal4 and Metal5, whose lower resistance takes about 0.2 ns off
# the core_clk insertion across the partition, against Metal3 to Metal5.
set clock_layers {Metal4 Metal5}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
# 5% of the core_clk period
set grt_slack_limit -0.4
# On each corner's own parasitics, sign-off read the 20 worst endpoints at most 0.006 ns worse than the
# flow (runs/r12), so repair after routing keeps 0.05 ns.
set route_setup_margin 0.05
set antenna_script antennas.tcl
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
