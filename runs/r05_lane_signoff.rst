First whole sign-off of dte_lane
================================

Two whole runs of the sign-off command on the routed partition.

The first, on the first routed layout, failed on functional setup (-0.490 ns on 89 endpoints: crossings
that hold repair had padded, ``seg_`` inputs at about -0.1 ns, and ``dsk_drop`` into the head register),
on shift-mode hold (-0.972 ns at fast, 41 endpoints), on clock slew at typical (188.6 ps against 150 ps at
4 pins, a clock leaf driving 0.19 pF), on the RTL comparison (the checker read register arrays as
memories) and on mutants (76.7% against 85%). Everything else passed, DRC (1,164 s), LVS, IR drop
(0.039%) and power (41.6 mW) among them.

The fixes that followed: a strong root buffer on lane_clk, a hold margin of 0.05 ns, an upsized driver
for the history banks' clock pins (slew 0.204 to 0.116 ns), a setup margin of 0.15 ns after routing, the
lane_clk to core_clk crossings kept out of hold repair, packed arrays in the RTL (commit 01ba8a5) and new
bench checks (commit 16afd90).

The second run, at commit 48b4f9e, passed 27 checks and failed two:

::

   FAIL  slack        36 of 39 items passed
         fail hold/shift/slow_1p08V_125C: -2.4293 ns (at least 0),
           u_write.write_pointer_gray[1]/Q to u_read.u_wptr_sync.stage1[1]/D; 41 of 5664 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -2.1974 ns (at least 0), ...
   ERROR record       runs/signoff.csv has no row for dte_lane
   figures: setup_slack_ns=0.1217 hold_slack_ns=-2.4293 power_mw=41.609 cell_area_um2=3.9974e+05

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - functional setup, slow (ns)
     - -0.490
     - +0.122
   * - functional hold, fast (ns)
     - passed
     - +0.055
   * - shift hold, fast (ns)
     - -0.972
     - -2.197
   * - clock slew at typical (ps)
     - 188.6
     - 65
   * - mutants caught
     - 23 of 30
     - 26 of 30

The shift-mode misses are the D pins of the 41 lane_clk to core_clk crossing flip-flops. The shift
constraints put core_clk 2.0 ns after lane_clk at the partition pins, from the plan's estimate of the
top. Hold then wants about 2.2 ns of delay at the fast corner, which comes to over 5 ns at the slow
corner, beyond each crossing's 6.0 ns functional bound; with hold allowed to take setup, a core path fell
to -2.11 ns. The routed top now brings core_clk only 0.15 to 0.53 ns after the lane clocks at slow (0.06
to 0.22 ns at fast), so the offset in the constraints is the next thing to revise, with the top's lane
clocks balanced to core_clk at the partition pins.
