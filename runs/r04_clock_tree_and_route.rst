Clock trees, routing and GDS of both levels
===========================================

Run: ``make NUM_CORES=8 all`` at commit 48b4f9e. dte_lane goes from floorplan to GDS in about 55 s and
dte_top in about 45 s. Insertion is the latest arrival at the slow corner with 5% derate, from the clock
pin; spread is that of the early and late midpoints.

.. list-table:: dte_lane by stage
   :header-rows: 1

   * - stage
     - core_clk insertion / spread (ns)
     - lane_clk insertion / spread (ns)
     - setup WNS slow / fast (ns)
   * - clock tree
     - 2.007 / 0.142
     - 1.227 / 0.106
     - +0.179 / +0.649
   * - global route
     - 1.961 / 0.104
     - 1.283 / 0.118
     - +0.166 / +0.655
   * - final
     - 2.077 / 0.129
     - 1.301 / 0.126
     - +0.147 / +0.648

Hold at the fast corner is +0.05 ns or better outside the lane_clk to core_clk crossings (below). The
history SRAMs' clocks arrive 0.114 to 0.286 ns ahead of their read registers at slow. Port registers lie
within 0.063 ns (core_clk) and 0.031 ns (lane_clk) of the mean arrival. Global route used 21.5% of the
tracks, with every adjusted edge still holding free tracks. Detailed route ended with 0 violations and 0
antenna faults. The partition holds 26,964 cells, 2,710 flip-flops and 32 clock gates at 54.0%.

Three findings set the settings:

* With 160 um between tree buffers the core_clk tree was 29 to 32 levels deep and 2.36 to 2.46 ns long,
  over the 2.2 ns budget. At 400 um it is 14 levels and 1.88 to 1.95 ns.
* On the same placement, core_clk at the tree reached 2.65 ns routed on Metal2 to Metal5, 2.19 ns on
  Metal3 to Metal5 and 1.96 ns on Metal4 and Metal5, so clock nets keep to Metal4 and Metal5.
* lane_clk first reached 1.674 ns, over its 1.5 ns budget. A ``sg13g2_buf_16`` root took it to 1.29 ns.

At the top, core_clk reaches the partition pins in 0.704 to 0.719 ns (budget 1.0 ns) from a spine up
the east strip. At 400 um between spine buffers it took 1.47 to 1.49 ns; at 800 um with a
``sg13g2_buf_16`` root, 0.94 to 0.96 ns on the first partition abstract and 0.70 to 0.72 ns on the routed
one. The table SRAMs' clocks arrive at 2.510 to 2.522 ns and the top's own 1,486 sinks at 2.287 to 2.630
ns, balanced to the partitions' insertion. The lane clocks reach their partition pins in 0.19 to 0.55 ns
with every repeater in the west margin. Top setup WNS is +0.838 ns (slow), hold +0.073 ns (fast), with 0
router violations and 0 antenna faults; 756 diodes sit beside the partition pins.

Flat timing across both levels was not run; the top is timed on the routed partition's Liberty views.
