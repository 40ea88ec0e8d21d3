# Metal-only change on the top's filled final database
# The spare cells listed in the mapping take their new nets, the changed nets are routed again and
# nothing else moves: no cell is added, removed, moved or resized, and no fill is added.

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
source $level_dir/setup.tcl

# Released base
# A metal-only change applies only to the base layers that went out, so a start that differs from
# release 1.2's in one instance's master, place or orientation stops the stage here.
if {[catch {exec python3 $flow_dir/eco/base_digest.py $::env(START_DEF) --check $::env(BASE_DIGEST)} message]} {
  flow_error "the start is not release 1.2's base: $message"
}
puts $message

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

# Start cells and their places
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: start of [dict size $start] instances"

# Joining points and the STATUS decode of the start's netlist
set handle [open $::env(ECO_POINTS)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    decode {
      dict set decode [lindex $fields 1] [lindex $fields 2]
    }
    join {
      lassign $fields kind bit pin net register
      dict set joins $bit [list $pin $net $register]
    }
  }
}
close $handle
if {![info exists decode] || ![dict exists $decode select_n]} {
  flow_error "$::env(ECO_POINTS) gives no inverted STATUS decode"
}

# Registers by the names before their "$"
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_error "no net $name"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
    lappend ::added_nets $net
  }
  return $net
}

proc pin_of {name} {
  set at [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]]
  if {$inst eq "NULL"} {
    flow_error "no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
  if {$iterm eq "NULL"} {
    flow_error "no pin $name"
  }
  return $iterm
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

# The net that a reference of the mapping names
proc resolve {reference} {
  global registers decode joins
  lassign [split $reference :] kind name
  switch $kind {
    new {
      return [new_net $name]
    }
    reg {
      if {![dict exists $registers $name]} {
        flow_error "no register $name"
      }
      set net [[[dict get $registers $name] findITerm Q] getNet]
      if {$net eq "NULL"} {
        flow_error "register $name drives no net"
      }
      return $net
    }
    pin {
      set net [[pin_of $name] getNet]
      if {$net eq "NULL"} {
        flow_error "pin $name is on no net"
      }
      return $net
    }
    decode {
      return [existing_net [dict get $decode select_n]]
    }
    joined {
      return [existing_net [lindex [dict get $joins $name] 1]]
    }
    join {
      lassign [dict get $joins $name] pin old
      set iterm [pin_of $pin]
      set net [new_net join_$name]
      if {[$iterm getNet] ne $net} {
        if {[[$iterm getNet] getName] ne $old} {
          flow_error "joining pin $pin of bit $name is on [[$iterm getNet] getName], not $old"
        }
        lappend ::touched_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
      }
      return $net
    }
  }
  flow_error "reference $reference not understood"
}

# Mapping rows of the bits of this change
set bits $::env(ECO_BITS)
set rows {}
set handle [open $::env(ECO_MAPPING)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match bit\t* $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    flow_error "mapping line not understood: $line"
  }
  lassign $fields bit cell function pins
  if {$bit eq "all" || $bit in $bits} {
    lappend rows $fields
  }
}
close $handle
puts "eco: [llength $rows] spare cells for STATUS bits $bits"

# Netlist change
# Every input that a spare takes was tied low and every output was open: any other start pin
# stops the stage, so that no live pin of a spare, such as a flop's clock, is rewired by mistake.
set added_nets {}
set touched_nets {}
set used {}
set connections {}
foreach row $rows {
  lassign $row bit cell function pins
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![string match spare_* $cell]} {
    flow_error "$cell is no spare cell of the start"
  }
  dict set used $cell $function
  foreach connection $pins {
    lassign [split $connection =] pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_error "$cell has no pin $pin"
    }
    set net [resolve $reference]
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        flow_error "$cell/$pin drives [$old getName] in the start"
      }
    } elseif {![tie_net $old]} {
      flow_error "$cell/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on a tie net"
    } else {
      lappend touched_nets [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    if {$net ni $added_nets} {
      lappend touched_nets [$net getName]
    }
    dict lappend connections $cell "$pin=[$net getName]"
  }
}

# Tie nets that no pin reads any more lose their tie cell's output too
set freed {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {[tie_net $net] && [llength [$net getITerms]] == 1} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
    lappend freed $name
  }
}
set touched_nets [lmap name [lsort -unique $touched_nets] {
  if {$name in $freed} continue
  $block findNet $name
}]
puts "eco: [dict size $used] spare cells rewired, [llength $added_nets] new nets, [llength $touched_nets] start nets\
  with other pins, [llength $freed] tie nets removed"

