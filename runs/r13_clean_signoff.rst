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
level (flow less sign-off, so a positive residual is the flow's optimism)::

   dte_lane, setup at slow: worst +0.014 ns (seg_ramp_q[7]$_DFF_PP0_/D), mean +0.008 ns, least +0.003 ns
   dte_lane, hold at fast:  worst +0.006 ns (seg_rate_q[11]$_DFF_PP0_/D), mean +0.002 ns, least -0.001 ns
   dte_top, setup at slow:  worst +0.019 ns (u_lane3/lane_rst_n), mean -0.093 ns, least -0.199 ns
   dte_top, hold at fast:   worst +0.011 ns (u_loader.u_table_bank1.u_macro/A_DIN[28]), mean +0.001 ns

Every residual lies inside the repair margins that runs/r12 set from it (0.05 ns of setup in the
partition, 0.1 ns at the top, 0.05 ns of hold).

The partition's setup slack at sign-off fell from +0.070 ns (runs/r11) to +0.055 ns, as its repair after
routing now aims at 0.05 ns on the slow corner's own wires where it aimed at 0.15 ns on lighter ones. It
is the thinnest slack of the design. The top's setup slack fell from +0.282 to +0.203 ns with its margin
cut from 0.5 to 0.1 ns, and the top now reads its east-strip paths at sign-off 0.09 ns better on average
than the flow does.

Not run here: the kit's extra DRC rules at the top, which a release run of this size leaves out, and
scan shift with cell delays (the scan benches run without them).
