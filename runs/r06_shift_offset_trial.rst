Trial: a shift-mode clock offset taken from the routed top
==========================================================

Run: a scratch copy of commit 48b4f9e, rebuilt from synthesis to GDS with ``NUM_CORES=6``, then
``signoff run signoff/dte_lane.toml --only slack``. Not committed.

Run 05 left 41 shift-mode hold misses on the lane_clk to core_clk crossings, because the shift
constraints put core_clk 2.0 ns after lane_clk at the partition pins. The routed top (run 04) brings
core_clk 0.15 to 0.53 ns after the lane clocks at slow and 0.06 to 0.22 ns at fast. For this trial the
partition's flow and shift constraints took core_clk at 0.8 ns and lane_clk at 0 to 0.65 ns, and the
crossings were handed back to hold repair.

::

   fail setup/func/slow_1p08V_125C: -0.025135 ns, seg_phase_rate[12] to seg_phase_rate_q[12]/D; 3 endpoints
   fail hold/shift/fast_1p32V_m40C: -0.66983 ns,
     u_write.write_pointer_gray[0]/Q to u_read.u_wptr_sync.stage1[0]/D; 41 of 5664 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - trial
   * - shift hold, fast (ns)
     - -2.197
     - -0.670
   * - shift hold, slow (ns)
     - -2.429
     - -0.543
   * - functional setup, slow (ns)
     - +0.122
     - -0.025

The smaller offset takes most of the miss away, but hold repair still took its padding back on the 42
crossing endpoints ("endpoints that miss hold take setup slack, which setup repair has to win back"),
although 0.7 ns at the fast corner should fit the 6.0 ns bound. Why setup repair cannot win that slack
back was not found in this session. The next step is to read those endpoints' setup paths in the flow's
own constraints, then revise the offset in the constraints together with a lane-clock tree at the top
that is balanced to core_clk at the partition pins.
