# dte_lane_4k floorplan: outline, history bank pairs, pins, scan flops and power grid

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

# Area to place
# Flops count with the area of their scan twins, which replace them below, and tie cells once
# for each load, since each load gets a tie cell of its own.
set plain_flop [$db findMaster sg13g2_dfrbpq_1]
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $plain_flop} {
    set master $scan_flop
  }
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set copies [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
  }
  set area [expr {$copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# History banks by bank and half
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp $bank_pattern [$inst getName] -> index upper]} {
    flow_error "no bank in [$inst getName]"
  }
  set half [expr {$upper ne ""}]
  dict set banks "$index $half" $inst
}
set bank_count [expr {[dict size $banks] / 2}]
for {set index 0} {$index < $bank_count} {incr index} {
  foreach half {0 1} {
    if {![dict exists $banks "$index $half"]} {
      flow_error "bank $index has no half $half among [dict keys $banks]"
    }
  }
}

set bank [$db findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set halo [expr {$macro_halo_rows * $row_height}]

# Outline
# The height holds the two rows of banks, their halos toward the band, and the band. The width
# gives the target utilization to the synthesized area grown by what routing adds.
set core_height [expr {ceil((2 * $bank_height + 2 * $halo + $middle_band) / $row_height) * $row_height}]
set core_target [expr {$routed_growth * ($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
set row_width [expr {$bank_count * $bank_width + ($bank_count - 1) * 2 * $halo}]
if {$west_end + $row_width + 2 * $halo > $core_width} {
  flow_error "the banks need [expr {$west_end + $row_width + 2 * $halo}] um of the $core_width um core"
}
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_design_tracks

# Bank columns
# The lower halves stand on the north edge of the core and the upper halves on the south edge, so
# that the pins of both rows face the band. The gap between columns is two halos.
set north_y [expr {$margin_y + floor(($core_height - $bank_height) / $row_height) * $row_height}]
set south_y $margin_y
set bank_x [expr {$margin_x + round($west_end / $site_width) * $site_width}]
set bank_y [list $north_y $south_y]
dict for {key inst} $banks {
  lassign $key index half
  set x [expr {$bank_x + $index * ($bank_width + 2 * $halo)}]
  set x [expr {round($x / $site_width) * $site_width}]
  $inst setOrient [lindex $half_orientation $half]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round([lindex $bank_y $half] * $dbu)}]
  $inst setPlacementStatus FIRM
}
check_macros

cut_rows -halo_width_x $halo -halo_width_y $halo

# Band between the rows
set band_bottom [expr {$south_y + $bank_height + $halo}]
set band_top [expr {$north_y - $halo}]

# Pins
# The east pins stay in the lowest part of the edge, the west pins in the band's height.
set east_top [expr {$margin_y + $east_pin_height}]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:0-$east_top
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:[expr {$die_width - $margin_x - $south_pin_width}]-[expr {$die_width - $margin_x}]
set placed_ports [concat [port_names $west_ports] [port_names $east_ports] [port_names $south_ports]]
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

# The registers of the east ports stand at the east edge, in a strip sized for half of its rows.
set port_registers {}
foreach name [port_names $east_ports] {
  set net [[$block findBTerm $name] getNet]
  if {$name ni {core_clk core_rst_n} && $net ne "NULL"} {
    lappend port_registers {*}[registers_on $net]
  }
}
set port_registers [lsort -unique $port_registers]

# Reset multiplexers
# core_reset_n and read_reset_n reach the east port registers as well as the west end, 4.4 mm away,
# and in the shift mode core_rst_n runs through their test-mode multiplexers. Left free, the placer
# put them midway, and core_rst_n ran out to them and back to the port registers, 5.9 ns against the
# pin's 4.8 ns. They stand with the port registers, beside core_rst_n, and the read side's
# synchronizer of the lane reset with them, so that in the functional mode too each reset crosses the
# partition once.
set reset_drivers {}
foreach inst $port_registers {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  foreach iterm [[$reset getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential] && $driver ni $reset_drivers} {
      lappend reset_drivers $driver
    }
  }
}
puts "reset multiplexers held at the east ports: [llength $reset_drivers]"

# Regions, once the scan flops are in
# The receiver and elastic buffer take the room west of bank 0, next to the lane pins. Their
# registers are held there, and the logic between them, which has no names of its own, follows.
# So are the lane_clk stages of the reset block, which the top reaches from lane_rst_n within 1.2 ns.
set core [$block getCoreArea]
set west_insts {}
foreach inst [$block getInsts] {
  foreach unit $west_units {
    if {[string first $unit. [$inst getName]] == 0} {
      lappend west_insts $inst
      break
    }
  }
}

# The test-mode multiplexers of the reset block, which take lane_rst_n as the synchronizers do, join
# them. Left free, they were placed east of the region, and the pin's wire ran out to them through
# 20 repair buffers and back to the synchronizers, 2.1 ns that the top's check at the pin counts.
foreach iterm [[[$block findBTerm lane_rst_n] getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst ni $west_insts} {
    lappend west_insts $inst
  }
}

# So does the logic that feeds their registers from other registers of the region, above all the
# buffer's 16-to-1 read multiplexer. Left free, it stood at the mouth of the band, and the 528 nets
# of the buffer's entries crowded there, the one way east between the two rows of banks.
set held {}
foreach inst $west_insts {
  dict set held $inst 1
}
set fan_in {}
foreach inst $west_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend fan_in [$iterm getNet]
    }
  }
}
set cone {}
set seen {}
while {[llength $fan_in]} {
  set fan_in [lassign $fan_in net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $held $inst] || [dict exists $cone $inst]} continue
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    dict set cone $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend fan_in [$input getNet]
      }
    }
  }
}
set joined 0
dict for {inst unused} $cone {
  set inputs_held 1
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal] && ![dict exists $held [$driver getInst]] && ![dict exists $cone [$driver getInst]]} {
        set inputs_held 0
      }
    }
    if {[llength [[$input getNet] getBTerms]]} {
      set inputs_held 0
    }
  }
  if {$inputs_held} {
    lappend west_insts $inst
    incr joined
  }
}
puts "west end: $joined cells between its registers join them"
hold_in_region west_end [list [um [$core xMin]] [um [$core yMin]] [expr {$bank_x - $halo}] [um [$core yMax]]] \
  $west_insts

