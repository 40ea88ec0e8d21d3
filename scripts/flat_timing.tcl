# Flat timing of the top that DESIGN_NAME names, with the full netlist of each partition, one corner
# and one mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
set fault none
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  set fault $::env(FAULT)
}
set constraints constraints/dte_flat_$mode.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set constraints $::env(SDC_FILE)
}
set out $::env(RESULTS_DIR)
file mkdir $out
set lanes {0 1 2 3}
set started [clock seconds]

set_thread_count 4

# Cells, SRAMs and both routed netlists
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES_$corner) {
  read_liberty $lib
}
read_verilog $::env(LANE_RESULTS)/6_final.v
read_verilog $::env(TOP_RESULTS)/6_final.v
link_design -hier $::env(DESIGN_NAME)

# Parasitics of the top, and of each partition under its instance
read_spef $::env(TOP_RESULTS)/6_final_$corner.spef
foreach lane $lanes {
  read_spef -path u_lane$lane $::env(LANE_RESULTS)/6_final_$corner.spef
}

# Drivers without parasitics, counted for the record: tie cells left without loads, and the unused
# read data of the history SRAMs' write ports
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers"
}

# Constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Fault modes
# Each one spoils the design or its constraints in this session only, so that every check below
# is seen to fail once.
switch $fault {
  none {}
  gray_load {
    # 1 pF on bit 2 of lane 1's write pointer, ahead of its synchronizer
    set_load 1.0 [get_nets -of_objects [get_pins {u_lane1/u_read.u_wptr_sync.stage1[2]$_DFF_PP0_/D}]]
  }
  partition_clock_delay {
    # A wire of 3.0 ns into lane 2's core_clk tree, which takes its insertion past the limit
    set pin [get_pins u_lane2/clkbuf_0_core_clk/A]
    set driver [sta::net_driver_pins [get_nets -of_objects $pin]]
    set_assigned_delay -net -from $driver -to $pin 3.0
  }
  leaf_clock_delay {
    # A wire of 0.7 ns to one core_clk leaf inside lane 1
    set pin [lindex [get_pins -of_objects [lindex [get_nets u_lane1/clknet_leaf_*_core_clk] 0] -filter "direction == input"] 0]
    set driver [sta::net_driver_pins [get_nets -of_objects $pin]]
    set_assigned_delay -net -from $driver -to $pin 0.7
  }
  lane_clock_delay {
    # A wire of 1.5 ns to one lane_clk leaf inside lane 3
    set pin [lindex [get_pins -of_objects [lindex [get_nets u_lane3/clknet_leaf_*_lane_clk] 0] -filter "direction == input"] 0]
    set driver [sta::net_driver_pins [get_nets -of_objects $pin]]
    set_assigned_delay -net -from $driver -to $pin 1.5
  }
  shift_offset {
    # core_clk 2.0 ns behind the lane clocks at every partition, where the partitions' hold
    # repair covers 0.8 ns
    set_clock_latency -source 2.0 [get_clocks core_clk]
  }
  lane_clock_cut {
    # lane 0's clock tree cut at its root, which leaves its lane registers unclocked
    set_disable_timing [get_cells u_lane0/clkbuf_0_lane_clk]
  }
  core_clock_cut {
    # The top's core_clk root buffer disabled, which leaves every core_clk register unclocked
    set_disable_timing [get_cells clkbuf_0_core_clk]
  }
  partition_clock_cut {
    # lane 2's core_clk tree cut at its root
    set_disable_timing [get_cells u_lane2/clkbuf_0_core_clk]
  }
  offset_margin {
    # core_clk 0.15 ns later at every partition in the shift mode. Lane 3 then comes within the
    # margin of the padding's upper end, while every hold check still passes.
    set_clock_latency -source 0.15 [get_clocks core_clk]
  }
  reset_removal {
    # A removal time of 3.0 ns on every register with a reset pin, where the library gives about 0.2
    foreach pin [all_registers -async_pins] {
      set_assigned_check -removal -from [get_pins [get_full_name [$pin instance]]/CLK] -to $pin 3.0
    }
  }
  default {
    error "unknown fault $fault"
  }
}

