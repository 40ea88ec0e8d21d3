Placement with setup repair
===========================

Run: ``make all`` at commit f9574b8, 8 threads. The only change from run 02 is a ``repair_timing
-setup`` on ideal clocks after ``repair_design``, followed by detailed placement. Each level still places
in under 10 s.

.. list-table:: Worst slack by group (ns), before and after
   :header-rows: 1

   * - level
     - group
     - run 02
     - run 03
   * - ``dte_lane``
     - core_clk, functional
     - -0.011
     - +0.385
   * - ``dte_lane``
     - core_clk, test
     - +2.008
     - +1.522
   * - ``dte_lane``
     - lane_clk, functional
     - +2.816
     - +2.472
   * - ``dte_lane``
     - lane_clk, test
     - +1.718
     - +2.751
   * - ``dte_top``
     - core_clk, functional
     - +0.032
     - +0.466
   * - ``dte_top``
     - pclk, functional
     - +5.220
     - +5.232
   * - ``dte_top``
     - lane_clk0 to lane_clk3
     - +3.411 or better
     - +3.056 or better
   * - ``dte_top``
     - unclocked test paths
     - -1.047
     - +1.615

Every group is positive, within the target of 5% of the period at placement. The partition placed at 53%
utilization with 25,730 instances, 2,710 flip-flops and 32 clock gates; the top's own logic with 11,351
instances. These slacks rest on ideal clocks and, at the top, on the partition's abstract; the clock
trees, hold and routing come next.
