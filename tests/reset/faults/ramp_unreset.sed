# rtl/dte_path_state.sv: each path's ramp takes its input at every edge, in reset too
# error: u_lane[0-3].u_engine.u_state.g_path\[[0-3]\].path_ramp is
s/^        path_ramp <= '0;$/        path_ramp <= shadow[path].ramp;/
