# Diodes at the input pins
# The top's wires into a partition pin can be long, and the checker at the top takes the gates
# behind the pin as joined to them on any layer. A diode beside each input pin, joined inside the
# partition, protects those wires whatever layer the top routes them on. The legalization below
# moves each diode into the nearest row.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set inst [odb::dbInst_create $block $diode_master pin_antenna_[incr diodes]]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "diodes at input pins: $diodes"

global_connect
detailed_placement
