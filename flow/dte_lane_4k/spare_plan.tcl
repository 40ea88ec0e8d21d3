# Spare groups of dte_lane_4k: one at the receiver on lane_clk, the rest along the band and the east end

proc spare_plan {} {
  global spare_groups macro_halo_rows bank_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set halo [expr {$macro_halo_rows * $row_height}]

  set bank_bottom {}
  set bank_top {}
  set bank_west {}
  set bank_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    lappend bank_bottom [expr {[$box yMin] / double($dbu)}]
    lappend bank_top [expr {[$box yMax] / double($dbu)}]
    lappend bank_west [expr {[$box xMin] / double($dbu)}]
    lappend bank_east [expr {[$box xMax] / double($dbu)}]
  }
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set columns_west [expr {[tcl::mathfunc::min {*}$bank_west] - $halo}]
  set columns_east [expr {[tcl::mathfunc::max {*}$bank_east] + $halo}]
  set band_bottom [expr {[tcl::mathfunc::min {*}$bank_top] + $halo}]
  set band_top [expr {[tcl::mathfunc::max {*}$bank_bottom] - $halo}]
  set receiver [list $x0 $y0 $columns_west $y1]
  set band [list $columns_west $band_bottom $columns_east $band_top]
  set east_end [list $columns_east $y0 $x1 $y1]

  # Even steps from the west edge, each group at the middle of its step and of the band
  set step [expr {($x1 - $x0) / $spare_groups}]
  set y [expr {($band_bottom + $band_top) / 2}]
  set plan {}
  for {set index 0} {$index < $spare_groups} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    if {$index == 0} {
      lappend plan [list $index receiver $receiver $x $y lane_clk]
    } elseif {$x < $columns_east} {
      lappend plan [list $index band $band $x $y core_clk]
    } else {
      lappend plan [list $index east_end $east_end $x $y core_clk]
    }
  }
  return $plan
}
