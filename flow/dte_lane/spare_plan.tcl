# Spare groups of dte_lane: one at the receiver on lane_clk, the rest along the logic band

proc spare_plan {} {
  global spare_groups macro_halo_rows bank_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set halo [expr {$macro_halo_rows * $row_height}]

  set bank_bottom {}
  set bank_west {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lappend bank_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    lappend bank_west [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set band_top [expr {[tcl::mathfunc::min {*}$bank_bottom] - $halo}]
  set receiver [list $x0 $y0 [expr {[tcl::mathfunc::min {*}$bank_west] - $halo}] $y1]
  set band [list $x0 $y0 $x1 $band_top]

  # Even steps from the west edge, each group at the middle of its step and of the band
  set step [expr {($x1 - $x0) / $spare_groups}]
  set y [expr {($y0 + $band_top) / 2}]
  set plan {}
  for {set index 0} {$index < $spare_groups} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    if {$index == 0} {
      lappend plan [list $index receiver $receiver $x $y lane_clk]
    } else {
      lappend plan [list $index band $band $x $y core_clk]
    }
  }
  return $plan
}
