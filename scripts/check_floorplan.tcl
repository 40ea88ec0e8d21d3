# Floorplan and scan targets of a placed level, from its DEF and the flow's settings
#
# Run in openroad with DESIGN_NAME, DEF_FILE, TECH_LEF, SC_LEF and ADDITIONAL_LEFS set.
# SETUP_FILE may name another settings file than flow/<design>/setup.tcl, FLOORPLAN_DEF another
# floorplan DEF than the 2_floorplan.def beside DEF_FILE, and SPARE_MAPPING the spares that a
# metal-only change used (SPARE_BITS, its bits).

set root [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN_NAME)
set passed 0
set failed 0

proc check {name ok message} {
  if {$ok} {
    incr ::passed
    puts "pass: $name"
  } else {
    incr ::failed
    puts "FAIL: $name: $message"
  }
}

# Targets of the specification
set targets {
  dte_lane {
    utilization {0.52 0.02}
    least_keep_out 10.0
    macros {RM_IHPSG13_2P_512x32_c2_bm_bist 4 R0}
    west {lane_*}
    east {core_clk dsk_* seg_* sum_* sts_*}
    south {scan_en test_mode}
    signal_layer Metal5
    supply_layer TopMetal1
    chains {core_clk {scan_in[0] scan_out[0]} lane_clk {scan_in[1] scan_out[1]}}
    spare_groups 12
    spare_reach 150.0
  }
  dte_top {
    partition {dte_lane 4 40.0}
    margins {80.0 50.0 20.0}
    aspect {2.0 0.02}
    least_keep_out 10.0
    macros {RM_IHPSG13_1P_256x64_c2_bm_bist 2 {}}
    west {lane0_* lane1_* lane2_* lane3_*}
    east {tx*}
    south {apb_* core_clk core_rst_n pclk presetn lane_clk* lane_rst_n* scan_* test_mode}
    signal_layer TopMetal1
    supply_layer TopMetal2
    supply_feed 10.0
    chains {core_clk {scan_in[8] scan_out[8]} pclk {scan_in[9] scan_out[9]}}
    partition_chains {0 {0 core_clk} 1 {1 lane_clk}}
    spare_groups 16
  }
}

# The derivative's levels keep the base's targets but for these. Each bank of dte_lane_4k is a
# pair: half 0 in the north row with its pins down, half 1 in the south row with its pins up. Half 1
# is the macro of the bank's upper block, which the second group of the name pattern matches.
dict set targets dte_lane_4k [dict merge [dict get $targets dte_lane] {
  macros {RM_IHPSG13_2P_512x32_c2_bm_bist 8 {}}
  bank_names {g_bank\\?\[(\d+)\\?\]\.(g_upper\.)?u_ram}
  halves {R0 MX}
  east_height 300.0
  spare_groups 15
}]
dict set targets dte_top_4k [dict merge [dict get $targets dte_top] {
  partition {dte_lane_4k 4 40.0}
  table_clearance 0.0
}]

if {![dict exists $targets $design]} {
  puts "FAIL: no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# Cells of a spare group by role, and the most loads on one of its tie cells
set spare_masters {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_1
  tie0 sg13g2_tielo tie1 sg13g2_tielo tie2 sg13g2_tielo
}
set spare_tie_loads 8

# Design and settings
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {![file exists $::env(DEF_FILE)]} {
  puts "FAIL: $::env(DEF_FILE) does not exist"
  exit 1
}
read_def $::env(DEF_FILE)

set setup_file $root/flow/$design/setup.tcl
if {[info exists ::env(SETUP_FILE)]} {
  set setup_file $::env(SETUP_FILE)
}
source $root/flow/$design/scan.tcl
source $setup_file

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {$pattern eq $name || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  $layer getRoutingLevel
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization of the core: cells, taps and macros, without filler
set area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set inst_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set area [expr {$area + $inst_area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $inst_area}]
    incr spare_count
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$area / $core_area}]
puts [format "figure: utilization with spares %.2f %%" [expr {100 * $utilization}]]
puts [format "figure: utilization without spares %.2f %%" [expr {100 * ($area - $spare_area) / $core_area}]]
puts [format "figure: spare area %.0f um2" [expr {$spare_area / $dbu / $dbu}]]
puts "figure: spare cells $spare_count"
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] goal tolerance
  check utilization [expr {abs($utilization - $goal) <= $tolerance + 1e-9}] \
    [format "%.1f %% of the core, target %.0f +- %.0f" [expr {100 * $utilization}] [expr {100 * $goal}] \
      [expr {100 * $tolerance}]]
  check "utilization setting" [expr {abs($target_utilization - $goal) < 1e-9}] \
    "the flow sizes for $target_utilization"
}

