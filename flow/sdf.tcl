# Delays of a routed level at one corner in a given mode, for timed gate-level simulation

source [file dirname [file normalize [info script]]]/common.tcl

read_db $results/6_final.odb
read_spef $results/6_final_$::env(CORNER).spef
report_parasitic_annotation

# The constraints take their port references from the built tree, so they are read after the
# parasitics.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# Arcs that the constraints leave untimed (from reset pins and from pins held by set_case_analysis)
# are written with zero delay. The scan benches hold those pins at the same values, so no such arc
# switches in their runs.
write_sdf -digits 4 $::env(SDF_FILE)

# Partitions
# A partition is simulated from its own netlist with its own file, so the cells of its abstract
# come out of this one. The simulator would otherwise time the partition at its pins like a macro
# and shift its clock pins by the abstract's negative setup limits (0.9 ns at the slow corner).
set partitions {}
if {[info exists ::env(SDF_PARTITIONS)]} {
  set partitions $::env(SDF_PARTITIONS)
}
if {[llength $partitions]} {
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      incr instances
    }
  }

  set handle [open $::env(SDF_FILE)]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set kept {}
  set cell {}
  set dropped 0
  foreach line $lines {
    if {$line eq " (CELL"} {
      set cell [list $line]
    } elseif {[llength $cell]} {
      lappend cell $line
      if {$line eq " )"} {
        if {[regexp {\(CELLTYPE "([^"]+)"\)} [lindex $cell 1] -> type] && $type in $partitions} {
          incr dropped
        } else {
          lappend kept {*}$cell
        }
        set cell {}
      }
    } else {
      lappend kept $line
    }
  }
  if {[llength $cell] || $dropped == 0 || $dropped != $instances} {
    flow_error "SDF cells of $partitions: $dropped dropped of $instances instances"
  }
  set handle [open $::env(SDF_FILE) w]
  puts $handle [join $kept \n]
  close $handle
  puts "SDF cells of $partitions dropped: $dropped"
}
