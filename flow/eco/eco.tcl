# Functional ECO on the routed top before fill
# The layout takes on the target netlist's new logic, and the new cells go into free sites without
# moving a start cell. Fill, extraction and the GDS follow in the final stage, as for release 1.0.

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
source $level_dir/setup.tcl
source $flow_dir/eco/settings.tcl

read_db $::env(START_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc apart {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  expr {abs($x - $other_x) + abs($y - $other_y)}
}

proc distance {inst net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1e12
  }
  apart $inst $driver
}

# Start cells and their places
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: start of [dict size $start] cells"

# New logic
global_route -start_incremental
set changed_nets [take_netlist $::env(ECO_TARGET)]
set added {}
set removed {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
dict for {name place} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: the netlist change gives other pins to $changed_nets nets, adds [llength $added] cells and removes\
  [llength $removed] ([join $removed {, }])"

# New flops on ungated core_clk leaves
# Each goes on the leaf of the flop that it is paired with. Where that leaf is at the
# fanout limit, the new flop goes on a leaf with room nearby.
set twins {}

# Leaf nets and branch nets of core_clk's ungated tree
proc ungated_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL"} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        incr flops
      }
    }
    if {$flops > 0 && [clock_root $net] eq "core_clk"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$driver findITerm A] getNet]
  }
  if {$inverted} {
    return ""
  }
  [lindex [$net getBTerms] 0] getName
}

# A leaf with room near a full one: a twin of its buffer on the same branch, or else the nearest
# ungated leaf within 150 um with a free sink
proc leaf_with_room {leaf peer} {
  global twins max_fanout block added
  set name [$leaf getName]
  if {[dict exists $twins $name] && [sink_count [dict get $twins $name]] < $max_fanout} {
    return [dict get $twins $name]
  }
  set buffer [driver_of $leaf]
  set branch [[$buffer findITerm A] getNet]
  if {[sink_count $branch] < $max_fanout && ![dict exists $twins $name]} {
    set twin [odb::dbInst_create $block [$buffer getMaster] eco_[$buffer getName]]
    set twin_net [odb::dbNet_create $block eco_$name]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $branch
    [$twin findITerm X] connect $twin_net
    $twin setLocation {*}[$buffer getLocation]
    $twin setPlacementStatus PLACED
    lappend added $twin
    dict set twins $name $twin_net
    puts "eco: $name has $max_fanout sinks, so [$twin getName] on [$branch getName] drives [$twin_net getName]"
    return $twin_net
  }
  set best NULL
  foreach other [ungated_leaves] {
    if {[sink_count $other] >= $max_fanout} continue
    set reach [distance $peer $other]
    if {$reach <= [expr {150 * [$block getDbUnitsPerMicron]}] && ($best eq "NULL" || $reach < [distance $peer $best])} {
      set best $other
    }
  }
  if {$best eq "NULL"} {
    flow_error "$name, its branch [$branch getName] and every ungated leaf within 150 um of [$peer getName] are full"
  }
  puts "eco: $name and its branch [$branch getName] are full, so [$best getName] nearby takes the new flop"
  return $best
}
foreach {name reference} $new_flops {
  set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
  set peer [$block findInst [string map {[ \\[ ] \\]} $reference]]
  if {$flop eq "NULL" || $peer eq "NULL" || [lsearch -exact $added $flop] < 0} {
    flow_error "$name is no new flop, or $reference is no flop"
  }
  set leaf [[$peer findITerm CLK] getNet]

  if {[clock_root $leaf] ne "core_clk"} {
    flow_error "$reference is not clocked from core_clk's rising edge through buffers alone"
  }

  if {[sink_count $leaf] >= $max_fanout} {
    set leaf [leaf_with_room $leaf $peer]
  }
  set clock [$flop findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $clock connect $leaf
  $flop setLocation {*}[$peer getLocation]
  puts "eco: $name on [$leaf getName], beside $reference"
}

# Places of the new gates
# The netlist change puts each new cell near its first connections. Each new gate moves, a few times
# over, to the median of the mean places of its nets, so that one far net (an early strobe, say)
# does not pull it away from the logic that it taps and the flop that it feeds.
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" || [string match eco_clkbuf* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [sink_count $net] > $max_fanout} continue
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
      if {$pins == 0} continue
      lappend xs [expr {$net_x / $pins}]
      lappend ys [expr {$net_y / $pins}]
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([median $xs])}] [expr {round([median $ys])}]
    }
  }
}

# A new inverter goes beside the driver of its input, so that it and not the old driver carries
# the new wire.
foreach inst $added {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL"} {
    $inst setLocation {*}[$driver getLocation]
  }
}

# A new gate that loads a new flop goes beside it, since the strobe and the flag's own state, its
# other inputs, come early in the cycle.
foreach inst $added {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver ne "NULL" && [lsearch -exact $added $driver] >= 0} {
    $driver setLocation {*}[$inst getLocation]
  }
}

# Drive strength of the new gates
# The netlist change maps for its own short wires. A new gate whose net spans more than 50 um takes
# a larger size where the library has one, so that repair has few buffers to add.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set upsized 0
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+)_1$} $master -> base] || $master eq "sg13g2_sdfrbpq_1"} continue
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || [net_span $output] <= 50} continue
  set stronger [[ord::get_db] findMaster ${base}_2]
  if {[net_span $output] > 150 && [[ord::get_db] findMaster ${base}_4] ne "NULL"} {
    set stronger [[ord::get_db] findMaster ${base}_4]
  }
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
    incr upsized
  }
}
puts "eco: $upsized new gates on nets over 50 um take a larger size, over 150 um the size 4 where there is one"

