First placement of both levels
==============================

Run: ``make all`` at commit f72eb91, 8 threads. The partition is sized from the netlist for 52%
utilization at the estimate's aspect, which gave a 3570.72 x 536.76 um stripe (1.92 mm2). The top die
is 4656.96 x 2328.48 um (2:1), with 80.16 um west, 49.14 um south and 18.90 um north margins, 37.80 um
channels and a 998.40 um east strip. The top was placed with four copies of the placed partition's
abstract.

.. list-table:: Worst slack by group (ns)
   :header-rows: 1

   * - level
     - group
     - WNS
     - TNS
   * - ``dte_lane``
     - core_clk, functional
     - -0.011
     - -0.023
   * - ``dte_lane``
     - lane_clk, functional
     - +2.816
     - 0
   * - ``dte_top``
     - core_clk, functional
     - +0.032
     - 0
   * - ``dte_top``
     - unclocked test paths
     - -1.047
     - -1.047

The partition's miss was a ``core_rst_n`` recovery path against its 6.0 ns bound. The top's was
``test_mode`` to ``u_lane1/test_mode``::

   0.65    1.92 ^ load_slew2562/X (sg13g2_buf_4)
   1.81    3.73 ^ load_slew2563/X (sg13g2_buf_1)
   1.11    4.84 ^ rebuffer882/X (sg13g2_buf_1)
   1.61    7.05 ^ u_lane1/test_mode (dte_lane)
   6.00    6.00   max_delay
  -1.05   slack (VIOLATED)

Both are long test and reset nets, which the flow SDC bounds at 6.0 ns with ``scan_en`` and
``test_mode`` left free, and ``repair_design`` fixes slew and capacitance only. Register-to-register
paths met. The fix was a setup repair on ideal clocks after ``repair_design`` (run 03).
