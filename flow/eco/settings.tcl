# Settings of the top's ECO for release 1.1

# New flops, each placed beside a register of the start: a capture register beside its stream's I
# sign register, where the stream's saturation logic sits, and the flags beside the sticky errors.
# A new flop takes its neighbour's clock leaf, which no clock gate drives, and follows it on chain 8.
set new_flops {
  {u_combiner.tx_saturated[0]$_DFF_PP0_} {u_combiner.tx_data[15]$_DFF_PP0_}
  {u_combiner.tx_saturated[1]$_DFF_PP0_} {u_combiner.tx_data[47]$_DFF_PP0_}
  {u_combiner.tx_saturated[2]$_DFF_PP0_} {u_combiner.tx_data[79]$_DFF_PP0_}
  {u_combiner.tx_saturated[3]$_DFF_PP0_} {u_combiner.tx_data[111]$_DFF_PP0_}
  {u_regfile.errors[14]$_DFF_PP0_} {u_regfile.errors[13]$_DFF_PP0_}
  {u_regfile.errors[15]$_DFF_PP0_} {u_regfile.errors[13]$_DFF_PP0_}
  {u_regfile.errors[16]$_DFF_PP0_} {u_regfile.errors[13]$_DFF_PP0_}
  {u_regfile.errors[17]$_DFF_PP0_} {u_regfile.errors[13]$_DFF_PP0_}
}

# Fanout limit of the kit, on clock nets too
set max_fanout 8

# Setup margin of the repair after the ECO, which sign-off read within 0.04 ns of the flow at the
# top's 20 worst endpoints
set eco_setup_margin 0.04