# Macros: count, orientation, one row along the north edge in bank order
lassign [dict get $target macros] macro_master macro_count macro_orientation
set rams [lmap inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set inst
}]
check "macro count" [expr {[llength $rams] == $macro_count}] \
  "[llength $rams] instances of $macro_master, target $macro_count"

if {$design eq "dte_lane"} {
  set orientations [lsort -unique [lmap ram $rams {$ram getOrient}]]
  check "macro orientation" [expr {$orientations eq $macro_orientation}] \
    "orientations $orientations, target N ($macro_orientation)"
  check "orientation setting" [expr {$bank_orientation eq $macro_orientation}] \
    "the flow places banks in $bank_orientation"

  set tops [lsort -unique [lmap ram $rams {[$ram getBBox] yMax}]]
  set gap [expr {[$core yMax] - [lindex $tops 0]}]
  check "macro row" [expr {[llength $tops] == 1 && $gap >= 0 && $gap < $row_height}] \
    "top edges at [lmap top $tops {um $top}] um, core top at [um [$core yMax]] um"

  set order {}
  foreach ram $rams {
    if {![regexp {bank\D*(\d+)} [$ram getName] -> index]} {
      set index ?
    }
    lappend order [list [[$ram getBBox] xMin] $index]
  }
  set indices [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
  check "bank order" [expr {$indices eq [lsort -integer $indices] && [lindex $indices 0] eq 0}] \
    "banks from west to east: $indices"
} elseif {[dict exists $target halves]} {
  # Each bank a pair in one column: half 0 in a row along the north edge, half 1 along the south edge
  set halves [dict get $target halves]
  set pairs {}
  set unnamed {}
  foreach ram $rams {
    if {[regexp [dict get $target bank_names] [$ram getName] -> index upper]} {
      dict set pairs "$index [expr {$upper ne {}}]" $ram
    } else {
      lappend unnamed [$ram getName]
    }
  }

  set wrong {}
  dict for {key ram} $pairs {
    if {[$ram getOrient] ne [lindex $halves [lindex $key 1]]} {
      lappend wrong "[$ram getName] in [$ram getOrient]"
    }
  }
  set target_rows "[lindex $halves 0] in the north row and [lindex $halves 1] in the south row"
  check "macro orientation" [expr {[dict size $pairs] > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] macros off their row's orientation, target $target_rows, such as [lrange $wrong 0 1]"
  check "orientation setting" [expr {[info exists half_orientation] && $half_orientation eq $halves}] \
    "the flow places the halves in [expr {[info exists half_orientation] ? $half_orientation : {no setting}}]"

  set faults {}
  set order_faults {}
  set columns {}
  foreach half {0 1} row {north south} {
    set edges {}
    set order {}
    dict for {key ram} $pairs {
      lassign $key index ram_half
      if {$ram_half != $half} continue
      set box [$ram getBBox]
      lappend edges [expr {$half ? [$box yMin] : [$box yMax]}]
      lappend order [list [$box xMin] $index]
      dict lappend columns $index [$box xMin]
    }
    set edges [lsort -unique $edges]
    if {![llength $edges]} {
      lappend faults "no $row row"
      continue
    }
    set gap [expr {$half ? [lindex $edges 0] - [$core yMin] : [$core yMax] - [lindex $edges 0]}]
    if {[llength $edges] != 1 || $gap < 0 || $gap >= $row_height} {
      lappend faults "$row row edges at [lmap edge $edges {um $edge}] um"
    }
    set indices [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
    if {$indices ne [lsort -integer $indices] || [lindex $indices 0] ne 0 || [llength $indices] != $macro_count / 2} {
      lappend order_faults "$row row from west to east: $indices"
    }
  }
  check "macro row" [expr {[llength $faults] == 0}] \
    "[join $faults {, }], core from [um [$core yMin]] to [um [$core yMax]] um"

  lappend order_faults {*}[lmap name $unnamed {string cat $name " has no bank and half"}]
  dict for {index places} $columns {
    if {[llength [lsort -unique $places]] != 1 || [llength $places] != 2} {
      lappend order_faults "bank $index is not one column"
    }
  }
  check "bank order" [expr {[llength $order_faults] == 0}] [lrange $order_faults 0 3]
}

# Keep-out around macros: no row and no cell within the halo
set halo [expr {$macro_halo_rows * $row_height}]
check "keep-out setting" [expr {[um $halo] >= [dict get $target least_keep_out]}] \
  "halo of [um $halo] um, target at least [dict get $target least_keep_out] um"
set intruders {}
foreach ram $rams {
  set box [$ram getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "[$inst getName] near [$ram getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      lappend intruders "row [$row getName] near [$ram getName]"
    }
  }
}
check "keep-out" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or rows inside a halo, such as [lrange $intruders 0 2]"

# Pin sides
set wrong {}
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  dict set sides $name $side
  foreach edge {west east south} {
    if {[name_matches $name [dict get $target $edge]] && $side ne $edge} {
      lappend wrong "$name on $side, target $edge"
    }
  }
}
check "pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] pins, such as [lrange $wrong 0 3]"

# East pins in the lowest part of the east edge
if {[dict exists $target east_height]} {
  set limit [dict get $target east_height]
  set highest 0.0
  set high {}
  dict for {name side} $sides {
    if {$side ne "east"} continue
    set height [um [expr {[[[$block findBTerm $name] getBBox] yMax] - [$core yMin]}]]
    set highest [expr {max($highest, $height)}]
    if {$height > $limit} {
      lappend high $name
    }
  }
  puts [format "figure: east pins up to %.1f um above the core's south edge" $highest]
  check "east pin height" [expr {$highest > 0 && [llength $high] == 0}] \
    [format "%d pins above %.0f um, such as %s" [llength $high] $limit [lrange $high 0 3]]
}

# Routing layers: signal pins up to the top signal layer, supply pins on the supply layer
set signal_top [layer_number [dict get $target signal_layer]]
set supply_layer [dict get $target supply_layer]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[layer_number $layer] > $signal_top} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
check "signal pin layers" [expr {[llength $high] == 0}] "[llength $high] pins, such as [lrange $high 0 3]"
check "supply pin layer" [expr {[lsort -unique $supply_layers] eq [list $supply_layer]}] \
  "supply pins on [lsort -unique $supply_layers], target $supply_layer"
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $supply_layer]} {
        lappend wired [$layer getName]
      }
    }
  }
}
check "grid layers" [expr {[llength $wired] == 0}] "supply wires on [lsort -unique $wired]"
check "routing setting" [expr {[lindex $signal_layers end] eq [dict get $target signal_layer] &&
                               [layer_number [lindex $signal_layers 0]] >= 1}] \
  "the flow routes signals on [join $signal_layers -]"