set figures [open $out/figures.txt w]
puts $figures "session corner=$corner mode=$mode fault=$fault constraints=[file tail $constraints]"

proc figure {name value} {
  puts $::figures [format "%s=%.4f" $name $value]
}

proc count {name value} {
  puts $::figures "$name=$value"
}

count parasitics.unannotated_drivers $unannotated

# Slack by clock group
# Every endpoint counts once, under the clock that captures it, with the reset pins' recovery and
# removal checks apart from the data checks.
foreach {check delay} {setup max hold min} {
  set groups {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set kind [expr {[string match */RESET_B [get_full_name [get_property $end endpoint]]] ? "reset" : "data"}]
    set slack [get_property $end slack]
    if {![dict exists $groups $clock.$kind]} {
      dict set groups $clock.$kind [list $slack 0.0 0 0]
    }
    lassign [dict get $groups $clock.$kind] worst total endpoints failing
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $clock.$kind [list [expr {min($worst, $slack)}] $total [incr endpoints] $failing]
  }
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] worst total endpoints failing
    figure $check.$group.wns $worst
    figure $check.$group.tns $total
    count $check.$group.endpoints $endpoints
    count $check.$group.failing $failing
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $out/hold_paths.rpt

# Unconstrained endpoints
# check_setup also lists an endpoint whose only bound is a delay exception from an unclocked
# port (the reset pins), so those with a timed path are counted apart.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set listed 0
set bounded 0
set handle [open $out/unconstrained.rpt]
foreach line [split [read $handle] \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
    incr bounded
  }
}
close $handle
count unconstrained.listed $listed
count unconstrained.bounded $bounded
count unconstrained.endpoints [expr {$listed - $bounded}]

# Hold between the lane and core clocks at D pins, by partition and direction
# The functional mode cuts these checks, the shift mode times them with the offset that the top's
# clock routes give.
foreach lane $lanes {
  foreach {direction from to} [list lane_to_core lane_clk$lane core_clk core_to_lane core_clk lane_clk$lane] {
    set worst ""
    set endpoints 0
    foreach end [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {![string match u_lane$lane/*/D $pin]} continue
      incr endpoints
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    count crossing_hold.lane$lane.$direction.endpoints $endpoints
    if {$endpoints} {
      figure crossing_hold.lane$lane.$direction.worst $worst
    }
  }
}

# Arrival at a pin from the rising edge of a clock, early and late, whatever the edge at the pin
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] \n] 0]
  if {[scan $line "r %f:%f" early late] == 2 || [scan $line "r ---:--- f %f:%f" early late] == 2} {
    return [list $early $late]
  }
  return {}
}

proc arrival_at {pin clock} {
  set found [arrival $pin $clock]
  if {![llength $found]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# Gray pointer buses
# Delay runs from the launching register's clock pin to the synchronizer's D pin, late on both, so
# clock latency drops out in either mode. Skew is the window in which the bus's bits can change at
# the D pins: the latest late arrival less the earliest early arrival, both from the launch clock's
# edge with clock latency and derates.
foreach lane $lanes {
  foreach {bus launch sync} [list write lane_clk$lane u_read.u_wptr_sync read core_clk u_write.u_rptr_sync] {
    set pins [get_pins -quiet u_lane$lane/$sync.stage1*/D]
    set delays {}
    set early {}
    set late {}
    set untimed 0
    foreach pin $pins {
      set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to $pin]
      set arrival [arrival $pin $launch]
      if {[llength $ends] != 1 || ![llength $arrival]} {
        incr untimed
        continue
      }
      set start [get_pins -of_objects [[get_property [lindex $ends 0] startpoint] instance] -filter "name == CLK"]
      lassign $arrival pin_early pin_late
      lappend delays [expr {$pin_late - [lindex [arrival_at $start $launch] 1]}]
      lappend early $pin_early
      lappend late $pin_late
    }
    set name gray.lane$lane.$bus
    count $name.bits [llength $pins]
    count $name.untimed $untimed
    if {[llength $delays]} {
      figure $name.delay [tcl::mathfunc::max {*}$delays]
      figure $name.skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
      figure $name.late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    }
  }
}

# Clock trees
# Each sink is walked back to the clock port through the tree's driver pins. The skew of a pair of
# sinks as timing reports it with OCV is the late arrival of one less the early arrival of the
# other, less the pessimism that their common driver removes (its late less its early arrival).
# Clock gate pins are left out: report_clock_skew counts them as targets, and they sit by design
# one gate and a subtree earlier than the registers behind them.
proc tree_driver {pin} {
  set drivers [sta::net_driver_pins [get_nets -of_objects $pin]]
  if {[llength $drivers] != 1} {
    error "[llength $drivers] drivers on the clock net of [get_full_name $pin]"
  }
  return [lindex $drivers 0]
}

proc tree_input {driver} {
  set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set inputs [lsearch -all -inline -exact [lmap pin $inputs {get_full_name $pin}] [get_full_name [$driver instance]]/CLK]
    set inputs [get_pins $inputs]
  }
  if {[llength $inputs] != 1} {
    error "no clock input on [get_full_name [$driver instance]]"
  }
  return [lindex $inputs 0]
}

