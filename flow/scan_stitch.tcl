# Scan chains stitched by location, one clock domain each

set block [ord::get_db_block]
set scan_flop sg13g2_sdfrbpq_1

# Clock port behind buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* { set net [[$driver findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    flow_error "[$inst getName] is clocked by '$clock', which has no scan chain"
  }
  dict lappend domains $clock $inst
}

# Snake order in bands across the core
# A band height near sqrt(2 A / n) keeps the chain short for n flops spread over an area A.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set buffer [[ord::get_db] findMaster sg13g2_buf_1]
dict for {clock ports} $scan_chains {
  lassign $ports scan_in scan_out
  if {![regexp {\[(\d+)\]$} $scan_in -> chain]} {
    flow_error "no chain number in $scan_in"
  }
  if {![dict exists $domains $clock]} {
    flow_error "no flop is clocked by $clock"
  }
  set flops [dict get $domains $clock]

  set band [expr {max(1, round(sqrt(2.0 * $core_area / [llength $flops]) / $row_height)) * $row_height}]
  # The last band runs toward the scan output's pin, so that the chain ends beside it, and the bands
  # below alternate from there. With the bands always starting west, a partition whose band count
  # came out even ended its core_clk chain at the west end, 3.7 mm from scan_out[0].
  set out_box [[$block findBTerm $scan_out] getBBox]
  set out_east [expr {[$out_box xMin] + [$out_box xMax] > [$core xMin] + [$core xMax]}]
  set last_row 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set last_row [expr {max($last_row, ($y - [$core yMin]) / $band)}]
  }
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set eastward [expr {(($last_row - $row) % 2 == 0) == $out_east}]
    lappend keyed [list $row [expr {$eastward ? $x : -$x}] $flop]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # A chain must not end on the first stage of a synchronizer (the register stage1 of dte_sync and
  # dte_reset_sync), so the last flop that is none moves to the end.
  set index [llength $order]
  while {[incr index -1] >= 0 && [string match *.stage1* [[lindex $order $index] getName]]} {}
  if {$index < 0} {
    flow_error "every flop on $clock is a synchronizer's first stage"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # Scan input
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL"} {
    flow_error "no port $scan_in"
  }
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_chain_${chain}_in]
    $port connect $previous
  }

  foreach flop $order {
    set data [$flop findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      flow_error "[$flop getName] is already stitched"
    }
    $data connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }

  # Scan output, off its tie cell and onto a buffer after the last flop
  set port [$block findBTerm $scan_out]
  if {$port eq "NULL"} {
    flow_error "no port $scan_out"
  }
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set loads [lmap iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
  $port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer scan_chain_${chain}_buffer]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  puts "scan: chain $chain on $clock, [llength $order] flops, bands of [expr {$band / 1000.0}] um"
}
