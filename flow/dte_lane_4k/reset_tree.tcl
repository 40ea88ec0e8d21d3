# Reset trees of dte_lane_4k, built once the clock tree stands
#
# The libraries allow a fanout of 8, and the placement's repair meets it on a reset net of some
# thousand flops by stringing buffers along the net, each taking a few loads. Over the 4.8 mm
# partition those strings reached 35 buffers and 5 ns, past the 4.8 ns that the reset pins have in the
# shift mode. Each reset net that reaches more than 8 reset pins therefore loses those buffers and gets
# a tree instead: its loads are halved along the longer side of their spread until at most 8 remain
# in a group, each group gets a buffer at its centre, and the same is done on the buffers up to the
# root, so that no branch is deeper than the tree needs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_fanout 8
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_ports {core_rst_n lane_rst_n test_mode}

proc reset_is_buffer {inst} {
  regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Groups of at most reset_fanout loads, split along the longer side of their spread. A split by count
# alone put port registers at the east edge into one group with loads at the west end, so each
# split takes the widest gap, weighted by the smaller side's share.
proc reset_groups {loads} {
  if {[llength $loads] <= $::reset_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [reset_centre $load] 0}]
  set ys [lmap load $loads {lindex [reset_centre $load] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap load $loads {list [lindex [reset_centre $load] $axis] $load}]]
  set count [llength $keyed]
  set split [expr {$count / 2}]
  set best -1.0
  for {set index 1} {$index < $count} {incr index} {
    set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
    set score [expr {$gap * sqrt(min($index, $count - $index))}]
    if {$score > $best} {
      set best $score
      set split $index
    }
  }
  set sorted [lmap pair $keyed {lindex $pair 1}]
  concat [reset_groups [lrange $sorted 0 [expr {$split - 1}]]] [reset_groups [lrange $sorted $split end]]
}

# Roots: the first driver that is no buffer, found from every flop's reset pin up through buffers
set roots {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  set net [$reset getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![reset_is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver ne "NULL"} {
    dict incr roots [$driver getInst]
  }
}

# The reset and test-mode pins are roots too. Placement repair left a string of 30 buffers within
# 100 um on lane_rst_n ahead of its multiplexer, 3.7 ns of its 4.8 ns.
set port_roots {}
foreach name $reset_tree_ports {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend port_roots [$bterm getNet]
  }
}

# One tree: the buffers below the net are taken out and the loads get a tree from the net up
proc reset_tree {root_net count} {
  set buffers {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[reset_is_buffer $inst]} {
        lappend buffers [$inst getName]
        lappend nets [[reset_output $inst] getNet]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  # Tree from the loads up
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_net [$block findNet [$root_net getName]]
  set name [$root_net getName]
  set level 0
  while {1} {
    set loads [lmap iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] <= $::reset_fanout} break
    set cell [lindex $::reset_buffers [expr {min($level, [llength $::reset_buffers] - 1)}]]
    foreach group [reset_groups $loads] {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign [reset_centre $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      set pins [lmap load $group {
        set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        get_pins $pin
      }]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name reset_tree \
        -net_name reset_net
    }
    incr level
  }
  puts [format "reset tree: %s, %d reset pins, %d buffers taken out, %d levels" $name $count [llength $buffers] $level]
}

set rebuilt 0
foreach net $port_roots {
  reset_tree $net 0
  incr rebuilt
}
dict for {root count} $roots {
  if {$count <= $reset_fanout} continue
  reset_tree [[reset_output $root] getNet] $count
  incr rebuilt
}
puts "reset trees: $rebuilt rebuilt"
detailed_placement
