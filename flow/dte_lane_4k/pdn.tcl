# dte_lane_4k power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and logic
# The Metal5 straps run midway between two rails. Over a rail they would block the via stacks
# from the rails to TopMetal1, and the grid would leave those rails unconnected. The TopMetal1
# straps are the supply pins of the partition, where the top's TopMetal2 straps land.
set metal5_width 1.2
set metal5_offset [expr {5.5 * $row_height - $metal5_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch [expr {20 * $row_height}] \
  -offset $metal5_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_pin_layer]

# History banks
# Their supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $supply_pin_layer]

pdngen
