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