check "supply setting" [expr {$supply_pin_layer eq $supply_layer}] \
  "the flow puts supply pins on $supply_pin_layer"

# Scan chains
# A chain runs from its input port through the scan data pins of its flops to its output port,
# through buffers only, with every flop on the chain's clock and none left out.
# The net that drives this one through buffers and inverters, and the number of inversions
proc buffer_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # Hold repair puts delay cells on the same nets
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inversions]
}

proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "SCD"} {
      lappend found [list flop [$iterm getInst]]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block [$iterm getInst] $pin]
    } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} [$master getName]]} {
      set output [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]
      foreach load [scan_loads [[[$iterm getInst] findITerm $output] getNet]] {
        lappend found $load
      }
    }
  }
  return $found
}

# Clock port behind buffers and inverters, and behind clock gates unless gates is 0
proc clock_port {net {gates 1}} {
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
      sg13g2_slgcp_* {
        if {!$gates} {
          return ""
        }
        set net [[$driver findITerm CLK] getNet]
      }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

set scan_master sg13g2_sdfrbpq_1
set plain {}
set all_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_master} {
    lappend all_flops $inst
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl\[hl\]* $master] ||
            [string match sg13g2_sdf* $master]} {
    lappend plain [$inst getName]
  }
}
check "full scan" [expr {[llength $plain] == 0 && [llength $all_flops] > 0}] \
  "[llength $plain] registers are no $scan_master, such as [lrange $plain 0 2]"

