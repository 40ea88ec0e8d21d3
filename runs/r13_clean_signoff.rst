Clean full run
==============

Run: ``make NUM_CORES=8 signoff`` at commit 4edfea7, on a clean clone with an empty build folder. It
synthesized and laid out both levels, wrote their views and pictures, ran the whole sign-off of
``dte_lane`` and of ``dte_top``, and then every one of the project's own checks of the routed levels.

A first clean run at 205791e, in a clone outside the project's folder, passed in the same way in 39
minutes, except that sign-off found no locked copy to compare there and ``lock`` was not applicable. The
next two commits moved the layout tool's own commands behind procedures in ``tools/layout.tcl``, and the
layouts of both levels came out identical in DEF and Liberty. The run recorded here is at 4edfea7, in a
clone inside the project's folder, where ``lock`` passed as well. The lines below are from it::

   SIGNOFF PASS dte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 31 passed; not applicable: frozen, rebuilt, faults
   reset check: clean design passed, bad input failed
   scan check: chains of 2120 and 590 flops shift in build/dte_lane/6_final.v, a short chain fails
   scan check: top chains of 2120, 590, 1486 and 89 flops shift, a short chain fails
   dte_lane: 21 passed, 0 failed
   dte_top: 24 passed, 0 failed
   floorplan faults of dte_top: 2 passed, 0 failed
   flat timing: 430 passed, 0 failed
   flat timing faults: 17 passed, 0 failed
   correlation faults: 4 passed, 0 failed

The whole command took 29 minutes 27 seconds on 8 threads, most of it in the two DRC runs. Nothing
failed, and ``signoff/pending`` has gone at this commit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dte_lane``
     - ``dte_top``
   * - setup, slow (ns)
     - +0.055
     - +0.203
   * - hold (ns)
     - +0.079
     - +0.095
   * - power (mW)
     - 41.9
     - 177.5
   * - static IR drop, worst rail
     - 0.036%
     - 0.26%
   * - die area (mm2), goal
     - 1.9591, at most 1.96
     - 10.844, at most 10.85
   * - cells synthesized
     - 20,910
     - 9,426
   * - coverage, lines / branches
     - 99.4% / 96.6%
     - 98.4% / 97.2%
   * - mutants caught, all / control
     - 86.7% / 85.0%
     - 86.7% / 85.0%

Flat timing and the clock plan are as in runs/r11, now on each corner's own parasitics: setup +0.172 ns
at slow, hold +0.094 ns at fast, ``core_clk`` 0.80 to 0.83 ns to the partition pins and 1.86 ns inside,
overall spread 0.362 ns, lane clocks 1.22 ns inside, and a shift offset of -0.11 to 0.13 ns at slow
against the padding of -0.4 to 0.4 ns. The full table is in Timing constraints, section Flat timing.

