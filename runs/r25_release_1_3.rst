Release 1.3
===========

Run: a clean clone of commit e558934 inside the project's folder, with an empty build folder, then
``make NUM_CORES=8 signoff RELEASE=1`` (32 min 34 s) and ``make handoff``. Both levels were synthesized
from ``rtl/`` and built to GDS, signed off under the release bars, and every own check ran after them.
The final DEFs of both levels are byte-identical with the main tree's build, whose ``make signoff
RECORD=1`` wrote ``runs/signoff.csv`` at 275bcff, and so are the pictures. CI (``.ci/run``, empty
``HOME``, ``NUM_CORES=4``) on another clean clone of e558934 beside the run: 12 passed in 18 min 34 s.

Verdicts::

   SIGNOFF FAIL dte_lane: 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL dte_top: 30 passed; failed: mutants, levels; not applicable: frozen, rebuilt

Every check but ``mutants`` passed at both levels, with both power goals (``goals``: 31.21 mW against
34.0, 136.44 mW against 147.0) and the record within 2 % of the main tree's figures. The top's
``levels`` fails because the partition's report does. Under the release bars the two rows of
``signoff/pending`` count as failures; in the main tree's run without them both levels were OPEN on
``mutants`` alone.

Mutants
-------

At each level the locked bench catches 24 of 30 drawn mutants, against a bar of 26. The control draws
pass (95 % and 100 %). Four survivors at each level are those of release 1.2.1's logic (the elastic
buffer's ``accept``, two records without reset and the deskew's held values). The other two::

   dte_lane  rtl/dte_history.sv:131: u_engine.u_history.cached[0] stuck at 0 in '!cached[path]'
   dte_lane  rtl/dte_history.sv:100: the value after 'cached[path] <= 1'b0;' stuck at 0 in 'cached[path] <= 1'b1;'
   dte_top   rtl/dte_hist_ram.sv:17: u_lane3.u_engine.u_history.bank_enable[1] stuck at 1 at pin B_MEN
   dte_top   rtl/dte_path_engine.sv:44: u_lane0.u_engine.tick_delay is never reset

The partition's two make every read of a path a full read, and the top's first only adds reads of one
bank. The words that come in are those the store already holds or taps that the fill mask zeroes, so no
output changes in any cycle, but sign-off's proof cuts the SRAMs out and cannot show it. In release
1.2.1 the top's draw at that place was an idle read, which the check sets aside. ``tick_delay`` without
its reset keeps a tick's schedule running through a core reset, which shows only if the reset is
shorter than the 12-cycle schedule; the specification's minimum core reset is 200 ns (24 cycles), and
every core reset of the locked bench lasts 100 ns or more. The unit bench of the
reuse fails on each of the partition's two (``path0_always_full``, ``flags_never_set``); no check of ours
can see the ``tick_delay`` one, since every legal reset flushes the schedule.

Own checks
----------

All passed: the reset check with its bad input; the history reuse unit bench (15 of 15) with its ten
bad inputs; scan shift of chains of 2,537 and 592 flops in the partition and 2,537, 592, 1,530 and 89 at
the top, at zero delay and timed at slow and fast, each with a short chain failing; the floorplan check
(26 and 28 items) and the top's 9 faults; the top's pins (318 of 318) and the moved-pin fault; flat
timing (430 items) and its 17 faults; the correlation and the timing model with their faults.
``make handoff`` listed 52 files at e558934 with no uncommitted changes.

Before and after
----------------