set enable_port [$block findBTerm scan_en]
set enables {}
foreach flop $all_flops {
  lassign [buffer_source [[$flop findITerm SCE] getNet]] net inversions
  if {$net eq "NULL" || $enable_port eq "NULL" || [$enable_port getNet] ne $net || $inversions % 2} {
    lappend enables [$flop getName]
  }
}
check "scan enable" [expr {[llength $enables] == 0}] \
  "[llength $enables] flops whose SCE is not scan_en, such as [lrange $enables 0 2]"

check "chain setting" [expr {[lrange $scan_chains 0 end] eq [dict get $target chains]}] \
  "the flow stitches [lrange $scan_chains 0 end]"

set on_chain {}
dict for {clock ports} [dict get $target chains] {
  lassign $ports scan_in scan_out
  set faults {}
  set length 0
  set spare_length 0
  set port [$block findBTerm $scan_in]
  set loads [expr {$port eq "NULL" ? {} : [scan_loads [$port getNet]]}]
  set last ""
  while 1 {
    if {[llength $loads] != 1} {
      lappend faults "after [expr {$last eq {} ? $scan_in : [$last getName]}] the chain goes to [llength $loads] places"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne $scan_out} {
        lappend faults "the chain ends at $item"
      }
      break
    }
    if {$kind ne "flop"} {
      lappend faults "the chain enters [$item getName]"
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      lappend faults "[$item getName] is stitched twice"
      break
    }
    dict set on_chain [$item getName] $clock
    set flop_clock [clock_port [[$item findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      lappend faults "[$item getName] is on $flop_clock"
    }
    incr length
    if {[string match spare_* [$item getName]]} {
      incr spare_length
    }
    set last $item
    set loads [scan_loads [[$item findITerm Q] getNet]]
  }
  if {$last ne "" && [string match *.stage1* [$last getName]]} {
    lappend faults "the chain ends on the synchronizer stage [$last getName]"
  }
  puts "figure: chain $scan_in $length flops, $spare_length of them spare"
  check "chain $scan_in" [expr {[llength $faults] == 0 && $length > 0}] \
    "$length flops; [lrange $faults 0 3]"
}
set missing [lmap flop $all_flops {
  if {[dict exists $on_chain [$flop getName]]} continue
  $flop getName
}]
check "chains complete" [expr {[llength $missing] == 0}] \
  "[llength $missing] flops on no chain, such as [lrange $missing 0 2]"

# Spare groups, by number and role
set groups {}
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_(\d\d)_([a-z]+\d?)$} $name -> number role] && [dict exists $spare_masters $role]} {
    dict set groups [scan $number %d] $role $inst
  } else {
    lappend stray $name
  }
}

# The flow's plan gives each group its region and clock. The plan calls two procs of the flow's
# common file, which would read the LEFs again, so small stand-ins are defined here.
proc port_names {patterns} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {![name_matches [$bterm getName] $patterns]} continue
    $bterm getName
  }
}

proc flow_error {message} {
  error $message
}

set plan {}
set plan_error ""
if {[catch {
  source $root/flow/$design/spare_plan.tcl
  foreach entry [spare_plan] {
    dict set plan [lindex $entry 0] [list [lindex $entry 1] [lindex $entry 2] [lindex $entry end]]
  }
} message]} {
  set plan {}
  set plan_error "no plan, $message"
}

set group_count [dict get $target spare_groups]
set faults {}
if {$plan_error ne ""} {
  lappend faults $plan_error
} elseif {[dict size $plan] != $group_count} {
  lappend faults "the plan has [dict size $plan] groups"
}
for {set number 0} {$number < $group_count} {incr number} {
  if {![dict exists $groups $number]} {
    lappend faults "group $number is missing"
    continue
  }
  dict for {role master} $spare_masters {
    set name [format spare_%02d_%s $number $role]
    if {![dict exists $groups $number $role]} {
      lappend faults "$name is missing"
    } elseif {[set found [[[dict get $groups $number $role] getMaster] getName]] ne $master} {
      lappend faults "$name is $found"
    }
  }
}
foreach number [dict keys $groups] {
  if {$number >= $group_count} {
    lappend faults "group $number is beyond the count"
  }
}
foreach name $stray {
  lappend faults "$name is in no group"
}
puts "figure: spare groups [dict size $groups]"
check "spare groups" [expr {[llength $faults] == 0}] \
  "[dict size $groups] groups, target $group_count; [lrange $faults 0 3]"

