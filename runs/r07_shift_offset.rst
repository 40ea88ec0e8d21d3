Shift-mode offset from the routed top
=====================================

Run: ``make NUM_CORES=8 lane-gds lane-abstract`` at commit 903cc01, then ``signoff run
signoff/dte_lane.toml --only slack,clocks,electrical,constrained,sdc,exceptions``.

The partition's flow and shift constraints now take core_clk at 0.8 ns and lane_clk at 0 to 0.8 ns of
source latency, so core_clk lands 0 to 0.8 ns after lane_clk at the partition pins. The routed top (run
04) shows 0.15 to 0.53 ns at slow and 0.06 to 0.22 ns at fast, which this range covers with 0.27 ns of
margin at the late end. The list that kept the crossings out of hold repair is gone.

With the smaller offset the flow's own hold repair pads the crossings. At one endpoint,
``u_read.u_wptr_sync.stage1[1]/D``, hold at fast was -0.775 ns; four ``sg13g2_dlygate4sd3_1`` (0.99 ns at
fast, 2.56 ns at slow) took it to +0.203 ns, and its path takes 3.18 ns at slow against the 6.0 ns bound.
Run 06's trial did not show this, and with the current tree its clock figures (2.9 and 2.1 ns to the west
end) were not reproduced: core_clk reaches these flip-flops in 1.54 ns and lane_clk in 1.10 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - shift hold, slow (ns)
     - -2.429
     - +0.171
   * - shift hold, typical (ns)
     - -2.275
     - +0.082
   * - shift hold, fast (ns)
     - -2.197
     - +0.029
   * - functional setup, slow (ns)
     - +0.122
     - +0.134
   * - functional hold, fast (ns)
     - +0.055
     - +0.029
   * - longest crossing at slow, against 6.0 ns (ns)
     - about 1.4, unpadded
     - 4.087 (``u_read.head[15]``)

The worst shift-hold endpoints are now an SRAM's data and address pins, not crossings. The clock,
electrical, constrained, sdc and exceptions groups pass. Flat timing of the shift mode across both
levels was not run, and the top was not rebuilt on this partition in the main tree.

The whole sign-off run that followed, ``signoff run signoff/dte_lane.toml --record`` on the same layout
(19 minutes at 8 cores), ended in ``SIGNOFF PASS dte_lane: 28 passed``, with setup +0.134 ns, hold
+0.029 ns, 41.4 mW and DRC and LVS clean. Its figures are in ``runs/signoff.csv``.
