# Via resistance of the extraction, as sign-off sets it

# Ohms per cut, the technology LEF's values, which sign-off also sets before it extracts. The
# platform's layer values, which every layout stage sources for its estimates, leave a tenth of
# these on every via layer above Cont in the database, so they are set again before extraction.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

foreach {name ohms} $cut_resistance {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    flow_error "no cut layer $name in the database"
  }
  $layer setResistance $ohms
}
puts "cut resistance: $cut_resistance"
