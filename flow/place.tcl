# Placement of one level

source [file dirname [file normalize [info script]]]/common.tcl
source $level_dir/setup.tcl
source $level_dir/scan.tcl

read_db $results/2_floorplan.odb
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal [join $signal_layers -]

# First placement, which orders the scan chains
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# A buffer at each port that switches, once the scan ports are wired
buffer_ports

# Timing-driven placement with the chains in place
global_placement -timing_driven -incremental -density $place_density

# Repair and legalization
# -case_ports buffers scan_en and test_mode also under constraints that hold them by case analysis.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Setup repair on ideal clocks, mostly for the long test and reset nets that the 6.0 ns bound
# holds across the die
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# Port buffers again, beside their pins and in the region of their loads, where the repairs left an
# input driving more than its buffer. On the partition's lane_rst_n, the load splitting once put the two stages of the lane
# reset synchronizer on the pin itself.
set block [ord::get_db_block]
set rebuffered 0
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [$net getSigType] in {POWER GROUND}} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$master getName]]} continue
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set group NULL
  foreach iterm $loads {
    if {[[$iterm getInst] getGroup] ne "NULL"} {
      set group [[$iterm getInst] getGroup]
    }
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name port_buffer \
    -net_name port_net -location [list $x $y]]
  if {$group ne "NULL"} {
    $group addInst [$block findInst [get_full_name $buffer]]
  }
  incr rebuffered
}
puts "port buffers: $rebuffered inputs buffered again"
if {$rebuffered} {
  detailed_placement
}
improve_placement
check_placement -verbose

# Checks
# New cells of the stitching and repair join the supply nets by the rules of the floorplan.
global_connect
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/place_grid_$net.rpt
}
estimate_parasitics -placement
check_constraints $reports/place_check_setup.rpt

# Figures
report_clock_slack $reports/place_slack.rpt
report_design_area
report_cell_usage -verbose > $reports/place_cells.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_paths.rpt

save_stage 3_place
write_verilog $results/3_place.v

# Netlist for the equivalence proof, without the scan outputs
if {$write_proof_netlist} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog $results/3_place_proof.v
}
