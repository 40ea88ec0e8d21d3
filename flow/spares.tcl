# Spare cell groups, fixed at floorplan before global placement
#
# The level's spare_plan gives each group a region, a point to aim for and the clock port of its
# flops. A group is two rows of abutted cells on the nearest free rows inside its region. The
# flops are live sinks of the ungated tree of their clock, reset by that domain's synchronized
# reset, with scan enable on scan_en, and the stitcher puts them on their domain's chain. Every
# other input is tied low through tie cells of at most 8 loads, and gate outputs stay open.

set spare_rows {
  {flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1}
  {inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1
   nor1 sg13g2_nor2_1 aoi sg13g2_a21oi_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_1
   tie0 sg13g2_tielo tie1 sg13g2_tielo tie2 sg13g2_tielo}
}
set spare_tie_loads 8

# Reset of a clock domain: the RESET_B net that most flops on the clock port's own net share,
# leaving out tie nets
proc domain_reset {clock_net} {
  set counts {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL"} continue
    set tied 0
    foreach driver [$reset getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      dict incr counts [$reset getName]
    }
  }
  if {[dict size $counts] == 0} {
    flow_error "no reset found on the flops of [$clock_net getName]"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  [ord::get_db_block] findNet $best
}

# Row segments as {y x_min x_max orientation}, in database units
proc row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $segments
}

proc segment_at {segments y x_min x_max} {
  foreach segment $segments {
    lassign $segment row_y row_x_min row_x_max orient
    if {$row_y == $y && $row_x_min <= $x_min && $x_max <= $row_x_max} {
      return $segment
    }
  }
  return {}
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The nearest free place for a group inside its box: the lower left corner of its two rows
proc spare_site {box x y widths} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [lmap value $box {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $widths] * $row_height}]
  set segments [row_segments]
  set taken [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set bbox [$inst getBBox]
    list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
  }]

  set candidates {}
  foreach segment $segments {
    set row_y [lindex $segment 0]
    if {$row_y < $box_y0 || $row_y + $height > $box_y1} continue
    set first [expr {max($box_x0, [lindex $segment 1])}]
    set last [expr {min($box_x1, [lindex $segment 2]) - $width}]
    set origin [lindex $segment 1]
    set first [expr {$origin + (($first - $origin + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {$origin + (($last - $origin) / $site_width) * $site_width}]
    set aim [expr {$origin + round((round($x * $dbu) - $width / 2 - $origin) / double($site_width)) * $site_width}]
    set aim [expr {min(max($aim, $first), $last)}]
    if {$aim < $first} continue
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$aim + $sign * $step * $site_width}]
        if {$left < $first || $left > $last} continue
        set fits 1
        for {set index 0} {$index < [llength $widths]} {incr index} {
          set y_row [expr {$row_y + $index * $row_height}]
          if {[segment_at $segments $y_row $left [expr {$left + [lindex $widths $index]}]] eq ""} {
            set fits 0
            break
          }
        }
        set footprint [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
        foreach other $taken {
          if {[boxes_overlap $footprint $other]} {
            set fits 0
          }
        }
        if {$fits} {
          set distance [expr {hypot($left + $width / 2 - $x * $dbu, $row_y + $height / 2 - $y * $dbu)}]
          lappend candidates [list $distance $left $row_y]
          break
        }
      }
      if {[llength $candidates] && [lindex $candidates end 2] == $row_y} break
    }
  }
  if {[llength $candidates] == 0} {
    flow_error "no free place for a spare group in $box"
  }
  lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2
}

proc add_spare_group {index region box x y clock} {
  global spare_rows spare_tie_loads
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format spare_%02d $index]

  set clock_port [$block findBTerm $clock]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    flow_error "no clock net $clock for $prefix"
  }
  set clock_net [$clock_port getNet]
  set reset_net [domain_reset $clock_net]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # Cells, row by row from the bottom
  set widths [lmap row $spare_rows {
    set width 0
    foreach {role master} $row {
      incr width [[$db findMaster $master] getWidth]
    }
    set width
  }]
  lassign [spare_site $box $x $y $widths] left bottom
  set segments [row_segments]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells {}
  set row_y $bottom
  foreach row $spare_rows {
    set orient [lindex [segment_at $segments $row_y $left [expr {$left + 1}]] 3]
    set cell_x $left
    foreach {role master} $row {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict set cells $role $inst
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }

  # Flops on the domain's clock, reset and scan enable
  foreach role {flop0 flop1} {
    set flop [dict get $cells $role]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $scan_enable
  }

  # Tied inputs, at most spare_tie_loads on each tie cell
  set inputs {}
  dict for {role inst} $cells {
    if {[string match tie* $role]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} continue
      lappend inputs $iterm
    }
  }
  set ties [lmap role [dict keys $cells tie*] {dict get $cells $role}]
  if {[llength $inputs] > $spare_tie_loads * [llength $ties]} {
    flow_error "$prefix has [llength $inputs] inputs to tie and [llength $ties] tie cells"
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_low$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_loads}] \
      [expr {($tie_index + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }

  set dbu [$block getDbUnitsPerMicron]
  puts [format "spare: %s in %s at %.2f %.2f, %d cells, clock %s, reset %s, %d tied inputs" $prefix $region \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [dict size $cells] $clock [$reset_net getName] \
    [llength $inputs]]
}

foreach group [spare_plan] {
  add_spare_group {*}$group
}
