# dte_top_4k settings

# Outline
# The die is 2:1. Its height follows from the partitions and the margins, and the east strip
# takes the width that is left.
set die_aspect 2.0
set west_margin 80.0
set south_margin 50.0
set north_margin 20.0
set channel_limit 40.0
set core_margin_rows 2

# Partitions, stacked from u_lane0 in the south to u_lane3 in the north
set partition_master dte_lane_4k

# The base's pin table, and where its partitions end on its die: south pins beyond this edge stand
# under the east strip, and those west of south_west_end at the lanes' corner of the die.
set base_partition_east 3837.12
set south_west_end 1000.0
set partition_pattern {lane\D*(\d+)$}
set partition_orientation R0

# Trajectory table banks in the east strip, toward the north, pins facing the band between them
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_pattern {bank\D*(\d+)}
set table_band_rows 30
# Rows south of the lower table bank that hold the bridge's response registers
set response_rows 6
set macro_halo_rows 4

# Spare groups
# Three groups to each region of the top's own logic, whose bands of the east strip are this tall
set spare_band_height 150.0

# Routing
set signal_layers {Metal2 TopMetal1}
set supply_pin_layer TopMetal2

# Placement
# At 0.6 the cells round the table banks were packed too tightly once the spare groups were in. The
# repair at global route then legalized the register file's read multiplexer into long nets, and its
# paths read 1.5 ns short of setup there.
set place_density 0.55

# Equivalence proof of the placed netlist
set write_proof_netlist 0

# Clock tree and repair
# The partitions' clock pins carry their own insertion in the partition's view, so the tree
# balances the top's registers and table banks to it. The spine up the east strip has to reach
# the highest partition within 1.0 ns, hence the long distance between buffers and the strong root.
# With every size in its list, the builder put buf_4 and inv_4 cells into the spine, and on the
# release 1.3 partitions, which it balances against a deeper register tree of the top's own, the
# partition pins came at 1.15 to 1.21 ns. The list holds sizes 8 and 16 alone, as the partition's does.
set cts_cluster_size 8
set cts_buffer_distance 800
set cts_max_skew 0.2
set cts_options {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_inv_16 sg13g2_inv_8}}
set cts_after_tree lane_clock_delay.tcl
set grt_after_route lane_clock_delay.tcl
set hold_margin 0.05
set free_ports {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 presetn scan_en test_mode}
set sram_pattern RM_IHPSG13_*

# Routing
set clock_layers {Metal3 TopMetal1}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 10
# Global routes read slews below the extracted ones on the long east-strip nets, where one weak gate
# drove 160 um at 2.57 ns against the 2.51 ns limit, so repair keeps 20% of the limit free.
set slew_margin 20
# 5% of the core_clk period
set grt_slack_limit -0.4
# On each corner's own parasitics, sign-off read the 20 worst endpoints at most 0.036 ns worse than the
# flow (runs/r12), so repair after routing keeps 0.1 ns.
set route_setup_margin 0.1
set antenna_script antennas.tcl
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
