Flat timing and the shared reset bound
======================================

Runs: ``make flat-timing`` on the routed levels of run 08 (commit 1671da1), then, after the fix,
``make NUM_CORES=8 lane-gds lane-abstract top-gds``, ``make flat-timing flat-faults`` and the whole
sign-off of both levels (``signoff run signoff/dte_lane.toml --record``, then ``dte_top``) at commit
f1e7158.

Flat timing links both routed netlists, each partition with its SPEF under its instance, and times
both modes at the slow and the fast corner (``doc/constraints.rst``, section Flat timing). On the
layout of run 08 every item passed but one group, the reset pins in the shift mode at the slow corner::

   Startpoint: core_rst_n (input port)
   Endpoint: u_lane3/sts_frame_err$_DFF_PP0_ (recovery check against rising-edge clock core_clk)
      2.07 ^ u_lane3/input2701/X (sg13g2_buf_8)        top wire to the partition pin
      3.54 ^ u_lane3/_19832_/X (sg13g2_mux2_2)         test-mode bypass of the reset synchronizer
      6.67 ^ u_lane3/sts_frame_err$_DFF_PP0_/RESET_B   data arrival time
      6.00   max_delay
     -0.88   slack (VIOLATED)

171 recovery checks failed, and one D pin by 0.09 ns. With ``test_mode`` at 1 the reset pins reach the
flip-flops through the bypass multiplexers, so the top's wire and the partition's reset tree run in
series. Each level met its own 6.0 ns bound. The core reset enters the partition at its east edge, is
released at a third of its length and runs back to the east end, about 4.6 ns inside.

The bound is now shared: ``set_max_delay 1.2`` from the top's reset pins to the partitions' reset pins,
and 4.8 ns from the partition's reset pins, in the flow, functional and shift SDCs of both levels. A
trial at 4.4 ns in the partition missed by 0.18 ns, so 4.8 ns it is. The partition's outline, which
the floorplan sizes from the synthesized area, moved from 3570.72 to 3580.32 um wide with the new
netlist. It is now held at that size in the floorplan script, which rebuilt an identical layout.

.. list-table::
   :header-rows: 1

   * - figure (flat, slow unless noted)
     - run 08 layout
     - commit f1e7158
   * - shift setup, reset pins (ns)
     - -0.878 (171 endpoints)
     - +1.536
   * - shift setup, data (ns)
     - -0.090
     - +1.297
   * - functional setup (ns)
     - +0.507
     - +0.171
   * - hold, fast (ns)
     - +0.059
     - +0.063
   * - shift crossing hold, slow / fast (ns)
     - +0.927 / +0.378
     - +1.148 / +0.459
   * - ``core_clk`` offset after the lane clocks at the partition pins, slow / fast (ns)
     - 0.22 to 0.56 / 0.09 to 0.24
     - 0.25 to 0.60 / 0.11 to 0.25
   * - Gray buses, worst delay / skew (ns)
     - 3.17 / 0.62
     - 3.32 / 0.60
   * - ``core_clk`` insertion / skew with OCV, overall (ns)
     - 2.41 / 0.458
     - 2.61 / 0.599
   * - ``core_clk`` skew with OCV / spread in a partition (ns)
     - 0.301 / 0.212
     - 0.442 / 0.355
   * - lane clock insertion / skew (ns)
     - 1.26 / 0.250
     - 1.22 / 0.195

The rebuilt partition's clock tree is worse than run 08's: its history banks, clocked one tree level
early on purpose, now come 0.3 ns ahead of the flip-flops (1.53 to 1.60 ns against 1.69 to 1.91 ns). The
skew limits with OCV are met, but the partition's spread misses the clock plan's 0.3 ns budget, and it
stands in ``signoff/pending``. The partition's setup slack fell from +0.145 to +0.046 ns.

The whole sign-off runs at commit f1e7158::

   SIGNOFF PASS dte_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``dte_lane``
     - ``dte_top``
   * - setup, slow (ns)
     - +0.046
     - +0.054
   * - hold (ns)
     - +0.063
     - +0.051
   * - power (mW)
     - 41.6
     - 175.9
   * - static IR drop
     - 0.035%
     - 0.27% (3.2 mV)
   * - coverage, lines / branches
     - 99.4% / 96.6%
     - 98.4% / 97.2%
   * - mutants killed, all / control
     - 86.7% / 85.0%
     - 86.7% / 85.0%
   * - outline (um)
     - 3580.32 x 536.76
     - 4656.96 x 2328.48

The flat check also passed its 11 faults. Not seen failing are its checks that a tree has at least one
sink, the reset hold groups and a missing header line of its figures file.