# Every spare input that the change used is off its tie net
foreach cell [dict keys $used] {
  foreach iterm [[$block findInst $cell] getITerms] {
    if {[$iterm isInputSignal] && [tie_net [$iterm getNet]] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      flow_error "$cell/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# Routes of the changed nets
set rerouted [concat $added_nets $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets routed again"
write_def $results/eco_connected.def

# Every other net is held where it lies
# The router rips up and reroutes neighbours to clear its markers, and one such detour took a
# table bank's write data over the slew limit of the SRAM pin. So each other net's wires become
# fixed special wiring for this session alone, the router sees them as obstacles only, and the
# stage's DEF takes their wiring from the start again.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# Nets with wires over a pin that the change connects, on the lower layers, are routed again too, or
# they shut the pin in: the router found no access to a spare mux's output under a neighbour's Metal2
# wire. Clock nets stay held, so that the tree keeps its wires and its skew.
set pin_margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set windows {}
set new_pins [lmap join [dict values $joins] {pin_of [lindex $join 0]}]
dict for {cell pins} $connections {
  foreach connection $pins {
    lappend new_pins [pin_of $cell/[lindex [split $connection =] 0]]
  }
}
foreach iterm $new_pins {
  set box [$iterm getBBox]
  lappend windows [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
    [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
}
proc over_windows {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
      return 1
    }
  }
  return 0
}
set lower_layers {Metal1 Metal2}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $rerouted || [$net getSigType] eq "CLOCK"} continue
  set box [[$net getWire] getBBox]
  if {![over_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? "Metal1" : [[$shape getTechLayer] getName]}]
    if {$layer in $lower_layers && [over_windows [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend released $net
      break
    }
  }
}
foreach net $released {
  odb::dbWire_destroy [$net getWire]
  lappend rerouted $net
}
puts "eco: [llength $released] neighbours with wires over the change's pins routed again: [lmap net $released {$net getName}]"

# A clock net keeps the track beside each of its held wires free above Metal2, so that no new wire
# runs at the least spacing along the tree: one TopMetal1 wire of bit 19's term ran 152 um on the
# track next to the core_clk root and added 12 fF to it. On the lower layers that would shut pins in.
# A net with a non-default rule keeps that rule's spacing at least.
proc held_growth {net layer} {
  set growth 0
  if {[$net getSigType] eq "CLOCK" && [$layer getName] ni $::lower_layers} {
    set growth [$layer getPitch]
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    set growth [expr {max($growth, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
  }
  return $growth
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $rerouted} continue
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      # A special wire may not be odd in both directions, so a patch of odd size grows by one unit
      set layer [$shape getTechLayer]
      set growth [held_growth $net $layer]
      set x0 [expr {[$shape xMin] - $growth}]
      set y0 [expr {[$shape yMin] - $growth}]
      set x1 [expr {[$shape xMax] + $growth}]
      set y1 [expr {[$shape yMax] + $growth}]
      incr x1 [expr {($x1 - $x0) % 2}]
      incr y1 [expr {($y1 - $y0) % 2}]
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as fixed wiring"

global_route -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
write_def $results/eco_routed.def

# Cells: nothing added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed "added $name"
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed "resized $name"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend changed "moved $name"
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  lappend changed "[expr {[dict size $start] - [llength [$block getInsts]]}] removed"
}
if {[llength $changed]} {
  flow_error "the change altered the base layers: [lrange $changed 0 9]"
}

# Mapping as built
set handle [open $reports/eco_mapping.rpt w]
puts $handle "# cell\tfunction\tpins and nets"
dict for {cell function} $used {
  puts $handle "$cell\t$function\t[join [dict get $connections $cell] { }]"
}
close $handle
set handle [open $reports/eco_nets.rpt w]
foreach net $rerouted {
  puts $handle [$net getName]
}
foreach name $freed {
  puts $handle "$name removed"
}
close $handle

# The stage's DEF: the start's nets as they were and the change's nets as routed here. The router's
# check, the antenna check and the wiring check run on it in the next session, since the held
# wiring of this one is no faithful copy for them.
exec python3 $flow_dir/eco/splice.py --connected $results/eco_connected.def --routed $results/eco_routed.def \
  --nets $reports/eco_nets.rpt --out $results/6_final.def

