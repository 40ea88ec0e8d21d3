# rtl/dte_path_state.sv: each path's phase takes its input at every edge, in reset too
# survives: the motion gate is open in reset and serves no path, so the first edge loads 0 + 0
0,/^        path_phase <= '0;$/s//        path_phase <= stepped_phase;/
