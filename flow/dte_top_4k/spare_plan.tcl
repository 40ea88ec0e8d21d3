# Spare groups of dte_top_4k, where its own logic and port buffers sit

proc spare_plan {} {
  global macro_halo_rows partition_master table_master spare_band_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set halo [expr {$macro_halo_rows * $row_height}]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]

  set partition_east 0.0
  set partition_west $x1
  set partition_south $y1
  set tables {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
      set partition_east [expr {max($partition_east, [$box xMax] / double($dbu))}]
      set partition_west [expr {min($partition_west, [$box xMin] / double($dbu))}]
      set partition_south [expr {min($partition_south, [$box yMin] / double($dbu))}]
    } elseif {$master eq $table_master} {
      lappend tables [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  if {[llength $tables] != 2} {
    flow_error "spare plan needs two table banks, found [llength $tables]"
  }
  lassign [lsort -real -index 1 $tables] lower upper
  set strip_x0 [expr {$partition_east + $halo}]

  # Regions: the loader between the table banks, then bands of the east strip below them
  set loader [list [lindex $lower 0] [expr {[lindex $lower 3] + $halo}] [lindex $lower 2] \
    [expr {[lindex $upper 1] - $halo}]]
  set base [expr {[lindex $lower 1] - $halo}]
  set registers [list $strip_x0 [expr {$base - $spare_band_height}] $x1 $base]
  set deskew [list $strip_x0 [expr {[lindex $registers 1] - $spare_band_height}] $x1 [lindex $registers 1]]
  set combiner [list $strip_x0 [expr {[lindex $deskew 1] - $spare_band_height}] $x1 [lindex $deskew 1]]
  set west [list $x0 $y0 [expr {$partition_west - $halo}] $y1]
  set south [list $x0 $y0 $strip_x0 [expr {$partition_south - $halo}]]

  # Quarter steps keep the groups off the west end of the strip, where the lane ports and the wires
  # round table bank 1 meet. Groups at sixths crowded that corner, and a read-data net of the register
  # file went round the east end of the bank instead (1.3 mm, 0.17 ns short at sign-off).
  set plan {}
  foreach {region box} [list loader $loader registers $registers deskew $deskew combiner $combiner] {
    lassign $box bx0 by0 bx1 by1
    for {set index 0} {$index < 3} {incr index} {
      lappend plan [list $region $box [expr {$bx0 + ($index + 1) * ($bx1 - $bx0) / 4}] \
        [expr {($by0 + $by1) / 2}] core_clk]
    }
  }

  # Margins, beside the buffers of the lane ports and of the test and lane clock ports
  foreach ports {{lane0_* lane1_*} {lane2_* lane3_*}} {
    lassign [port_centre $ports] x y
    lappend plan [list west $west [lindex $west 0] $y core_clk]
  }
  foreach ports {{lane_clk* lane_rst_n*} {scan_en test_mode}} {
    lassign [port_centre $ports] x y
    lappend plan [list south $south $x [lindex $south 1] core_clk]
  }

  set numbered {}
  set index 0
  foreach group $plan {
    lappend numbered [list $index {*}$group]
    incr index
  }
  return $numbered
}

# Mean place of the ports that match the patterns, in microns
proc port_centre {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name [port_names $patterns] {
    set box [[$block findBTerm $name] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  if {$count == 0} {
    flow_error "no ports match $patterns"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
