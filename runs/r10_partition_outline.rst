Partition outline for 52% when routed
=====================================

Runs: ``make NUM_CORES=8 lane-gds lane-abstract top-gds`` with the partition's core held at three widths,
then ``make flat-timing`` and the whole sign-off of both levels on the one kept.

The floorplan sized the partition's core for 52% from the synthesized area. The clock tree, repair
buffers, the input diodes and the taps then took the routed partition to 54.1%, and the floorplan check
of the routed level failed::

   FAIL: utilization: 54.1 % of the core, target 52 +- 2

The specification's 52% counts the tree and repair, as its first sizes do (15% for them). Three core
widths were tried, all at the same height of 521.64 um:

.. list-table::
   :header-rows: 1

   * - core width (um)
     - placed / routed utilization
     - result
   * - 3564.96
     - 52.0% / 54.1%
     - both levels pass sign-off (runs/r09); routed utilization misses
   * - 3708.48
     - 51.0% / not routed
     - the top's east strip is 853 um wide. Its ``core_clk`` tree grew to 16 levels (2.5 ns to a lane
       link register), and the deskew controller's paths missed setup by 1.47 ns after the tree and by
       1.18 ns beyond the flow's limit at global route, where the flow stops
   * - 3634.56
     - 52.0% / 52.9%
     - kept: the east strip is 927 um wide and both levels route clean

With the kept width the partition's own setup slack rose from +0.046 to +0.136 ns in the flow. In flat
timing every limit is met, but the top's ``core_clk`` spine now takes 0.98 to 1.04 ns to the partition pins
(budget 1.0 ns), the overall spread is 0.486 ns (budget 0.45 ns) and the lane clocks take 1.69 ns inside
a partition (budget 1.5 ns). The partition's own spread, 0.355 ns at the old width, is 0.289 ns. The
shift-mode offset between ``core_clk`` and the lane clocks at the partition pins reaches 0.78 ns, within
the partition's padding for 0.8 ns.

.. list-table::
   :header-rows: 1

   * - figure (flat, slow)
     - core 3564.96 um
     - core 3634.56 um
   * - setup, functional / shift (ns)
     - +0.171 / +1.297
     - +0.351 / +1.821
   * - shift reset recovery (ns)
     - +1.536
     - +1.151
   * - hold, fast (ns)
     - +0.063
     - +0.073
   * - ``core_clk`` insertion / skew with OCV (ns)
     - 2.61 / 0.599
     - 3.05 / 0.674
   * - ``core_clk`` skew with OCV / spread in a partition (ns)
     - 0.442 / 0.355
     - 0.394 / 0.289
   * - lane clock insertion / skew (ns)
     - 1.22 / 0.195
     - 1.69 / 0.245
   * - Gray buses, worst delay / skew (ns)
     - 3.32 / 0.60
     - 2.71 / 0.65
   * - shift offset at the partition pins, slow (ns)
     - 0.25 to 0.60
     - 0.47 to 0.78

The three budget misses stand in ``signoff/pending``.

The first whole run of the top on this partition failed ``electrical``::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _15167_/C 2.567 ns (at most 2.507)

One ``sg13g2_a221oi_1`` drove 160 um of the narrower east strip. With a 20% slew margin on the top's
global-route repair, a bridge read path then missed setup at sign-off by 0.108 ns, where the router's
own extraction had +0.253 ns: three ``sg13g2_buf_1`` drove 150 to 200 fF each. The top's repair after
routing now keeps 0.5 ns of setup margin, and the next runs passed::

   SIGNOFF PASS dte_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``dte_lane``
     - ``dte_top``
   * - setup, slow (ns)
     - +0.120
     - +0.223
   * - hold (ns)
     - +0.038
     - +0.061
   * - power (mW)
     - 41.3
     - 174.6
   * - static IR drop
     - 0.041%
     - 0.26%
   * - outline (um)
     - 3649.92 x 536.76 (core 3634.56 x 521.64)
     - 4656.96 x 2328.48
