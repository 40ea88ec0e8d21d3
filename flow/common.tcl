# Settings and helpers of both levels

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set level_dir $flow_dir/$design
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)
source $::env(LAYOUT_COMMANDS)

# Technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Stages from the clock tree on repair the slow and the fast corner in one session, each with
# its own libraries, so that hold is repaired where it is tightest.
if {[info exists ::env(TIMING_CORNERS)]} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib $::env(LIB_FILES_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# Tracks
# The platform's tracks miss the cell grid. These follow the pitches of the technology LEF, so
# that every pin of a 0.48 um site and a 3.78 um row lies on a track.
proc make_design_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Ports whose names match the patterns, or equal them
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {$pattern eq [$bterm getName] || [string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Instances of a master, by the number in their names, which must run from 0
proc numbered {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      flow_error "no number in [$inst getName]"
    }
    dict set found $index $inst
  }
  set count [dict size $found]
  if {$count == 0 || [lsort -integer [dict keys $found]] ne [lsearch -all [lrepeat $count x] x]} {
    flow_error "$master instances found: [dict keys $found]"
  }
  return $found
}

proc flow_error {message} {
  puts "FLOW-ERROR: $message"
  error $message
}

# Constraints
# Every object query of the SDC must find something, so a renamed port or register stops the
# flow here instead of leaving paths untimed.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        set ::flow_unmatched [concat $::flow_unmatched [list "QUERY $args"]]
      }
      return $found
    }]
  }
  set ::flow_unmatched {}
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} {
    flow_error "reading $file: $message"
  }
  foreach query $::flow_unmatched {
    puts "FLOW-ERROR: $file: $query matches nothing"
  }
  if {[llength $::flow_unmatched]} {
    flow_error "[llength $::flow_unmatched] constraint queries of $file match nothing"
  }
}

# Parasitics estimate of the platform's layer values, with sign-off's via resistance
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::flow_dir/../scripts/cut_resistance.tcl
}

# A region that holds the given instances, which other cells may share; box in microns
proc hold_in_region {name box insts} {
  if {[llength $insts] == 0} {
    flow_error "region $name has no instances"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name: [llength $insts] instances in $box"
}

# Registers that load from or drive a net directly or through buffers and inverters
proc registers_on {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_sdfrbpq_1" && [[$iterm getMTerm] getName] in {D Q}} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  lsort -unique $found
}

# Constraint checks
# Unconstrained endpoints, unclocked registers, loops and broken clocks stop the flow, or the
# checks given. check_setup also counts an endpoint as unconstrained when its only bound is a
# set_max_delay from an unclocked port (scan_en in the flow constraints), so such endpoints are
# timed again, and only those without any timed path stop the flow. Ports without a delay are
# only reported, since asynchronous inputs carry a delay bound in place of one.
proc check_constraints {report args} {
  if {$args eq ""} {
    set args {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  }
  check_setup -verbose {*}$args > $report
  set faults {}
  set bounded 0
  set heading ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^  (\S+)$} $line -> pin] && [string match *unconstrained* $heading]} {
      set found [get_pins -quiet $pin]
      if {$found ne "" && [llength [find_timing_paths -to $found -path_delay max]]} {
        incr bounded
        continue
      }
    } elseif {![string match "  *" $line]} {
      set heading $line
    }
    if {[string trim $line] ne ""} {
      lappend faults $line
    }
  }
  close $handle
  if {$bounded} {
    puts "FLOW-NOTE: $bounded endpoints are bounded by a delay exception alone"
  }
  if {[llength [lsearch -all -not $faults "Warning: There are * unconstrained endpoints."]]} {
    puts [join [lrange $faults 0 40] \n]
    flow_error "check_setup reports faults, see $report"
  }
  set ports_report [file rootname $report]_ports.rpt
  check_setup -verbose -no_input_delay -no_output_delay > $ports_report
  set text [string trim [read [set handle [open $ports_report]]]]
  close $handle
  if {$text ne ""} {
    puts "FLOW-WARNING: $text"
  }
}