# Fanout of the nets that the change touched
# Where a new cell's pin puts a buffered net such as scan_en or a reset over the limit, the pin moves
# to the nearest net of the same buffer tree that has room.
proc tree_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} break
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$driver findITerm A] getNet]
  }
  list [$net getName] $inverted
}


set split_count 0
set trees {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  dict lappend trees [tree_root $net] $net
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    if {[sink_count $net] <= $max_fanout} continue
    set best NULL
    foreach other [dict get $trees [tree_root $net]] {
      if {$other eq $net || [sink_count $other] >= $max_fanout} continue
      if {$best eq "NULL" || [distance $inst $other] < [distance $inst $best]} {
        set best $other
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName], at the fanout limit, to [$best getName]"
      continue
    }

    # With no copy of the signal at hand, a copy of its driver takes the new pin, so that the old
    # sinks keep their timing. Where an input of the driver is full too, a buffer takes the new pin
    # and the nearest old one.
    set driver [driver_of $net]
    set inputs [lmap other [$driver getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
      set other
    }]
    set full [lmap other $inputs {
      if {[sink_count [$other getNet]] < $max_fanout} continue
      set other
    }]
    incr split_count
    set split [odb::dbNet_create $block eco_fanout_net_$split_count]
    if {[llength $full] == 0 && [llength [$driver getITerms]] - [llength $inputs] <= 3} {
      set copy [odb::dbInst_create $block [$driver getMaster] eco_copy_$split_count]
      foreach other $inputs {
        [$copy findITerm [[$other getMTerm] getName]] connect [$other getNet]
      }
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal]} {
          [$copy findITerm [[$other getMTerm] getName]] connect $split
        }
      }
      $iterm disconnect
      $iterm connect $split
      $copy setLocation {*}[$driver getLocation]
      $copy setPlacementStatus PLACED
      lappend added $copy
      puts "eco: [$copy getName], a copy of [$driver getName] on [$net getName] at the fanout limit, drives\
        [$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set nearest NULL
    foreach other [$net getITerms] {
      if {![$other isInputSignal] || $other eq $iterm} continue
      if {$nearest eq "NULL" || [apart [$other getInst] $inst] < [apart [$nearest getInst] $inst]} {
        set nearest $other
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_fanout_$split_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    foreach moved [list $iterm $nearest] {
      $moved disconnect
      $moved connect $split
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    puts "eco: [$buffer getName] on [$net getName], at the fanout limit, drives [$inst getName]/[[$iterm getMTerm] getName]\
      and [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [sink_count $net] > $max_fanout} {
      flow_error "[$net getName] has [sink_count $net] sinks, over the fanout limit of $max_fanout"
    }
  }
}

# Free sites for the new cells
# Every start cell is locked while the legalizer runs, so only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc start_cells_moved {} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      lassign [dict get $::start $name] master x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
      }
    }
  }
  return $moved
}
set moved [start_cells_moved]
if {[llength $moved]} {
  flow_error "[llength $moved] start cells moved: [lrange $moved 0 9]"
}

# Routes of every net on a new cell
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets on new cells routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1

# Timing on extracted wires, then repair where the change cost slack
proc worst_slacks {stage} {
  set slacks {}
  foreach corner $::env(TIMING_CORNERS) {
    extract_for_timing $::env(EXTRACTION_RULES_$corner)
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {fanout cap slew} > $::reports/eco_paths_${stage}_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      > $::reports/eco_hold_paths_${stage}_$corner.rpt
    foreach delay {max min} {
      set worst 1e9
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      dict set slacks $corner $delay $worst
    }
  }
  return $slacks
}
set slacks [worst_slacks routed]
puts "eco: worst slack after routing: $slacks"
# Repair only where the change cost slack: setup on the slow corner's rules, hold on the fast one's.
# Start cells are locked, so that repair sizes and buffers new cells alone and moves nothing.
# Start cells are also held untouchable, or the repair splits the start's tie cells anew.
proc lock_start_cells {status} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start [$inst getName]]} {
      $inst setPlacementStatus $status
      lappend held [$inst getName]
    }
  }
  if {$status eq "LOCKED"} {
    set_dont_touch [get_cells [lmap name $held {timing_name $name}]]
  } else {
    unset_dont_touch [get_cells [lmap name $held {timing_name $name}]]
  }
}
set repaired 0
if {[dict get $slacks slow max] < $eco_setup_margin} {
  lock_start_cells LOCKED
  repair_setup_on_extracted_wires $eco_setup_margin $::env(EXTRACTION_RULES_slow) size
  lock_start_cells PLACED
  set repaired 1
}
if {[dict get $slacks fast min] < 0 || [dict get $slacks slow min] < 0} {
  lock_start_cells LOCKED
  repair_hold_on_extracted_wires 0 $::env(EXTRACTION_RULES_fast)
  lock_start_cells PLACED
  set repaired 1
}
if {$repaired} {
  set moved [start_cells_moved]
  if {[llength $moved]} {
    flow_error "repair moved [llength $moved] start cells: [lrange $moved 0 9]"
  }
  puts "eco: worst slack after repair: [worst_slacks repaired]"
}

# Checks
set violations [router_violations $reports/eco_route_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set wiring [wiring_faults]
puts "route figures: $violations violations, $antennas antenna violations, $wiring wiring faults"

# Cells that the ECO added and removed
set handle [open $reports/eco_cells.rpt w]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] {um $value}]"
  } elseif {[lindex [dict get $start [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    puts $handle "resized [$inst getName] [lindex [dict get $start [$inst getName]] 0] [[$inst getMaster] getName]"
  }
}
foreach name $removed {
  puts $handle "removed $name [lindex [dict get $start $name] 0]"
}
close $handle

save_stage 5_2_route