proc is_clock_gate {pin} {
  set cell [$pin instance]
  expr {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]}
}

# Worst pair skew with common-path credit over the sinks given, from the tree of one clock
proc pair_skew {tree sinks} {
  set children {}
  foreach sink $sinks {
    set node $sink
    while {[dict exists $tree parent $node]} {
      set parent [dict get $tree parent $node]
      set fresh [expr {![dict exists $children $parent]}]
      dict lappend children $parent $node
      if {!$fresh} break
      set node $parent
    }
  }
  set worst ""
  set order [lsort -integer -decreasing -index 1 [lmap node [dict keys $children] {list $node [dict get $tree depth $node]}]]
  foreach entry $order {
    set node [lindex $entry 0]
    set latest {}
    set earliest {}
    foreach child [lsort -unique [dict get $children $node]] {
      lappend latest [list $child [dict get $tree max_late $child]]
      lappend earliest [list $child [dict get $tree min_early $child]]
    }
    set latest [lsort -real -decreasing -index 1 $latest]
    set earliest [lsort -real -increasing -index 1 $earliest]
    dict set tree max_late $node [lindex $latest 0 1]
    dict set tree min_early $node [lindex $earliest 0 1]
    if {[llength $latest] < 2} continue
    lassign [dict get $tree arrival $node] node_early node_late
    set credit [expr {$node_late - $node_early}]
    foreach {a b} [list 0 0 0 1 1 0] {
      if {[lindex $latest $a 0] eq [lindex $earliest $b 0]} continue
      set skew [expr {[lindex $latest $a 1] - [lindex $earliest $b 1] - $credit}]
      if {$worst eq "" || $skew > $worst} {
        set worst $skew
      }
    }
  }
  return $worst
}

