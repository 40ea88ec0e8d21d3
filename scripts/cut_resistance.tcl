# Via resistance, as sign-off sets it before it extracts

# Ohms per cut, the technology LEF's values. The platform's layer values give a tenth of these on
# every via layer above Cont and leave them in the database, where each later extraction reads them,
# so they are set again for the estimate, in kilohms, and in the database.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

foreach {name ohms} $cut_resistance {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    flow_error "no cut layer $name in the database"
  }
  if {$name ne "Cont"} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
  }
  $layer setResistance $ohms
}
puts "cut resistance: $cut_resistance"
