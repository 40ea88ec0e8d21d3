# Commands of the layout tool's own, which the flow's scripts reach through these procedures

# Repair on extracted wires, which routes the changed nets again
# repair_routed_timing extracts one set of rules for every corner of the session, so setup is
# repaired on the slow corner's rules first and hold then on the fast corner's. The second call
# keeps the setup margin too, though it reads slow setup on the lighter wires of the fast rules.
proc repair_on_extracted_wires {setup_margin hold_margin slow_rules fast_rules} {
  set_extraction_rules_file $slow_rules
  repair_routed_timing -setup_margin $setup_margin -skip_hold -repair_args {-skip_pin_swap} \
    -extract_args [list -ext_model_file $slow_rules]

  set_extraction_rules_file $fast_rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_args {-skip_pin_swap} \
    -extract_args [list -ext_model_file $fast_rules]
}

# Extraction handed straight to the timer, for every corner of the session
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Count of opens, shorts and dangling wires in the routed design
proc wiring_faults {} {
  check_wiring
}

# The design takes on a new netlist: cells that still serve stay, new ones are placed nearby but
# not legally. Returns the number of nets with other pins.
proc take_netlist {netlist} {
  update_netlist $netlist
}

# Setup repair of an ECO on extracted wires: cells are sized and buffered where they stand, and
# hold is left alone
proc repair_setup_on_extracted_wires {setup_margin rules {moves {}}} {
  set_extraction_rules_file $rules
  set options {-skip_pin_swap -skip_cell_moves -skip_gate_cloning}
  if {[llength $moves]} {
    lappend options -sequence [join $moves ,]
  }
  repair_routed_timing -setup_margin $setup_margin -skip_hold -repair_args $options \
    -extract_args [list -ext_model_file $rules]
}

# Hold repair of an ECO on extracted wires
proc repair_hold_on_extracted_wires {hold_margin rules} {
  set_extraction_rules_file $rules
  repair_routed_timing -hold_margin $hold_margin -repair_args {-skip_pin_swap -skip_cell_moves} \
    -extract_args [list -ext_model_file $rules]
}

# Option of the tree builder that keeps every tree from waiting for a later one to spare hold cells
proc trees_never_wait {} {
  list -no_tree_balance
}