# Macros inside the core, on the row grid, fixed and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "macro $name lies outside the core"
    }
    if {([$box yMin] - [$core yMin]) % $row_height != 0} {
      flow_error "macro $name is off the row grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_error "macros $name and [$other getName] overlap"
      }
    }
  }
  return [llength $macros]
}

# Every supply pin of every instance on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr open
        if {$open <= 20} {
          puts "FLOW-ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open} {
    flow_error "$open supply pins are not connected"
  }
}

# Slack per clock, setup (max) or hold (min), at one corner or the worst of those loaded, by the
# clock of the endpoint
# Paths from scan_en and test_mode are counted apart: only the flow constraints time them, for
# the scan modes, and the clock tree and timing repair still change them most.
proc report_clock_slack {report {delay max} {corner ""}} {
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set ends [find_timing_paths {*}$scope -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  set figures {}
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "(none)" : [get_name $clock]}]
    set start [get_full_name [get_property $end startpoint]]
    set kind [expr {$start in {scan_en test_mode} ? "test" : "func"}]
    if {![dict exists $figures $clock $kind]} {
      dict set figures $clock $kind {inf 0.0 0}
    }
    lassign [dict get $figures $clock $kind] worst total count
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    dict set figures $clock $kind [list $worst $total [incr count]]
  }
  set handle [open $report w]
  puts $handle [format "%-12s %-5s %10s %12s %10s" clock paths "WNS (ns)" "TNS (ns)" endpoints]
  foreach clock [lsort [dict keys $figures]] {
    foreach kind {func test} {
      if {[dict exists $figures $clock $kind]} {
        lassign [dict get $figures $clock $kind] worst total count
        puts $handle [format "%-12s %-5s %10.3f %12.3f %10d" $clock $kind $worst $total $count]
      }
    }
  }
  close $handle
  puts [read [set handle [open $report]]]
  close $handle
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Name of a database instance as the timer gives it, without the escapes of its brackets
proc timing_name {name} {
  string map {\\[ [ \\] ]} $name
}

# Timing pin of a full name, whose brackets are no pattern
proc pin_named {name} {
  get_pins [string map {[ \\[ ] \\]} $name]
}

# Clock arrival at a pin and corner, early and late, from the clock's rising edge; empty where
# the clock does not reach the pin
proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

proc clock_arrival_at {pin corner clock} {
  set arrival [clock_arrival $pin $corner $clock]
  if {![llength $arrival]} {
    flow_error "no arrival of $clock at [get_full_name $pin] ($corner)"
  }
  return $arrival
}

# Markers of the router's own check, which must print its count
proc router_violations {report} {
  with_output_to_variable text {detailed_route -check_only -output_drc $report}
  if {![regexp {Number of violations = (\d+)} $text -> count]} {
    flow_error "the router's check printed no count of violations"
  }
  return $count
}

