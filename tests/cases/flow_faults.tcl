# Placed dte_lane with one fault that the flow's own checks must stop at: FAULT names it

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common.tcl

read_db $results/3_place.odb
set block [ord::get_db_block]

switch $::env(FAULT) {
  unmatched_constraint {
    set bad_sdc $reports/fault_unmatched.sdc
    set handle [open $bad_sdc w]
    puts $handle {create_clock -name core_clk -period 8.138 [get_ports core_clk]}
    puts $handle {set_input_delay 1.0 -clock core_clk [get_ports no_such_port*]}
    close $handle
    read_constraints $bad_sdc
  }
  unconstrained_endpoint {
    read_constraints $::env(SDC_FILE)
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
    check_constraints $reports/fault_check_setup.rpt
  }
  macro_overlap {
    set banks [lmap inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set inst
    }]
    [lindex $banks 1] setPlacementStatus PLACED
    [lindex $banks 1] setLocation {*}[[lindex $banks 0] getLocation]
    [lindex $banks 1] setPlacementStatus FIRM
    check_macros
  }
  open_supply {
    [[lindex [$block getInsts] 100] findITerm VDD] disconnect
    check_supplies
  }
  none {
    read_constraints $::env(SDC_FILE)
    check_constraints $reports/fault_check_setup.rpt
    check_macros
    check_supplies
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