# Each macro's read registers stand right at its pins, at the edge of the band that the macro faces,
# since the read takes most of the cycle.
set read_depth [expr {$read_register_rows * $row_height}]
dict for {key inst} $banks {
  lassign $key index half
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[registers_on [$iterm getNet]]
    }
  }
  lassign [$inst getLocation] x y
  if {$half == 0} {
    set region [list [um $x] [expr {$band_top - $read_depth}] [expr {[um $x] + $bank_width}] $band_top]
  } else {
    set region [list [um $x] $band_bottom [expr {[um $x] + $bank_width}] [expr {$band_bottom + $read_depth}]]
  }
  hold_in_region bank_${index}_${half}_read $region $registers
}

set port_area 0.0
foreach inst $port_registers {
  set master [$inst getMaster]
  set port_area [expr {$port_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set strip [expr {ceil($port_area / (0.5 * ($east_top - [um [$core yMin]])) / $site_width) * $site_width}]

# The core_clk stages of the reset block join them beside core_rst_n. Left free, they followed the
# lane_clk stages west, and core_rst_n crossed the partition twice on its way to the port registers.
foreach inst [$block getInsts] {
  foreach unit $east_units {
    if {[string first $unit. [$inst getName]] == 0} {
      lappend port_registers $inst
      break
    }
  }
}
lappend port_registers {*}$reset_drivers
hold_in_region east_ports [list [expr {[um [$core xMax]] - $strip}] [um [$core yMin]] [um [$core xMax]] $east_top] \
  $port_registers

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
set placed_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set placed_area [expr {$placed_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
set handle [open $reports/floorplan.rpt w]
puts $handle [format "die            %.2f x %.2f um" $die_width $die_height]
puts $handle [format "core           %.2f x %.2f um" $core_width $core_height]
puts $handle [format "cell area      %.0f um2 (scan flops counted)" $cell_area]
puts $handle [format "macro area     %.0f um2" $macro_area]
puts $handle [format "spare cells    %d, %.0f um2" $spare_cells $spare_area]
puts $handle [format "utilization    %.1f %% of the core, %.1f %% without spares" \
  [expr {100 * $placed_area / ($core_width * $core_height)}] \
  [expr {100 * ($placed_area - $spare_area) / ($core_width * $core_height)}]]
puts $handle [format "bank halo      %.2f um" $halo]
puts $handle [format "band           %.2f to %.2f um" $band_bottom $band_top]
dict for {key inst} $banks {
  lassign [$inst getLocation] x y
  puts $handle [format "bank %-10s %s at %.2f %.2f %s" [join $key .] [$inst getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $handle
puts [read [set handle [open $reports/floorplan.rpt]]]
close $handle

save_stage 2_floorplan