The correlation of the flow's timing with this run's sign-off reports, on the 20 worst endpoints of each
level by sign-off slack (``make correlation``, flow less sign-off, so a positive residual is the flow's
optimism; the tables are cut from build/correlation/, without the notes on port references)::

   dte_lane, setup at the slow corner: the 20 worst of 6774 endpoints by sign-off slack
     endpoint                          sign-off (ns)  flow (ns)  residual (ns)
     seg_phase_rate_q[31]$_DFF_PP0_/D          0.055      0.060         +0.005
     seg_delay_q[10]$_DFF_PP0_/D               0.063      0.068         +0.005
     seg_rate_q[13]$_DFF_PP0_/D                0.065      0.076         +0.011
     seg_delay_q[7]$_DFF_PP0_/D                0.069      0.075         +0.007
     seg_commit_q$_DFF_PP0_/D                  0.071      0.076         +0.005
     drop$_DFF_PP0_/D                          0.072      0.083         +0.011
     seg_rate_q[7]$_DFF_PP0_/D                 0.073      0.081         +0.008
     seg_op_q[0]$_DFF_PP0_/D                   0.073      0.079         +0.006
     seg_path_q[1]$_DFF_PP0_/D                 0.073      0.077         +0.004
     seg_ramp_q[8]$_DFF_PP0_/D                 0.073      0.077         +0.004
     seg_phase_rate_q[21]$_DFF_PP0_/D          0.075      0.080         +0.006
     seg_phase_rate_q[26]$_DFF_PP0_/D          0.075      0.078         +0.003
     seg_rate_q[2]$_DFF_PP0_/D                 0.076      0.085         +0.010
     seg_rate_q[17]$_DFF_PP0_/D                0.080      0.086         +0.006
     seg_ramp_q[7]$_DFF_PP0_/D                 0.080      0.094         +0.014
     seg_gain_q[8]$_DFF_PP0_/D                 0.080      0.087         +0.008
     seg_phase_rate_q[11]$_DFF_PP0_/D          0.080      0.092         +0.012
     seg_rate_q[19]$_DFF_PP0_/D                0.081      0.090         +0.009
     seg_delay_q[5]$_DFF_PP0_/D                0.084      0.094         +0.010
     seg_rate_q[10]$_DFF_PP0_/D                0.084      0.095         +0.011
     residual, flow less sign-off: worst +0.014 ns (seg_ramp_q[7]$_DFF_PP0_/D), mean +0.008 ns, least +0.003 ns
   dte_lane, hold at the fast corner: the 20 worst of 6749 endpoints by sign-off slack
     endpoint                          sign-off (ns)  flow (ns)  residual (ns)
     seg_rate_q[14]$_DFF_PP0_/D                0.079      0.078         -0.001
     seg_clear_q$_DFF_PP0_/D                   0.080      0.083         +0.003
     seg_phase_rate_q[29]$_DFF_PP0_/D          0.080      0.079         -0.001
     seg_ramp_q[6]$_DFF_PP0_/D                 0.081      0.083         +0.002
     seg_rate_q[8]$_DFF_PP0_/D                 0.081      0.081         +0.000
     seg_rate_q[22]$_DFF_PP0_/D                0.081      0.081         +0.001
     seg_valid_q$_DFF_PP0_/D                   0.082      0.085         +0.002
     seg_delay_q[0]$_DFF_PP0_/D                0.083      0.085         +0.002
     seg_rate_q[21]$_DFF_PP0_/D                0.083      0.083         -0.000
     seg_delay_q[8]$_DFF_PP0_/D                0.083      0.084         +0.001
     seg_phase_rate_q[25]$_DFF_PP0_/D          0.084      0.087         +0.003
     seg_gain_q[4]$_DFF_PP0_/D                 0.084      0.087         +0.003
     release_request$_DFF_PP0_/D               0.084      0.084         +0.000
     seg_rate_q[6]$_DFF_PP0_/D                 0.085      0.089         +0.004
     seg_phase_rate_q[20]$_DFF_PP0_/D          0.085      0.087         +0.002
     seg_phase_rate_q[13]$_DFF_PP0_/D          0.085      0.087         +0.002
     seg_gain_q[0]$_DFF_PP0_/D                 0.086      0.088         +0.003
     seg_gain_q[3]$_DFF_PP0_/D                 0.086      0.089         +0.004
     seg_phase_rate_q[12]$_DFF_PP0_/D          0.086      0.087         +0.001
     seg_rate_q[11]$_DFF_PP0_/D                0.086      0.092         +0.006
     residual, flow less sign-off: worst +0.006 ns (seg_rate_q[11]$_DFF_PP0_/D), mean +0.002 ns, least -0.001 ns

   dte_top, setup at the slow corner: the 20 worst of 5423 endpoints by sign-off slack
     endpoint                                      sign-off (ns)  flow (ns)  residual (ns)
     u_lane3/lane_rst_n                                    0.203      0.223         +0.019
     u_apb_bridge.response_data[17]$_DFFE_PP_/D            0.243      0.185         -0.058
     u_loader.product_low[35]$_DFFE_PP0P_/D                0.287      0.172         -0.115
     u_apb_bridge.response_data[22]$_DFFE_PP_/D            0.305      0.238         -0.067
     u_lane2/lane_rst_n                                    0.342      0.360         +0.018
     u_loader.product_low[34]$_DFFE_PP0P_/D                0.366      0.251         -0.115
     u_apb_bridge.response_data[15]$_DFFE_PP_/D            0.368      0.290         -0.078
     u_loader.product_low[32]$_DFFE_PP0P_/D                0.381      0.269         -0.113
     u_apb_bridge.response_data[21]$_DFFE_PP_/D            0.408      0.266         -0.142
     u_lane1/lane_rst_n                                    0.442      0.448         +0.006
     u_lane0/lane_rst_n                                    0.474      0.475         +0.001
     u_loader.product_low[31]$_DFFE_PP0P_/D                0.497      0.383         -0.115
     u_apb_bridge.response_data[30]$_DFFE_PP_/D            0.519      0.320         -0.199
     u_loader.product_low[33]$_DFFE_PP0P_/D                0.522      0.411         -0.111
     u_loader.record_phase_rate[31]$_DFFE_PP0P_/D          0.539      0.431         -0.108
     u_loader.product_low[30]$_DFFE_PP0P_/D                0.546      0.435         -0.111
     u_combiner.tx_data[100]$_DFF_PP0_/D                   0.552      0.407         -0.145
     u_combiner.tx_data[105]$_DFF_PP0_/D                   0.553      0.395         -0.158
     u_combiner.tx_data[98]$_DFF_PP0_/D                    0.555      0.410         -0.146
     u_combiner.tx_data[96]$_DFF_PP0_/D                    0.558      0.423         -0.135
     residual, flow less sign-off: worst +0.019 ns (u_lane3/lane_rst_n), mean -0.093 ns, least -0.199 ns
   dte_top, hold at the fast corner: the 20 worst of 5395 endpoints by sign-off slack
     endpoint                                  sign-off (ns)  flow (ns)  residual (ns)
     u_loader.u_table_bank0.u_macro/A_DIN[34]          0.095      0.094         -0.000
     u_loader.u_table_bank1.u_macro/A_DIN[28]          0.095      0.106         +0.011
     u_loader.u_table_bank1.u_macro/A_DIN[46]          0.096      0.099         +0.003
     u_loader.u_table_bank0.u_macro/A_DIN[28]          0.096      0.107         +0.010
     u_loader.u_table_bank1.u_macro/A_DIN[48]          0.099      0.097         -0.003
     u_loader.u_table_bank0.u_macro/A_DIN[48]          0.099      0.097         -0.003
     u_loader.u_table_bank0.u_macro/A_DIN[42]          0.100      0.101         +0.001
     u_loader.u_table_bank0.u_macro/A_DIN[26]          0.102      0.108         +0.005
     u_loader.u_table_bank0.u_macro/A_DIN[47]          0.103      0.102         -0.001
     u_loader.u_table_bank1.u_macro/A_DIN[62]          0.103      0.105         +0.001
     u_loader.u_table_bank0.u_macro/A_DIN[62]          0.103      0.105         +0.001
     u_loader.u_table_bank1.u_macro/A_DIN[54]          0.103      0.103         -0.001
     u_loader.u_table_bank0.u_macro/A_DIN[54]          0.103      0.103         -0.001
     u_loader.u_table_bank0.u_macro/A_DIN[61]          0.103      0.105         +0.002
     u_loader.u_table_bank1.u_macro/A_DIN[61]          0.104      0.105         +0.002
     u_loader.u_table_bank1.u_macro/A_DIN[47]          0.104      0.102         -0.002
     u_loader.u_table_bank1.u_macro/A_DIN[33]          0.105      0.102         -0.003
     u_loader.u_table_bank0.u_macro/A_DIN[33]          0.106      0.103         -0.003
     u_loader.u_table_bank1.u_macro/A_DIN[36]          0.106      0.111         +0.005
     u_loader.u_table_bank0.u_macro/A_DIN[43]          0.107      0.109         +0.002
     residual, flow less sign-off: worst +0.011 ns (u_loader.u_table_bank1.u_macro/A_DIN[28]), mean +0.001 ns, least -0.003 ns

Every residual lies inside the repair margins that runs/r12 set from it (0.05 ns of setup in the
partition, 0.1 ns at the top, 0.05 ns of hold).

The partition's setup slack at sign-off fell from +0.070 ns (runs/r11) to +0.055 ns, as its repair after
routing now aims at 0.05 ns on the slow corner's own wires where it aimed at 0.15 ns on lighter ones. It
is the thinnest slack of the design. The top's setup slack fell from +0.282 to +0.203 ns with its margin
cut from 0.5 to 0.1 ns, and the top now reads its east-strip paths at sign-off 0.09 ns better on average
than the flow does.

Not run here: the kit's extra DRC rules at the top, which a release run of this size leaves out, and
scan shift with cell delays (the scan benches run without them).
