# dte_top_4k floorplan: outline, partitions, table banks, pins, scan flops and power grid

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
# Bank 1 sits on the north edge of the core facing south, and bank 0 stands below it mirrored, so
# its pins face north. The band between them holds the segment loader. The banks leave the strip
# only 50 um beside them, so they stand at the north end: there they face the upper half of
# partition 3, which has no pins, while the lane ports of partition 0, the APB pins and the lane
# sums' routes to the combiner keep the whole width of the strip.
set strip_x [expr {$west + $partition_width}]
set table_x [on_sites [expr {$strip_x + ($strip - $table_width) / 2}]]
set band [expr {$table_band_rows * $row_height}]
set table_top [expr {$margin_y + floor(($die_height - 2 * $margin_y - $table_height) / $row_height) * $row_height}]
set table_y [list [expr {$table_top - ceil(($table_height + $band) / $row_height) * $row_height}] $table_top]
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
# The signal pins keep the base's edges, layers, shapes and order, from the base's table. On the west
# and east edges their height scales with the die, so that each lane's pins stay beside its stripe.
# On the south edge the lane clock, lane reset and lane-side scan pins at the west end stay where
# they are, those under the east strip keep their distance from the die's east edge, and those
# between keep theirs from the partitions' east edge. The power grid makes the supply pins at its
# strap ends, so their rows are skipped here.
set pin_table $flow_dir/dte_top/pins.tsv
set handle [open $pin_table]
set pin_lines [split [read $handle] \n]
close $handle
set table_units ""
set table_die ""
set released {}
foreach line $pin_lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    units { set table_units [lindex $fields 1] }
    die { set table_die [lrange $fields 1 end] }
    name {}
    default {
      if {[llength $fields] != 10} {
        flow_error "$pin_table: line not understood: $line"
      }
      lassign $fields name use
      if {$use in {POWER GROUND}} continue
      if {[dict exists $released $name]} {
        flow_error "$pin_table: pin $name has more than one row"
      }
      dict set released $name [lrange $fields 2 end]
    }
  }
}

# Ports against the table, and the base's pins moved onto this die
if {$table_units eq "" || $table_die eq ""} {
  flow_error "$pin_table has no units or no die line"
}
if {$table_units ne $dbu} {
  flow_error "$pin_table is at $table_units per um, the design at $dbu"
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $table_die base_x0 base_y0 base_x1 base_y1
set x_shift [expr {[$die xMax] - $base_x1}]
set partition_shift [expr {round(($west + $partition_width - $base_partition_east) * $dbu)}]
set partition_edge [expr {round($base_partition_east * $dbu)}]
set y_scale [expr {double([$die yMax] - [$die yMin]) / ($base_y1 - $base_y0)}]
set track_y [expr {round(0.42 * $dbu)}]
dict for {name row} $released {
  lassign $row layer x y orientation x1 y1 x2 y2
  if {$x + $x1 <= $base_x0} {
    set y [expr {round($y * $y_scale / $track_y) * $track_y}]
  } elseif {$x + $x2 >= $base_x1} {
    set x [expr {$x + $x_shift}]
    set y [expr {round($y * $y_scale / $track_y) * $track_y}]
  } elseif {$y + $y1 <= $base_y0} {
    if {$x >= $partition_edge} {
      set x [expr {$x + $x_shift}]
    } elseif {$x >= $south_west_end * $dbu} {
      set x [expr {$x + $partition_shift}]
    }
  } else {
    flow_error "$pin_table: pin $name is on no west, east or south edge"
  }
  dict set released $name [list $layer $x $y $orientation $x1 $y1 $x2 $y2]
}

# The table of this die's pins, which the pin check holds the routed top to
set handle [open $results/pins.tsv w]
puts $handle "# Pins of dte_top_4k, moved by its floorplan from the base's table"
puts $handle "units\t$dbu"
puts $handle "die\t[join $die_box \t]"
puts $handle "name\tuse\tlayer\tx\ty\torientation\tx1\ty1\tx2\ty2"
dict for {name row} $released {
  puts $handle [join [list $name SIGNAL {*}$row] \t]
}
close $handle

set unmatched 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $released [$bterm getName]]} {
    puts "FLOW-ERROR: port [$bterm getName] has no row in $pin_table"
    incr unmatched
  }
}
foreach name [dict keys $released] {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "FLOW-ERROR: row $name of $pin_table has no port"
    incr unmatched
  }
}
if {$unmatched} {
  flow_error "$unmatched ports and rows of $pin_table do not match"
}

# place_pin takes the centre and size of a pin, so each row must be an upright rectangle centred on
# its location. The pins keep the status PLACED of the release, so that the DEF reads as released.
# No later stage places pins.
dict for {name row} $released {
  lassign $row layer x y orientation x1 y1 x2 y2
  if {$orientation ne "N" || $x1 != -$x2 || $y1 != -$y2} {
    flow_error "$pin_table: pin $name is not an upright rectangle centred on its location"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]] -placed_status
}
puts "pins: [dict size $released] placed from $pin_table, moved onto this die"

# Tie cells, one for each load
repair_tie_fanout -separation $site_width sg13g2_tiehi/L_HI
repair_tie_fanout -separation $site_width sg13g2_tielo/L_LO

# Scan flops
source $level_dir/scan.tcl
source $flow_dir/scan_swap.tcl

# APB response registers
# A read of the trajectory table runs from the banks at the north end of the strip through the register
# file's read multiplexer into the bridge's response registers. On the 2.9 mm die these were placed
# 680 um south of the banks, and the read missed setup at slow by 0.07 ns. They stand just south of
# the lower bank, which leaves the held response to cross the strip toward the APB pins on pclk.
set response_insts [lmap inst [$block getInsts] {
  if {![string match u_apb_bridge.response_* [$inst getName]]} continue
  set inst
}]
set response_top [expr {[lindex $table_y 0] - $halo}]
set response_depth [expr {$response_rows * $row_height}]
hold_in_region bridge_response [list [expr {$strip_x + $halo}] [expr {$response_top - $response_depth}] \
  [expr {$die_width - $margin_x}] $response_top] $response_insts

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