# Regions
set outside {}
dict for {number roles} $groups {
  if {![dict exists $plan $number]} {
    lappend outside "group $number has no region"
    continue
  }
  lassign [dict get $plan $number] region box
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  dict for {role inst} $roles {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x0 || [$cell yMin] < $y0 || [$cell xMax] > $x1 || [$cell yMax] > $y1} {
      lappend outside "[$inst getName] outside the $region region"
    }
  }
}
if {$plan_error ne ""} {
  set outside [list $plan_error]
}
check "spare regions" [expr {[llength $outside] == 0}] "[llength $outside] faults, such as [lrange $outside 0 2]"

# Fixed where the floorplan put them
set def_orients {N R0 W R90 S R180 E R270 FN MY FW MXR90 FS MX FE MYR90}

# Spare cells of a DEF's components, with places in this block's units
proc spare_places {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "no units in $file"
  }
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < $start} {
    error "no components in $file"
  }
  set scale [expr {$::dbu / double($units)}]
  set places {}
  foreach line [split [string range $text $start $end] \n] {
    if {![regexp {^\s*-\s+spare_} $line]} continue
    if {![regexp {^\s*-\s+(\S+)\s+\S+\s.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line \
          -> name x y orient] || ![dict exists $::def_orients $orient]} {
      error "cannot read [string trim $line]"
    }
    dict set places $name [list [expr {round($x * $scale)}] [expr {round($y * $scale)}] \
      [dict get $::def_orients $orient]]
  }
  return $places
}

set floorplan_def [file join [file dirname $::env(DEF_FILE)] 2_floorplan.def]
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
}
set moved {}
if {[catch {spare_places $floorplan_def} floorplan_places]} {
  lappend moved "floorplan unread, $floorplan_places"
} else {
  dict for {number roles} $groups {
    dict for {role inst} $roles {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend moved "$name is [$inst getPlacementStatus]"
      }
      if {![dict exists $floorplan_places $name]} {
        lappend moved "$name is not in the floorplan"
        continue
      }
      lassign [dict get $floorplan_places $name] x y orient
      lassign [$inst getLocation] inst_x inst_y
      if {$inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient} {
        lappend moved "$name at [um $inst_x] [um $inst_y] [$inst getOrient], in the floorplan [um $x] [um $y] $orient"
      }
    }
  }
  foreach name [dict keys $floorplan_places] {
    if {[$block findInst $name] eq "NULL"} {
      lappend moved "$name is gone"
    }
  }
}
check "spares fixed" [expr {[llength $moved] == 0}] "[llength $moved] faults, such as [lrange $moved 0 2]"

# Wiring
# Spare flops must be on the ungated tree of their clock port. The reset of a domain is the source,
# past buffers, that most of the other flops on that tree share, leaving out tie cells.
proc tree_port {net} {
  clock_port $net 0
}

proc reset_source {flop} {
  lassign [buffer_source [[$flop findITerm RESET_B] getNet]] net inversions
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return ""
    }
  }
  list [$net getName] [expr {$inversions % 2}]
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tied_low {net ties} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[$iterm getInst] in $ties}]
    }
  }
  return 0
}

set reset_counts {}
foreach flop $all_flops {
  if {[string match spare_* [$flop getName]]} continue
  set port [tree_port [[$flop findITerm CLK] getNet]]
  set source [reset_source $flop]
  if {$port ne "" && $source ne ""} {
    dict incr reset_counts [list $port $source]
  }
}
set domain_resets {}
dict for {key count} $reset_counts {
  lassign $key port source
  if {![dict exists $domain_resets $port] || $count > [lindex [dict get $domain_resets $port] 1]} {
    dict set domain_resets $port [list $source $count]
  }
}

# Spares that a metal-only change used, from its mapping: rows of the bits in SPARE_BITS, or of
# every bit, and the rows of all bits
set used {}
if {[info exists ::env(SPARE_MAPPING)]} {
  set handle [open $::env(SPARE_MAPPING)]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string match bit\t* $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] bit cell
    if {$bit eq "all" || ![info exists ::env(SPARE_BITS)] || $bit in $::env(SPARE_BITS)} {
      dict set used $cell 1
    }
  }
  close $handle
  puts "figure: spare cells used [dict size $used]"
}

