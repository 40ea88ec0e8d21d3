# Diodes at the partitions' pins
# A diode goes beside each input pin of each partition and beside each top gate that a partition
# drives, so that the top's long wires across the partition edges are protected on every layer.
# The legalization below moves each diode into the nearest row.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master antenna_[incr ::diodes]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_master} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        flow_error "pin [$partition getName]/[[$iterm getMTerm] getName] has no shape"
      }
      place_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$partition getMaster]} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "diodes at partition pins: $diodes"

global_connect
detailed_placement
