# Target netlist of the ECO: the patched RTL's netlist with the scan flops and chains of the routed
# start, so that the layout takes on the new logic alone. Its flops are swapped as in the start's
# floorplan stage and stitched in the start's chain order, with each new flop behind the register
# that it is placed beside.

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
source $level_dir/setup.tcl
source $level_dir/scan.tcl
source $flow_dir/eco/settings.tcl

read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]
source $flow_dir/scan_swap.tcl

proc plain_name {name} {
  string map {\\ {}} $name
}

# The start's chains
set chains {}
set handle [open $::env(SCAN_ORDER)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set chains [lindex $fields 0] [lmap name [lrange $fields 2 end] {plain_name $name}]
}
close $handle

# Scan flops of the target by plain name; each is on a chain of the start or a new one
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    dict set flops [plain_name [$inst getName]] $inst
  }
}
set placed {}
dict for {chain order} $chains {
  foreach name $order {
    if {![dict exists $flops $name]} {
      flow_error "chain $chain holds $name, which the target lacks"
    }
    dict set placed $name $chain
  }
}

# New flops, each behind its neighbour, or behind the last new flop that follows the same neighbour
set inserted 0
set behind {}
foreach {name neighbour} $new_flops {
  if {![dict exists $flops $name] || [dict exists $placed $name]} {
    flow_error "$name is no new flop of the target"
  }
  set predecessor [expr {[dict exists $behind $neighbour] ? [dict get $behind $neighbour] : $neighbour}]
  set found 0
  dict for {chain order} $chains {
    set at [lsearch -exact $order $predecessor]
    if {$at >= 0} {
      dict set chains $chain [linsert $order [expr {$at + 1}] $name]
      dict set placed $name $chain
      dict set behind $neighbour $name
      set found 1
      incr inserted
      break
    }
  }
  if {!$found} {
    flow_error "$neighbour, beside $name, is on no chain"
  }
}
foreach name [dict keys $flops] {
  if {![dict exists $placed $name]} {
    flow_error "$name is a new flop with no place on a chain"
  }
}

# Stitching as in the start, with the output buffer of each chain
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
dict for {clock ports} $scan_chains {
  lassign $ports scan_in scan_out
  regexp {\[(\d+)\]$} $scan_in -> chain
  set port [$block findBTerm $scan_in]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_chain_${chain}_in]
    $port connect $previous
  }
  foreach name [dict get $chains $chain] {
    set flop [dict get $flops $name]
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
  $port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer scan_chain_${chain}_buffer]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  puts "scan: chain $chain on $clock, [llength [dict get $chains $chain]] flops"
}
puts "scan: $inserted new flops stitched"
write_verilog $::env(ECO_TARGET)
