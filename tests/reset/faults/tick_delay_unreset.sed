# rtl/dte_path_engine.sv: the tick schedule takes its input at every edge, in reset too
# survives: tick is held at 0 in reset, and the 24 cycles of core reset flush the 12 stages
s/^      tick_delay <= '0;$/      tick_delay <= {tick_delay[FINISH_CYCLE-1:1], tick};/
