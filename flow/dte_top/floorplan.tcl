# dte_top floorplan: outline, partitions, table banks, pins, scan flops and power grid

source [file dirname [file normalize [info script]]]/../common.tcl
source $level_dir/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc on_rows {value} {
  expr {round($value / $::row_height) * $::row_height}
}
proc on_sites {value} {
  expr {round($value / $::site_width) * $::site_width}
}

# Partitions and banks by master
set partitions [numbered $partition_master $partition_pattern]
set tables [numbered $table_master $table_pattern]

set partition [$db findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set table [$db findMaster $table_master]
set table_width [expr {[$table getWidth] / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]

# Outline
# Margins and channels are whole rows, the channel the widest that stays within its limit.
set west [on_sites $west_margin]
set south [on_rows $south_margin]
set north [on_rows $north_margin]
set channel [expr {floor($channel_limit / $row_height) * $row_height}]
set count [dict size $partitions]
set die_height [expr {$south + $count * $partition_height + ($count - 1) * $channel + $north}]
set die_width [on_sites [expr {$die_aspect * $die_height}]]
set strip [expr {$die_width - $west - $partition_width}]
set halo [expr {$macro_halo_rows * $row_height}]
if {$strip < $table_width + 2 * $halo} {
  flow_error "the east strip of $strip um cannot take the table banks"
}

set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_design_tracks

dict for {index inst} $partitions {
  set y [expr {$south + $index * ($partition_height + $channel)}]
  $inst setOrient $partition_orientation
  $inst setLocation [expr {round($west * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Table banks
# Bank 0 sits on the south edge of the core mirrored, so its pins face north, and bank 1 stands
# above it facing south. The band between them holds the segment loader.
set strip_x [expr {$west + $partition_width}]
set table_x [on_sites [expr {$strip_x + ($strip - $table_width) / 2}]]
set band [expr {$table_band_rows * $row_height}]
set table_y [list $margin_y [expr {$margin_y + ceil(($table_height + $band) / $row_height) * $row_height}]]
dict for {index inst} $tables {
  $inst setOrient [expr {$index % 2 ? "R0" : "MX"}]
  $inst setLocation [expr {round($table_x * $dbu)}] [expr {round([lindex $table_y [expr {$index % 2}]] * $dbu)}]
  $inst setPlacementStatus FIRM
}
check_macros

# Rows only in the margins and the east strip
# The vertical halo is half a channel, so that no row is left between two partitions.
cut_rows -halo_width_x [on_sites $halo] -halo_width_y [expr {max($halo, $channel / 2)}]

# Pins
# Each lane enters at the height of its partition, and the lane clocks come in at the west end
# of the south edge, below the west margin.
dict for {index inst} $partitions {
  lassign [$inst getLocation] x y
  set_io_pin_constraint -pin_names [port_names [lindex $west_ports $index]] \
    -region left:[um $y]-[expr {[um $y] + $partition_height}]
}
set_io_pin_constraint -pin_names [port_names $east_ports] \
  -region right:[expr {$die_height / 4}]-[expr {3 * $die_height / 4}]
set_io_pin_constraint -pin_names [port_names $south_west_ports] -region bottom:$margin_x-[expr {$west + 2 * $halo}]
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:[expr {$west + 2 * $halo}]-$die_width
set placed_ports [port_names [concat $west_ports $east_ports $south_west_ports $south_ports]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_ports} {
    flow_error "port [$bterm getName] has no edge"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $margin_y

# Tie cells, one for each load
repair_tie_fanout -separation $site_width sg13g2_tiehi/L_HI
repair_tie_fanout -separation $site_width sg13g2_tielo/L_LO

# Scan flops
source $level_dir/scan.tcl
source $flow_dir/scan_swap.tcl

# Spare groups
source $level_dir/spare_plan.tcl
source $flow_dir/spares.tcl

read_constraints $::env(SDC_FILE)
set_wire_values
# The scan inputs of the flops stay open until the chains are stitched after placement, so
# unconstrained endpoints are checked there.
check_constraints $reports/floorplan_check_setup.rpt -no_clock -multiple_clock -loops -generated_clocks

# Power grid
source $level_dir/pdn.tcl
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Figures
set handle [open $reports/floorplan.rpt w]
puts $handle [format "die            %.2f x %.2f um" $die_width $die_height]
puts $handle [format "margins        west %.2f, south %.2f, north %.2f um" $west $south $north]
puts $handle [format "channels       %.2f um" $channel]
puts $handle [format "east strip     %.2f um" $strip]
set spare_cells [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set inst
}]
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $handle [format "spare cells    %d, %.0f um2" [llength $spare_cells] $spare_area]
foreach {name instances} [list partition $partitions table $tables] {
  dict for {index inst} $instances {
    lassign [$inst getLocation] x y
    puts $handle [format "%-14s %s at %.2f %.2f %s" "$name $index" [$inst getName] [um $x] [um $y] [$inst getOrient]]
  }
}
close $handle
puts [read [set handle [open $reports/floorplan.rpt]]]
close $handle

save_stage 2_floorplan
