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
crossing endpoints ("endpoints that miss hold take setup slack, which setup repair has to win back").
A second trial let hold repair take setup (``-allow_setup_violations``, then a setup repair): it inserted
173 hold buffers, functional setup stayed at +0.058 ns in the flow, and the flow's own hold report still
read -0.674 ns on core_clk at the fast corner, with the warning that not all hold checks could be
repaired within the margin.

A timing report of one such endpoint shows why the padding is large. core_clk enters the partition at
its east edge and reaches the read side of the elastic buffer, at the west end, through 2.9 ns of tree,
while lane_clk reaches the write side in 2.1 ns from the west edge. The crossing's data path is 1.37 ns
against its 6.0 ns bound, and the core path into the head register has 2.97 ns of setup slack, so there
is room for the padding; the repair does not place it. The next step is a scripted insertion of delay
cells on the 41 crossing nets, sized at the fast corner and checked against the 6.0 ns bound at the
slow corner, together with the offset revision above and a lane-clock tree at the top balanced to
core_clk at the partition pins.