Release 1.2.1 from runs/r23, release 1.3 from this run; sign-off's figures unless another source is
named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - partition power (typical, workload run)
     - 42.54 mW
     - 31.21 mW
   * - of it history SRAMs
     - 18.06
     - 5.36
   * - flip-flops
     - 9.94
     - 10.69
   * - other logic
     - 10.32
     - 10.66
   * - clock network
     - 4.23
     - 4.50
   * - top power
     - 180.48 mW
     - 136.44 mW
   * - top flip-flops, logic, clock
     - 6.09, 0.66, 3.56 mW
     - 6.19, 0.63, 4.78 mW
   * - history reads per path and tick (``make history-reads``)
     - 4.00
     - 0.76 (0.87 from the first pop on)
   * - miss rate (slots with a full read)
     - every slot
     - 12.6 % in all, 0.16 % while the lanes run
   * - synthesized cells, partition and top
     - 20,877 and 9,499
     - 21,981 and 9,529
   * - placed cells, partition and top
     - 27,034 and 13,826
     - 29,056 and 13,604
   * - cell area, partition and top
     - 404,027 and 213,016 um2
     - 446,527 and 215,190 um2
   * - partition utilization
     - 53.09 %
     - 53.75 %
   * - partition width, east strip
     - 3649.92 um, 926.88 um
     - 3756.96 um, 819.84 um
   * - setup, slow, func and shift, partition
     - +0.120, +1.355 ns
     - +0.156, +1.409 ns
   * - setup, slow, func and shift, top
     - +0.330, +0.622 ns
     - +0.249, +0.593 ns
   * - hold, fast, func and shift, partition
     - +0.087, +0.072 ns
     - +0.066, +0.066 ns
   * - hold, fast, func and shift, top
     - +0.086, +0.086 ns
     - +0.108, +0.108 ns
   * - flat setup, hold, shift-mode reset recovery
     - +0.148, +0.082, +1.92 ns
     - +0.160, +0.083, +0.57 ns
   * - ``core_clk`` to partition pins, inside, overall
     - 0.90, 1.57, 2.56 ns
     - 0.94 to 0.98, 1.84, 2.82 ns
   * - ``core_clk`` spread, partition and overall
     - 0.277, 0.438 ns
     - 0.261, 0.301 ns
   * - lane clock inside a partition
     - 1.34 ns
     - 1.49 ns
   * - static IR drop, partition and top
     - 0.034 %, 0.268 %
     - 0.033 %, 0.200 %

The 1.2.1 clock figures were read with the platform's via resistance and those of 1.3 with sign-off's
(flat timing of 1.2.1's layouts with sign-off's values read 0.401 ns overall). The shift-mode
reset recovery drops to 0.57 ns because each partition's reset tree now crosses a wider partition on the
real via resistance, still within the 6.0 ns bound. The top's setup is thinner (+0.249 ns), on the table
reads from bank 1's data pins into the APB bridge's response register, since the banks now stand at the
north end of the strip and the bridge by the APB pins at the south.

Correlation
-----------

The twenty worst endpoints, flow less sign-off, worst, mean and least residual:

.. list-table::
   :header-rows: 1

   * - level, check
     - 1.2.1 (platform vias)
     - 1.3 (sign-off's vias)
   * - partition setup, slow
     - +0.001, -0.050, -0.066 ns
     - -0.005, -0.099, -0.140 ns
   * - partition hold, fast
     - +0.022, +0.005, -0.011 ns
     - +0.003, +0.000, -0.001 ns
   * - top setup, slow
     - +0.026, -0.129, -0.243 ns
     - -0.006, -0.057, -0.143 ns
   * - top hold, fast
     - +0.010, +0.004, -0.002 ns
     - +0.013, +0.003, -0.004 ns

The flow is no longer optimistic at setup. What remains at setup is the extractor's extra pin
capacitance, about 0.1 fF a pin, which makes the flow pessimistic.

Causes and fixes on the way
---------------------------

- A port buffer placed 450 um from ``lane_rst_n`` drew the repair into a 20-buffer chain, and the
  partition's view gave the pin a 1.58 ns setup arc that the top's 1.2 ns bound could not meet (global
  route guard, -0.82 ns). The lane reset's test multiplexers now join the west region and the buffer
  stands at its pin in its loads' region; the arc is -0.42 ns.
- With sign-off's via resistance, flat timing read the partition's ``core_clk`` spread at 0.46 ns: the
  history banks' clock pins, moved one buffer up the tree, came 0.2 to 0.4 ns early. They now stay where
  the tree builder balances them, and the read registers keep +0.4 ns of setup at slow.
- The top's tree put buf_4 and inv_4 cells into its spine, and the partition pins came at 1.15 to
  1.21 ns against 1.0; with sizes 8 and 16 alone they come at 0.94 to 0.98 ns.
- The partition's core_clk chain ended at its west end, 3.7 mm from ``scan_out[0]``, and flat setup to
  the top's ``scan_out[6]`` missed by 0.045 ns; each chain's last band now runs toward its scan output.

After the run, ``make drc-extra`` on the main tree's build of the same layouts ran the kit's extra
rules over the top in 708 s and passed with no marker; release 1.2.1's two markers at the partition's
black-box edge are gone. Not run: the partition's unit benches of earlier releases (``tests/unit/path_engine_tb.sv``, ``top_unit_tb.sv``), which no
target runs.
