# Scan flops in place of the plain ones
# The two masters differ in their pins, so each flop is made anew under its own name and takes
# over the nets of the old one.

set block [ord::get_db_block]
set plain_flop sg13g2_dfrbpq_1
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  flow_error "scan_en has no net"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_flop $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Full scan: no other register may be left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll|sdf)} $master] && $master ne [$scan_flop getName]} {
    flow_error "[$inst getName] ($master) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to [$scan_flop getName]"