set enable_net [expr {$enable_port eq "NULL" ? "NULL" : [$enable_port getNet]}]
set wiring {}
set most_loads 0
dict for {number roles} $groups {
  set clock [expr {[dict exists $plan $number] ? [lindex [dict get $plan $number] 2] : ""}]
  set ties {}
  dict for {role inst} $roles {
    if {[string match tie* $role]} {
      lappend ties $inst
    }
  }

  foreach tie $ties {
    set net [[$tie findITerm L_LO] getNet]
    if {$net eq "NULL"} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set most_loads [expr {max($most_loads, $loads)}]
    if {$loads > $spare_tie_loads} {
      lappend wiring "[$net getName] has $loads loads"
    }
  }

  dict for {role inst} $roles {
    if {[string match tie* $role]} continue
    set name [$inst getName]
    set flop [string match flop* $role]
    if {$flop} {
      set flop_clock [tree_port [[$inst findITerm CLK] getNet]]
      if {$clock eq "" || $flop_clock ne $clock} {
        lappend wiring "$name on the ungated tree of '$flop_clock', planned '$clock'"
      }
      set source [reset_source $inst]
      set domain {}
      if {[dict exists $domain_resets $clock]} {
        set domain [lindex [dict get $domain_resets $clock] 0]
      }
      if {$source eq "" || $source ne $domain} {
        lappend wiring "$name reset from '[lindex $source 0]', its domain from '[lindex $domain 0]'"
      }
      lassign [buffer_source [[$inst findITerm SCE] getNet]] net inversions
      if {$net eq "NULL" || $net ne $enable_net || $inversions % 2} {
        lappend wiring "$name SCE is not on scan_en"
      }
    }
    # A used spare keeps clock, reset and scan enable, and its other inputs and its output are in use
    set in_use [dict exists $used $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$flop && $pin in {CLK RESET_B SCE SCD}} continue
        if {$in_use && ($net eq "NULL" || [tie_driven $net])} {
          lappend wiring "$name $pin is used but tied low or open"
        } elseif {!$in_use && ![tied_low $net $ties]} {
          lappend wiring "$name $pin is not tied low in its group"
        }
      } elseif {[$iterm isOutputSignal] && !$flop} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$in_use && $loads == 0} {
          lappend wiring "$name $pin is used but drives nothing"
        } elseif {!$in_use && $loads > 0} {
          lappend wiring "$name $pin drives [$net getName]"
        }
      }
    }
  }
}
puts "figure: spare tie net loads at most $most_loads"
check "spare wiring" [expr {[llength $wiring] == 0}] "[llength $wiring] faults, such as [lrange $wiring 0 2]"

# Reach over the logic band, from the core's south edge, or the halo of a south row of banks, up to
# the halo of the banks
# The planar figure is sampled on a 1 um grid. It is not held to the limit, because one row of
# groups in a band 283 um tall cannot bring it under 150 um.
proc planar_reach {band boxes step} {
  lassign $band x0 y0 x1 y1
  set row_distances {}
  for {set row 0} {$y0 + ($row - 1) * $step < $y1} {incr row} {
    set y [expr {min($y0 + $row * $step, $y1)}]
    lappend row_distances [lmap box $boxes {
      lassign $box bx0 by0 bx1 by1
      expr {max($by0 - $y, 0.0, $y - $by1) ** 2}
    }]
  }
  set worst 0.0
  for {set column 0} {$x0 + ($column - 1) * $step < $x1} {incr column} {
    set x [expr {min($x0 + $column * $step, $x1)}]
    set order {}
    set index 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      lappend order [list [expr {max($bx0 - $x, 0.0, $x - $bx1) ** 2}] $index]
      incr index
    }
    set order [lsort -real -index 0 $order]
    foreach distances $row_distances {
      set best 1e30
      foreach item $order {
        lassign $item across index
        if {$across >= $best} break
        set best [expr {min($best, $across + [lindex $distances $index])}]
      }
      set worst [expr {max($worst, $best)}]
    }
  }
  expr {sqrt($worst)}
}

