# dte_top power grid

# Supply nets, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows in the margins and the east strip, and straps across the die
# The TopMetal2 straps reach the west and east die edges, where the supply is fed, and they are
# the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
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
