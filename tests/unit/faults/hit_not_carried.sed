# rtl/dte_history.sv: the hit flag at the macro pin registers is the slot's, one cycle early
# error: .*tap 1: 
s/word_hit <= read_hit;/word_hit <= slot_hit;/