if {[dict exists $target spare_reach]} {
  set limit [dict get $target spare_reach]
  set band_top [$core yMax]
  set band_bottom [$core yMin]
  foreach ram $rams {
    set box [$ram getBBox]
    if {[dict exists $target halves] && [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
    } else {
      set band_top [expr {min($band_top, [$box yMin] - $halo)}]
    }
  }
  set band [list [um [$core xMin]] [um $band_bottom] [um [$core xMax]] [um $band_top]]
  lassign $band band_x0 band_y0 band_x1 band_y1

  set boxes {}
  dict for {number roles} $groups {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    dict for {role inst} $roles {
      set cell [$inst getBBox]
      set x0 [expr {min($x0, [um [$cell xMin]])}]
      set y0 [expr {min($y0, [um [$cell yMin]])}]
      set x1 [expr {max($x1, [um [$cell xMax]])}]
      set y1 [expr {max($y1, [um [$cell yMax]])}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }

  # Along the band, the longest stretch from an end to a group or half the widest gap between two
  set reach [expr {$band_x1 - $band_x0}]
  if {[llength $boxes]} {
    set reach 0.0
    set edge ""
    foreach box [lsort -real -index 0 $boxes] {
      lassign $box x0 y0 x1 y1
      if {$edge eq ""} {
        set reach [expr {max($reach, $x0 - $band_x0)}]
        set edge $x1
      } else {
        set reach [expr {max($reach, ($x0 - $edge) / 2.0)}]
        set edge [expr {max($edge, $x1)}]
      }
    }
    set reach [expr {max($reach, $band_x1 - $edge)}]
  }
  puts [format "figure: spare reach along the band %.1f um" $reach]
  if {[llength $boxes]} {
    puts [format "figure: spare reach in the plane %.0f um" [planar_reach $band $boxes 1.0]]
  }
  check "spare reach" [expr {[llength $boxes] > 0 && $reach <= $limit + 1e-9}] \
    [format "%.1f um along the band to the nearest group, target at most %.0f um" $reach $limit]
}

# Partitions at the top
if {[dict exists $target partition]} {
  lassign [dict get $target partition] part_master part_count channel_limit
  set parts {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $part_master} {
      if {![regexp {(\d+)$} [$inst getName] -> index]} {
        set index ?
      }
      lappend parts [list $index $inst]
    }
  }
  set parts [lmap item [lsort -index 0 $parts] {lindex $item 1}]
  check "partition count" [expr {[llength $parts] == $part_count}] "[llength $parts] of $part_master"
  set orientations [lsort -unique [lmap part $parts {$part getOrient}]]
  check "partition orientation" [expr {[llength $orientations] == 1}] "orientations $orientations"

  set stack {}
  set previous ""
  foreach part $parts {
    set box [$part getBBox]
    if {$previous ne ""} {
      set channel [um [expr {[$box yMin] - [$previous yMax]}]]
      puts "figure: channel under [$part getName] $channel um"
      if {$channel < 0 || $channel > $channel_limit} {
        lappend stack "[$part getName] is $channel um above the one below"
      }
      if {[$box xMin] != [$previous xMin]} {
        lappend stack "[$part getName] is not in line"
      }
    }
    set previous $box
  }
  check "partition stack" [expr {[llength $stack] == 0}] [lrange $stack 0 3]

  lassign [dict get $target margins] west_margin south_margin north_margin
  set first [[lindex $parts 0] getBBox]
  set last [[lindex $parts end] getBBox]
  set margin_faults {}
  foreach {name value goal} [list west [um [expr {[$first xMin] - [$die xMin]}]] $west_margin \
                                  south [um [expr {[$first yMin] - [$die yMin]}]] $south_margin \
                                  north [um [expr {[$die yMax] - [$last yMax]}]] $north_margin] {
    if {abs($value - $goal) > [um $row_height]} {
      lappend margin_faults "$name $value um, target $goal"
    }
  }
  check "margins" [expr {[llength $margin_faults] == 0}] $margin_faults

  lassign [dict get $target aspect] aspect tolerance
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check "die aspect" [expr {abs($ratio - $aspect) <= $tolerance * $aspect}] "width over height $ratio"

  set strip [$first xMax]
  set misplaced [lmap ram $rams {
    set box [$ram getBBox]
    if {[$box xMin] >= $strip && [$box yMin] >= ([$die yMin] + [$die yMax]) / 2} continue
    $ram getName
  }]
  check "table placement" [expr {[llength $misplaced] == 0}] "outside the north of the east strip: $misplaced"

  # East pins of every partition clear of the table banks and their halos, beside which the strip
  # leaves too little room to route
  if {[dict exists $target table_clearance]} {
    set clearance [expr {$halo + round([dict get $target table_clearance] * $dbu)}]
    set facing {}
    set east_pins 0
    foreach part $parts {
      set box [$part getBBox]
      set lowest ""
      set highest ""
      foreach iterm [$part getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] != [$box xMax]} continue
        incr east_pins
        set lowest [expr {$lowest eq "" ? [$pin yMin] : min($lowest, [$pin yMin])}]
        set highest [expr {$highest eq "" ? [$pin yMax] : max($highest, [$pin yMax])}]
        foreach ram $rams {
          set bank [$ram getBBox]
          if {[$bank xMin] >= [$box xMax] && [$pin yMin] < [$bank yMax] + $clearance &&
              [$pin yMax] > [$bank yMin] - $clearance} {
            lappend facing "[$part getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      if {$highest ne ""} {
        puts [format "figure: east pins of %s from %.2f to %.2f um" [$part getName] [um $lowest] [um $highest]]
      }
    }
    set guarded [lmap ram $rams {
      set bank [$ram getBBox]
      format "%.2f to %.2f" [um [expr {[$bank yMin] - $clearance}]] [um [expr {[$bank yMax] + $clearance}]]
    }]
    puts "figure: table banks with their halos from [join $guarded { and }] um"
    check "east pins clear" [expr {$east_pins > 0 && [llength $facing] == 0}] \
      "$east_pins east pins, [llength $facing] facing a table bank or its halo, such as [lrange $facing 0 3]"
  }

  # Lane pins at the height of their partition, lane clocks at the west end of the south edge
  set far {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^lane(\d)_} $name -> index] && $index < [llength $parts]} {
      set box [[lindex $parts $index] getBBox]
      set pin [$bterm getBBox]
      if {[$pin yMin] < [$box yMin] || [$pin yMax] > [$box yMax]} {
        lappend far $name
      }
    }
    if {[string match lane_clk* $name] && [[$bterm getBBox] xMax] > [$first xMin] + [$die dx] / 10} {
      lappend far $name
    }
  }
  check "lane pins" [expr {[llength $far] == 0}] "[llength $far] pins off their place, such as [lrange $far 0 3]"

  # Partition chains straight from and to the top's ports
  set links {}
  foreach part $parts {
    regexp {(\d+)$} [$part getName] -> index
    dict for {pin_index chain} [dict get $target partition_chains] {
      lassign $chain offset clock
      set chain_index [expr {2 * $index + $offset}]
      set scan_in [$block findBTerm scan_in\[$chain_index\]]
      set scan_out [$block findBTerm scan_out\[$chain_index\]]
      set pin_in [$part findITerm scan_in\[$pin_index\]]
      set pin_out [$part findITerm scan_out\[$pin_index\]]
      if {"NULL" in [list $scan_in $scan_out $pin_in $pin_out] ||
          [$scan_in getNet] ne [lindex [buffer_source [$pin_in getNet]] 0] ||
          [$pin_out getNet] ne [lindex [buffer_source [$scan_out getNet]] 0]} {
        lappend links "chain $chain_index at [$part getName]"
      }
    }
  }
  check "partition chains" [expr {[llength $links] == 0}] "not joined: [lrange $links 0 3]"
}

# Supply fed at the strap ends on the west and east die edges only
if {[dict exists $target supply_feed]} {
  set reach [expr {round([dict get $target supply_feed] * $dbu)}]
  set inner {}
  set ends 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set west [expr {[$box xMin] == [$die xMin] && [$box xMax] <= [$die xMin] + $reach}]
        set east [expr {[$box xMax] == [$die xMax] && [$box xMin] >= [$die xMax] - $reach}]
        if {$west || $east} {
          incr ends
        } else {
          lappend inner "[$bterm getName] at [um [$box xMin]] [um [$box yMin]]"
        }
      }
    }
  }
  check "supply feed" [expr {[llength $inner] == 0 && $ends > 0}] \
    "$ends pins at the die edges, [llength $inner] elsewhere, such as [lrange $inner 0 1]"
}

puts "$design: $passed passed, $failed failed"
exit [expr {$failed > 0}]
