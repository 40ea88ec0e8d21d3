# History bank clocks one level up the tree
# The read registers must not be clocked before their bank, whose clock-to-output takes most of
# the cycle. The tree balances the bank clock pins with the registers, so each pin moves from its
# own leaf buffer to the net that feeds that buffer, where the clock comes one buffer earlier.
# The buffer that drives the bank pins then is made strong enough for their slew limit.
set block [ord::get_db_block]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set moved 0
dict for {index bank} [numbered $bank_master $bank_pattern] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$bank findITerm $pin]
    set net [$iterm getNet]
    set leaf [lindex [lmap other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      $other getInst
    }] 0]
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      flow_error "[$bank getName]/$pin is not driven by a clock buffer"
    }
    set upper [[$leaf findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    incr moved
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
    foreach other [$upper getITerms] {
      if {[$other isOutputSignal] && [regexp {^sg13g2_buf_[124]$} [[[$other getInst] getMaster] getName]]} {
        [$other getInst] swapMaster $strong_buffer
      }
    }
  }
}
puts "bank clock pins moved up the tree: $moved"
