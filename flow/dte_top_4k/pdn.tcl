# dte_top_4k power grid

# Supply nets, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows in the margins and the east strip, and straps across the die
# The TopMetal2 straps reach the west and east die edges, where the supply is fed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer $supply_pin_layer -width 5.0 -pitch 60.48 -offset 15.12 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 TopMetal1]
add_pdn_connect -grid core -layers [list TopMetal1 $supply_pin_layer]

# Partitions: the TopMetal2 straps land on their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers [list TopMetal1 $supply_pin_layer]

# Table banks: their supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name tables -macro -cells $table_master -grid_over_boundary
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

# Supply pins at the strap ends
# Only the last few microns at each die edge are pins, so that the supply enters where the package
# feeds it and the drop along the straps counts.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length 10.0
set pin_dbu [expr {round($pin_length * [$block getDbUnitsPerMicron])}]
foreach {net_name signal_type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $signal_type
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne $supply_pin_layer} continue
      foreach {edge x1 x2} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $pin_dbu}] \
                                 [$die xMax] [expr {[$die xMax] - $pin_dbu}] [$die xMax]] {
        if {[$wire xMin] != $edge && [$wire xMax] != $edge} continue
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin [$wire getTechLayer] $x1 [$wire yMin] $x2 [$wire yMax]
        incr ends
      }
    }
  }
  if {$ends == 0} {
    error "no $supply_pin_layer strap of $net_name reaches the die edge"
  }
  puts "supply pins: $net_name at $ends strap ends"
}
