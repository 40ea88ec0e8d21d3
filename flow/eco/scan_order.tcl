# Scan chains of a routed level as they stand, one line a chain: the chain's number, its clock,
# then its flops from scan input to scan output. Each flop's scan data input is traced back
# through buffers, delay cells and inverter pairs to the flop or port that feeds it.

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
source $level_dir/setup.tcl
source $level_dir/scan.tcl

read_db $::env(START_ODB)
set block [ord::get_db_block]
set scan_flop sg13g2_sdfrbpq_1

# Driver of a net behind cells that only pass the signal on: an instance term or a port
proc scan_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
      default { return [list inst [$inst getName] $inverted] }
    }
  }
  return {}
}

# Each flop's feeder, and each feeder's follower
set follower {}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  incr flops
  lassign [scan_source [[$inst findITerm SCD] getNet]] kind source inverted
  if {$kind eq "" || $inverted} {
    flow_error "the scan input of [$inst getName] is fed by no flop or port"
  }
  if {$kind eq "inst" && [[[$block findInst $source] getMaster] getName] ne $scan_flop} {
    flow_error "the scan input of [$inst getName] is fed by $source, which is no scan flop"
  }
  if {[dict exists $follower $source]} {
    flow_error "$source feeds the scan inputs of [dict get $follower $source] and [$inst getName]"
  }
  dict set follower $source [$inst getName]
}

# Chains from their scan inputs
set handle [open $::env(SCAN_ORDER) w]
set stitched 0
dict for {clock ports} $scan_chains {
  lassign $ports scan_in scan_out
  regexp {\[(\d+)\]$} $scan_in -> chain
  if {![dict exists $follower $scan_in]} {
    flow_error "$scan_in feeds no flop"
  }
  set order {}
  set at [dict get $follower $scan_in]
  while {1} {
    lappend order $at
    if {![dict exists $follower $at]} break
    set at [dict get $follower $at]
    if {[llength $order] > $flops} {
      flow_error "chain $chain runs in a loop"
    }
  }
  lassign [scan_source [[$block findBTerm $scan_out] getNet]] kind source inverted
  if {$kind ne "inst" || $source ne [lindex $order end] || $inverted} {
    flow_error "$scan_out is not fed by the last flop of chain $chain"
  }
  puts $handle [join [concat $chain $clock $order] \t]
  puts "scan order: chain $chain on $clock, [llength $order] flops"
  incr stitched [llength $order]
}
close $handle
if {$stitched != $flops} {
  flow_error "[expr {$flops - $stitched}] of $flops scan flops are on no chain of the level"
}
