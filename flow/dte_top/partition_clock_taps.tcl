# Partition clock pins nearer the root
# The tree builder reaches each partition's core_clk pin through as many levels as the top's register
# clusters around it, and one branch can take a level or two more than the others. On the top laid out
# with the mended deskew controller, partition 2's pin came through nine cells at 1.027 ns in flat
# timing, past the spine's budget of 1.0 ns, while the others came at 0.93 to 0.96 ns. A pin that comes
# more than tap_lead after the earliest partition pin therefore moves up its own branch, to a net of the
# same polarity whose driver stands within tap_reach of the pin, and stays on the net whose arrival
# lies closest to the earliest pin's. The pins stay close together, so the partitions' registers stay
# balanced against the top's.

set tap_lead 0.04
set tap_reach 400

proc partition_clock_arrival {lane} {
  lindex [clock_arrival_at [get_pins u_lane$lane/core_clk] slow core_clk] 1
}

# Nets up the branch from a pin, each with the parity of the inverters between it and the pin and
# the distance of its driver from the pin in microns
proc partition_clock_branch {iterm} {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set branch {}
  set parity 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
    lappend branch [list $net $parity $distance]
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  return $branch
}

# Cells of a branch that a move leaves without a load go, up to the first that still drives one
proc remove_unloaded_clock_cells {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    puts "removed [$inst getName], which drove no load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

estimate_parasitics -placement
set arrivals {}
foreach lane {0 1 2 3} {
  lappend arrivals [partition_clock_arrival $lane]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
foreach lane {0 1 2 3} {
  set arrival [lindex $arrivals $lane]
  if {$arrival - $earliest <= $tap_lead} {
    continue
  }
  set iterm [[[ord::get_db_block] findInst u_lane$lane] findITerm core_clk]
  set start_net [$iterm getNet]
  set best_net $start_net
  set best_arrival $arrival
  foreach step [lrange [partition_clock_branch $iterm] 1 end] {
    lassign $step net parity distance
    if {$parity != 0 || $distance > $tap_reach} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set trial [partition_clock_arrival $lane]
    if {abs($trial - $earliest) < abs($best_arrival - $earliest)} {
      set best_net $net
      set best_arrival $trial
    }
  }
  $iterm disconnect
  $iterm connect $best_net
  remove_unloaded_clock_cells $start_net
  puts [format "partition %d clock pin: %.3f ns, on %s at %.3f ns, earliest partition %.3f ns" $lane $arrival \
    [$best_net getName] $best_arrival $earliest]
}
estimate_parasitics -placement
