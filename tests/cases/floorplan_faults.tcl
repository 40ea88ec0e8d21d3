# A placed level with one fault, for the floorplan check: FAULT names it, BAD_DEF is written.
# Faults named top_* apply to dte_top and dte_top_4k, those named pair_* and table_* to the
# derivative's levels alone, and the others to dte_lane and dte_lane_4k.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# History banks by index, and the derivative's macros by bank and half, half 1 in the bank's upper
# block. A derivative's bank is its north macro, half 0.
set banks {}
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.(g_upper\.)?u_ram} [$inst getName] -> index upper]} {
    $inst setPlacementStatus PLACED
    dict set pairs "$index [expr {$upper ne {}}]" $inst
    if {$upper eq ""} {
      dict set banks $index $inst
    }
  } elseif {[regexp {bank\D*(\d+)} [$inst getName] -> index]} {
    $inst setPlacementStatus PLACED
    dict set banks $index $inst
  }
}

# First flop of a chain, behind the buffers and inverters of its port
proc flop_on {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  error "no flop behind $port"
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no spare cell $name"
  }
  return $inst
}

# One pin of a spare cell onto another net
proc rewire {name pin net} {
  set iterm [[spare $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc net_of {name pin} {
  [[spare $name] findITerm $pin] getNet
}

# A port's pins replaced by one Metal3 pin at a place
proc pin_at {name x y} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer Metal3] $x $y [expr {$x + 200}] [expr {$y + 200}]
  $bpin setPlacementStatus PLACED
}

# Spare cells are fixed, and the database moves no fixed cell, so each move is made while placed.
proc move {name x y} {
  set inst [spare $name]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc shift {name dx dy} {
  lassign [[spare $name] getLocation] x y
  move $name [expr {$x + $dx}] [expr {$y + $dy}]
}

switch $::env(FAULT) {
  utilization {
    # About 5 % of the core in extra buffers
    set buffer [$db findMaster sg13g2_buf_16]
    set count [expr {int(0.05 * [$core dx] * double([$core dy]) / ([$buffer getWidth] * double([$buffer getHeight])))}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $buffer extra_$index]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
  }
  macro_orientation {
    [dict get $banks 1] setOrient MX
  }
  bank_order {
    set west [dict get $banks 0]
    set east [dict get $banks 3]
    lassign [$west getLocation] x0 y0
    lassign [$east getLocation] x3 y3
    $west setLocation $x3 $y3
    $east setLocation $x0 $y0
  }
  macro_row {
    set bank [dict get $banks 2]
    lassign [$bank getLocation] x y
    $bank setLocation $x [expr {$y - 10 * $row_height}]
  }
  keep_out {
    set box [[dict get $banks 1] getBBox]
    set cell [flop_on {scan_in[1]}]
    $cell setLocation [expr {[$box xMin] + 1000}] [expr {[$box yMin] - $row_height}]
  }
  pin_side {
    pin_at {lane_data[0]} [expr {[[$block getDieArea] xMax] - 200}] 100000
  }
  signal_layer {
    set bpin [lindex [[$block findBTerm {sum_i[0]}] getBPins] 0]
    set die [$block getDieArea]
    odb::dbBox_create $bpin [[$db getTech] findLayer TopMetal1] [expr {[$die xMax] - 2000}] 100000 [$die xMax] 102000
  }
  supply_layer {
    set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
    odb::dbBox_create $bpin [[$db getTech] findLayer Metal5] 10000 10000 20000 12000
  }
  scan_break {
    [[flop_on {scan_in[0]}] findITerm SCD] disconnect
  }
  scan_domain {
    set flop [flop_on {scan_in[1]}]
    set clock [[$block findBTerm core_clk] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock
  }
  scan_end {
    # The last flop of chain 0 takes the name of a synchronizer's first stage.
    set net [[$block findBTerm {scan_out[0]}] getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[[$driver getMaster] getName] eq "sg13g2_sdfrbpq_1"} break
      set net [[$driver findITerm A] getNet]
    }
    $driver rename u_fault_sync.stage1
  }
  scan_enable {
    [[flop_on {scan_in[0]}] findITerm SCE] disconnect
  }
  full_scan {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] plain_flop]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  spare_missing {
    odb::dbInst_destroy [spare spare_03_mux]
  }
  spare_master {
    [spare spare_02_buf] swapMaster [$db findMaster sg13g2_buf_2]
  }
  spare_stray {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] spare_extra]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus FIRM
  }
  spare_moved {
    shift spare_04_nand0 9600 0
  }
  spare_unfixed {
    [spare spare_04_xor] setPlacementStatus PLACED
  }
  spare_outside {
    # The receiver's inverter under bank 0, in the band but out of the receiver's region
    lassign [[spare spare_00_inv0] getLocation] x y
    move spare_00_inv0 [[[dict get $banks 0] getBBox] xMin] $y
  }
  spare_tie_load {
    rewire spare_06_nor0 A [net_of spare_06_tie0 L_LO]
  }
  spare_untied {
    [[spare spare_08_xor] findITerm A] disconnect
  }
  spare_output {
    set net [odb::dbNet_create $block fault_output]
    rewire spare_07_nand0 Y $net
    rewire spare_07_inv0 A $net
  }
  spare_clock {
    rewire spare_00_flop0 CLK [[$block findBTerm core_clk] getNet]
  }
  spare_reset {
    rewire spare_06_flop0 RESET_B [net_of spare_00_flop0 RESET_B]
  }
  spare_enable {
    rewire spare_05_flop1 SCE [net_of spare_05_tie2 L_LO]
  }
  spare_reach {
    # Without group 5 the gap between groups 4 and 6 is about 570 um.
    foreach inst [$block getInsts] {
      if {[string match spare_05_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  pair_orientation {
    # The upper half of bank 2 in the south row with its pins down
    [dict get $pairs {2 1}] setOrient R0
  }
  pair_row {
    # The upper half of bank 1 ten rows above the south edge
    set macro [dict get $pairs {1 1}]
    lassign [$macro getLocation] x y
    $macro setLocation $x [expr {$y + 10 * $row_height}]
  }
  pair_column {
    # The upper halves of banks 0 and 3 swapped, so that neither pair is one column
    set west [dict get $pairs {0 1}]
    set east [dict get $pairs {3 1}]
    lassign [$west getLocation] x0 y0
    lassign [$east getLocation] x3 y3
    $west setLocation $x3 $y3
    $east setLocation $x0 $y0
  }
  pair_east_pin {
    # sum_i[0] near the north end of the east edge
    pin_at {sum_i[0]} [expr {[[$block getDieArea] xMax] - 200}] [expr {[$core yMax] - 10000}]
  }
  pair_spare_reach {
    # Without group 7 its neighbours are two steps apart.
    foreach inst [$block getInsts] {
      if {[string match spare_07_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  table_facing {
    # The lower table bank at the height of partition 3's lowest rows, where its east pins are
    set partition [$block findInst u_lane3]
    set lowest ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
      if {$lowest eq "" || [lindex [$inst getLocation] 1] < [lindex [$lowest getLocation] 1]} {
        set lowest $inst
      }
    }
    $lowest setPlacementStatus PLACED
    lassign [$lowest getLocation] x y
    $lowest setLocation $x [[$partition getBBox] yMin]
  }
  top_channel {
    # The northern partition 10 um further up, so that its channel is 47.8 um wide
    set partition [$block findInst u_lane3]
    $partition setPlacementStatus PLACED
    lassign [$partition getLocation] x y
    $partition setLocation $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
  }
  top_table_south {
    # Table bank 0 at the south end of the east strip, where the release 1.2 floorplan had it
    set bank [$block findInst u_loader.u_table_bank0.u_macro]
    $bank setPlacementStatus PLACED
    lassign [$bank getLocation] x y
    $bank setLocation $x [[$block getCoreArea] yMin]
  }
  top_supply_feed {
    # A supply pin in the middle of the die, on a strap, as if the whole strap were a pin
    set bterm [$block findBTerm VDD]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$box getTechLayer] $middle [$box yMin] [expr {$middle + 10000}] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
  top_spare_missing {
    odb::dbInst_destroy [spare spare_10_tie2]
  }
  top_spare_moved {
    shift spare_02_flop1 4800 0
  }
  top_spare_outside {
    # A loader cell east of the table banks, in the strip's last 8 um
    lassign [[spare spare_01_aoi] getLocation] x y
    move spare_01_aoi [expr {[$core xMax] - 8000}] $y
  }
  top_spare_tie_load {
    rewire spare_12_nor0 A [net_of spare_12_tie0 L_LO]
  }
  top_spare_enable {
    rewire spare_13_flop0 SCE [net_of spare_13_tie2 L_LO]
  }
  top_spare_clock {
    rewire spare_09_flop1 CLK [[$block findBTerm pclk] getNet]
  }
  none {
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_def $::env(BAD_DEF)
