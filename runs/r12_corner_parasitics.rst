Corner parasitics and correlation with sign-off
===============================================

Runs, on the working tree of commit 90f4ae8 with the change to corner parasitics:
``make NUM_CORES=4 lane-gds lane-abstract top-gds``, then for the top
``make NUM_CORES=4 top-gds -o build/dte_top/5_1_grt.odb``, then ``make NUM_CORES=4 views flat-timing``,
``signoff run signoff/dte_lane.toml --only timing --out build/so_lane_timing`` and the same for
``dte_top`` (``--out build/so_top_timing``), and
``make NUM_CORES=4 correlation LANE_SIGNOFF=build/so_lane_timing TOP_SIGNOFF=build/so_top_timing``.
The correlation was also run once on the layouts and sign-off reports of runs/r10, before the rebuild.

Until now the flow extracted with the platform's rules and timed both corners on that one
extraction, while sign-off times the slow corner with 1.12 times the capacitance and the fast corner
with 0.88 times. The top kept 0.5 ns of setup margin after routing to cover the difference. Each
corner now has its own copy of the rules (Timing constraints, section Parasitics). One session
on the routed partition showed the scaling at work, with the platform's rules and then the slow copy::

   nominal u_read.head[18]:  Wire capacitance: 0.0870589
   slow u_read.head[18]:     Wire capacitance: 0.0975060
   SPEF totals, 27,145 nets: slow / nominal 1.1200, by net 1.11999 to 1.12001

The partition came out as before. Its repair after routing undid every round, in this run as in
runs/r10, and sign-off read the same slacks to the picosecond. Its Liberty views still changed,
because they are now timed on each corner's rules, so the top was synthesized, placed and given its
tree again. That top stopped at global route::

   FLOW-ERROR: setup slack at slow is -1.504402 ns on the global routes, below -0.4 ns

Repair on the global routes had left slow setup at +0.099 ns. After the hold buffers, legalization
and the incremental global route, one net of the bridge's read path (``_15063_/Y``, an
``sg13g2_nand2_1``) went round by the die's east edge to a load 190 um away and carried 0.23 pF.
The top was therefore taken on from the global route of runs/r10, with the new partition views from
detailed route on. The stage stamp of that global route no longer matches its inputs, so a plain
``make`` would route the top from its new tree again and stop there.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/r10
     - this run
   * - ``dte_lane`` setup, slow, sign-off (ns)
     - +0.120
     - +0.120
   * - ``dte_lane`` hold, sign-off (ns)
     - +0.038
     - +0.038
   * - ``dte_top`` setup, slow, sign-off (ns)
     - +0.223
     - +0.306
   * - ``dte_top`` hold, sign-off (ns)
     - +0.061
     - +0.095
   * - ``dte_lane`` setup, slow / hold, fast, flow (ns)
     - +0.136 / +0.051
     - +0.123 / +0.048
   * - ``dte_top`` setup, slow / hold, fast, flow (ns)
     - +0.335 / +0.085
     - +0.342 / +0.096
   * - flat setup, functional, slow / hold, fast (ns)
     - +0.351 / +0.073
     - +0.265 / +0.048

The flow's figures of runs/r10 were timed on the platform's rules at both corners, those of this run
on each corner's own. The residuals of the 20 worst endpoints were:

.. list-table:: flow less sign-off (ns): worst / mean / least
   :header-rows: 1

   * - level and check
     - layouts of runs/r10
     - this run
   * - ``dte_lane`` setup, slow
     - +0.006 / +0.002 / -0.005
     - +0.006 / +0.002 / -0.005
   * - ``dte_lane`` hold, fast
     - +0.011 / +0.008 / +0.006
     - +0.011 / +0.008 / +0.006
   * - ``dte_top`` setup, slow
     - +0.034 / -0.107 / -0.199
     - +0.036 / -0.072 / -0.124
   * - ``dte_top`` hold, fast
     - +0.005 / +0.002 / -0.001
     - +0.017 / +0.002 / -0.006

At the top the flow now reads the long paths worse than sign-off, not better. Sign-off's own
extraction gives 3% less wire capacitance than the router's in total, with about four times the
resistance. Only the partitions' ``core_rst_n`` pins read better in the flow, by up to 0.036 ns.
The margins after routing were left as they were in this run. The next commit sets them from the
worst residuals, 0.05 ns in the partition and 0.1 ns at the top.

Flat timing reads each corner's SPEF now. It misses four budgets of the clock plan at slow, the
three of ``signoff/pending`` and the spread of ``core_clk`` inside a partition (0.315 ns against
0.3 ns), and meets every limit.

Not run: the whole sign-off of either level (only its timing checks), the flat timing faults, and
the top's route from its new global route, which stops as above.