# Clock tree figures by corner and clock
# Insertion runs from the clock port to the register clock pins, on the late edge with derates.
# Spread is that of the midpoints of early and late, which leaves the derates out and is the
# tree's own. Each check is a list {kind name clock registers macro_pins}: kind macro holds
# the registers against the macro clock pins, which must come no later, and kind port holds
# them against the mean arrival of their clock.
proc report_clock_tree {report checks} {
  set handle [open $report w]
  puts $handle [format "%-7s %-10s %6s %10s %10s %10s %10s" corner clock sinks "min (ns)" "max (ns)" "mean (ns)" "spread"]
  set corners [lmap scene [sta::scenes] {$scene name}]
  set block_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend block_masters [$master getName]
      }
    }
  }
  foreach corner $corners {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      set port [get_property [get_clocks $clock] sources]
      lassign [clock_arrival_at $port $corner $clock] port_early port_late
      dict set origin $corner $clock [list $port_early $port_late]
      set early {}
      set late {}
      set middle {}
      set blocks {}
      foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $block_masters} {
          # A block's view can list a pin of another clock among this clock's
          set arrival [clock_arrival $pin $corner $clock]
          if {[llength $arrival]} {
            dict lappend blocks [get_property [$pin instance] ref_name] [expr {[lindex $arrival 1] - $port_late}]
          }
          continue
        }
        lassign [clock_arrival_at $pin $corner $clock] pin_early pin_late
        lappend early [expr {$pin_early - $port_early}]
        lappend late [expr {$pin_late - $port_late}]
        dict set middle [get_full_name $pin] [expr {($pin_early - $port_early + $pin_late - $port_late) / 2}]
      }
      dict for {master times} $blocks {
        puts $handle [format "%-7s %-10s %6d %10.3f %10.3f   late, at the clock pins of %s" $corner $clock \
          [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $master]
      }
      if {![llength $late]} {
        if {![llength $blocks]} {
          flow_error "clock $clock reaches no register"
        }
        continue
      }
      set values [dict values $middle]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-7s %-10s %6d %10.3f %10.3f %10.3f %10.3f" $corner $clock [llength $late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
      dict set means $corner $clock $mean
      dict set arrivals $corner $clock $middle
    }
  }
  puts $handle ""
  foreach check $checks {
    lassign $check kind name clock registers macro_pins
    foreach corner $corners {
      lassign [dict get $origin $corner $clock] port_early port_late
      set worst ""
      foreach register $registers {
        set key $register/CLK
        if {![dict exists $arrivals $corner $clock $key]} {
          flow_error "$key is no register of $clock"
        }
        set time [dict get $arrivals $corner $clock $key]
        if {$kind eq "macro"} {
          foreach macro_pin $macro_pins {
            lassign [clock_arrival_at [pin_named $macro_pin] $corner $clock] pin_early pin_late
            set value [expr {$time - ($pin_early - $port_early + $pin_late - $port_late) / 2}]
            if {$worst eq "" || $value < $worst} { set worst $value }
          }
        } else {
          set value [expr {abs($time - [dict get $means $corner $clock])}]
          if {$worst eq "" || $value > $worst} { set worst $value }
        }
      }
      if {$worst eq ""} {
        flow_error "check $name has no registers"
      }
      if {$kind eq "macro"} {
        puts $handle [format "%-7s %-26s registers follow the macro clock by %7.3f ns or more" $corner $name $worst]
      } else {
        puts $handle [format "%-7s %-26s registers lie within %7.3f ns of the mean arrival" $corner $name $worst]
      }
    }
  }
  close $handle
  puts [read [set handle [open $report]]]
  close $handle
}

# Checks of the clock tree for report_clock_tree: the registers that take the read data of each
# macro whose master matches the pattern, against the macro's clock pins, and the registers of
# the ports, by clock. Ports in the list given are left out.
proc clock_checks {free_ports macro_pattern} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set clock_pins [get_full_name $pin] [get_name $clock]
    }
  }
  set checks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $macro_pattern [[$inst getMaster] getName]]} continue
    set registers {}
    set macro_pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set name [timing_name [$inst getName]]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend registers {*}[lmap register [registers_on $net] {timing_name [$register getName]}]
      } elseif {[dict exists $clock_pins $name]} {
        lappend macro_pins $name
      }
    }
    if {[llength $registers] && [llength $macro_pins]} {
      lappend checks [list macro [timing_name [$inst getName]] [dict get $clock_pins [lindex $macro_pins 0]] \
        [lsort -unique $registers] $macro_pins]
    }
  }
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $free_ports || $name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend port_registers {*}[registers_on $net]
    }
  }
  set by_clock {}
  foreach inst [lsort -unique $port_registers] {
    set name [timing_name [$inst getName]]
    if {[dict exists $clock_pins $name/CLK]} {
      dict lappend by_clock [dict get $clock_pins $name/CLK] $name
    }
  }
  dict for {clock registers} $by_clock {
    lappend checks [list port "$clock ports" $clock $registers {}]
  }
  return $checks
}