foreach clock [concat core_clk [lmap lane $lanes {string cat lane_clk $lane}]] {
  set port [get_property [get_clocks $clock] sources]
  set tree [dict create]
  lassign [arrival_at $port $clock] port_early port_late
  set root [get_full_name $port]
  dict set tree arrival $root [list $port_early $port_late]
  dict set tree depth $root 0
  set sinks {}

  # Sinks, and the tree above each of them
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_clock_gate $pin]} continue
    set sink [get_full_name $pin]
    lassign [arrival_at $pin $clock] early late
    dict set tree arrival $sink [list $early $late]
    dict set tree max_late $sink $late
    dict set tree min_early $sink $early
    dict set tree middle $sink [expr {($early + $late) / 2}]
    lappend sinks $sink
    set path {}
    set node $pin
    while 1 {
      set driver [tree_driver $node]
      set name [get_full_name $driver]
      dict set tree parent [get_full_name $node] $name
      if {[dict exists $tree depth $name]} break
      lappend path $name
      dict set tree arrival $name [arrival_at $driver $clock]
      if {[get_property $driver is_port]} {
        error "clock $clock reaches [get_full_name $pin] from port $name"
      }
      set node [tree_input $driver]
      set input [get_full_name $node]
      dict set tree parent $name $input
      dict set tree arrival $input [arrival_at $node $clock]
      lappend path $input
    }
    set depth [dict get $tree depth $name]
    foreach name [lreverse $path] {
      dict set tree depth $name [incr depth]
    }
    dict set tree depth $sink [incr depth]
  }
  if {![llength $sinks]} {
    count clock.$clock.all.sinks 0
    continue
  }

  # Sets of sinks: all of them, each partition's, and the top's own
  set sets [list all $sinks]
  if {$clock eq "core_clk"} {
    foreach lane $lanes {
      lappend sets u_lane$lane [lsearch -all -inline -glob $sinks u_lane$lane/*]
    }
    lappend sets top [lsearch -all -inline -not -glob $sinks u_lane*/*]
  }
  foreach {set members} $sets {
    set name clock.$clock.$set
    count $name.sinks [llength $members]
    if {![llength $members]} continue
    set late [lmap sink $members {lindex [dict get $tree arrival $sink] 1}]
    set middle [lmap sink $members {dict get $tree middle $sink}]
    figure $name.insertion [expr {[tcl::mathfunc::max {*}$late] - $port_late}]
    figure $name.spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    figure $name.skew [pair_skew $tree $members]
  }

  # Insertion up to each partition's clock pin and on from it, late, taken at the first cells
  # inside the partition
  foreach lane $lanes {
    if {$clock eq "core_clk"} {
      set net u_lane$lane/core_clk
    } elseif {$clock eq "lane_clk$lane"} {
      set net u_lane$lane/lane_clk
    } else {
      continue
    }
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set entry [lmap load $loads {lindex [arrival $load $clock] 1}]
    set late [lmap sink [lsearch -all -inline -glob $sinks u_lane$lane/*] {lindex [dict get $tree arrival $sink] 1}]
    if {![llength [join $entry]] || ![llength $late]} continue
    set entry [tcl::mathfunc::max {*}[join $entry]]
    figure clock.$clock.u_lane$lane.to_partition [expr {$entry - $port_late}]
    figure clock.$clock.u_lane$lane.in_partition [expr {[tcl::mathfunc::max {*}$late] - $entry}]
  }
}

# Clock offset at the partition pins, shift mode
# The latest offset is late core_clk less the early lane clock, the earliest the other way round.
# Arrivals are taken at the first cells inside, since the timer gives none at a hierarchical pin.
proc entry_arrival {net clock} {
  set early {}
  set late {}
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set found [arrival $load $clock]
    if {[llength $found]} {
      lappend early [lindex $found 0]
      lappend late [lindex $found 1]
    }
  }
  if {![llength $early]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

if {$mode eq "shift"} {
  foreach lane $lanes {
    set core [entry_arrival u_lane$lane/core_clk core_clk]
    set lane_clock [entry_arrival u_lane$lane/lane_clk lane_clk$lane]
    if {![llength $core] || ![llength $lane_clock]} continue
    lassign $core core_early core_late
    lassign $lane_clock lane_early lane_late
    figure offset.lane$lane.latest [expr {$core_late - $lane_early}]
    figure offset.lane$lane.earliest [expr {$core_early - $lane_late}]
  }
}

# The timer's own skew report, for comparison
report_clock_skew -setup > $out/clock_skew.rpt
report_clock_skew -hold >> $out/clock_skew.rpt

count runtime_s [expr {[clock seconds] - $started}]
puts $figures "end"
close $figures
puts [read [set handle [open $out/figures.txt]]]
close $handle
