Both levels with spare cells
============================

Run: ``make NUM_CORES=8 signoff RECORD=1`` in the main tree at commit d68f5a4 (with the Makefile's
``RECORD`` option of the next commit, which changes no result), after the trial of runs/r19. It builds the partition with 12 spare groups and the top with 16, with 1.1's flags in the RTL
and the partition's new segment-input budget, signs off both levels and runs every own check. The
figures were recorded to ``runs/signoff.csv``. The first builds with spares missed several targets, and
each miss was traced to its cause before the next build. Those builds ran in scratch copies of the tree,
one change at a time, and only the changes below landed.

What the first builds showed
----------------------------

**A read-data net round table bank 1.** With the top's groups at sixths of the east strip, one net of the
register file's read multiplexer (``_14863_`` to ``_14865_``, from above table bank 1 to the loader band
below it) was routed round the east end of the bank: 1,328 um of wire for 340 um between its pins, 162 fF
on a ``nand3_1``. At global route the channel west of the bank already wanted 29 tracks where 20 were free,
and the detailed router took this net round the other end. Sign-off read setup -0.172 ns there. The groups now stand at quarter
steps of the strip, off the strip's west end where the lane ports and the wires round the bank meet, and
the same netlist then met setup at +0.251 ns.

**The lane reset stages.** The reset block has no region of its own, and its ``lane_clk`` synchronizer
moved east in one layout, 1.94 ns of buffered wire from the ``lane_rst_n`` pin against 1.24 ns before.
The partition's view then gave ``lane_rst_n`` a setup time of 1.16 ns against 0.57 ns, and the top's path
from its pin, held to 1.2 ns, stopped the top's guard at global route at -0.445 ns. The ``lane_clk``
stages of the reset block now stand in the west end with the receiver, and the ``core_clk`` stages with
the east port registers beside ``core_rst_n``. Held in the west alone, the ``core_clk`` stages had
followed them, and ``core_rst_n`` crossed the partition twice on its way to the port registers
(sign-off setup +0.007 ns on those reset paths).

**The top's placement density.** At 0.6 the top's guard at global route stopped at -1.47 ns, on the read
multiplexer again, after the repair at global route had legalized its cells into long nets beside the
banks. A build with the guard turned off ended at +0.202 ns, so the layout could close, but the guard was
right to stop a global route that far off. At 0.55 the global route kept within the guard and the top
signed off at +0.232 ns.

**The partition's clock tree.** Flat timing failed 28 items: ``core_clk`` took 1.26 ns to the partition
pins (budget 1.0), 2.41 ns inside (budget 2.2), and the overall skew with OCV was 0.877 ns against the
0.8 ns limit. The partition's tree averaged 2.23 ns against 1.75 ns in release 1.1. Its trunk was built of
``inv_2`` and ``inv_4`` cells where release 1.1 had ``inv_8`` and ``inv_16``. The spare flops were not the
cause: with them taken off the clock net while the tree was built, and put on the nearest leaves
afterwards, the tree still came to 1.91 ns, and the trunk's sizes changed from layout to layout. With
sizes 8 and 16 alone in the builder's list, ``core_clk`` came to 1.55 ns, but the builder then held
``lane_clk`` back by 0.5 ns (to 1.86 ns, over its 1.5 ns budget) to spare hold cells on the crossings
into ``core_clk``. With no tree waiting for another, the crossings take hold cells instead, and both
trees meet their budgets with the spare flops as ordinary sinks.

Results
-------

Both whole sign-off runs passed, with the figures written to ``runs/signoff.csv`` (so ``record`` was
not applicable), and every own check after them::

   SIGNOFF PASS dte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dte_top: 31 passed; not applicable: frozen, rebuilt, record
   reset check: clean design passed, bad input failed
   scan check: chains of 2142 and 592 flops shift in build/dte_lane/6_final.v, a short chain fails
   scan check: top chains of 2142, 592, 1526 and 89 flops shift in build/dte_top/6_final.v, a short chain fails
   timed scan check (slow) and (fast): the same chains, partition and top, a short chain fails
   dte_lane: 26 passed, 0 failed          (floorplan check, routed)
   dte_top: 28 passed, 0 failed
   floorplan faults of dte_top: 8 passed, 0 failed
   flat timing: 430 passed, 0 failed
   flat timing faults: 17 passed, 0 failed
   correlation faults: 4 passed, 0 failed
   timing model faults: 5 passed, 0 failed

The partition's worst setup path is now ``dsk_drop`` into its port register, +0.120 ns at sign-off.
Before, it was ``seg_phase_rate[31]`` into ``seg_phase_rate_q[31]``, +0.055 ns, two hold buffers deep. With
the segment inputs at 0.1 to 4.0 ns the partition has 3.9 ns from their pins, and none of them is among the
worst paths. The ``core_clk`` ports of the partition now refer to ``spare_03_flop0/CLK`` in sign-off, the
register nearest the mean arrival, which a spare flop can be as well as any other.

The timed scan shift found no timing-check violation at either corner. At the slow corner the partition's
``scan_out[0]`` and ``scan_out[1]`` change 2.18 to 2.20 ns and 2.77 to 2.90 ns after the clock edge, and
the top's chain 8 reaches its pin 3.98 to 4.13 ns after it.

The flow against sign-off (``make correlation``), worst residual of the 20 worst endpoints, flow less
sign-off: partition setup +0.001 ns and hold +0.022 ns, top setup +0.026 ns and hold +0.010 ns, each
within the repair margins (0.05 ns in the partition, 0.1 ns at the top). The partition's timing view
agrees with flat timing within 0.006 ns at every pin.

Before and after
----------------

Release 1.1 is runs/r18, its partition and its ECO top. Spares are left out of the area, cell and
utilization rows of 1.2 and given on their own.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r18)
     - 1.2 (this run)
     - cause where worse
   * - partition setup, sign-off
     - +0.055 ns
     - +0.120 ns
     -
   * - partition hold, sign-off
     - +0.079 ns
     - +0.072 ns
     - another worst path, repaired to the flow's 0.05 ns margin like 1.1's: a shift-mode crossing into
       ``u_read.head``, where 1.1's worst was a segment input, whose hold buffers went with the new budget
   * - top setup, sign-off
     - +0.203 ns
     - +0.330 ns
     -
   * - top hold, sign-off
     - +0.095 ns
     - +0.086 ns
     - a new placement; the worst path, APB write data into table bank 0, is repaired to the flow's
       0.05 ns margin like the 1.1 worst
   * - flat setup, slow
     - +0.107 ns
     - +0.148 ns
     -
   * - flat hold, fast
     - +0.094 ns
     - +0.082 ns
     - ``u_read.head[2]`` into history bank 0's write data, inside the partition, repaired to the
       0.05 ns margin that the flow keeps into the SRAMs; 1.1's flat worst was a table bank's data
   * - shift-mode reset recovery, flat
     - 0.80 ns
     - 1.92 ns
     -
   * - ``core_clk`` insertion, flat
     - 2.77 ns
     - 2.56 ns
     -
   * - ``core_clk`` to the partition pins / inside, flat
     - 0.83 / 1.86 ns
     - 0.90 / 1.57 ns
     - the top's tree reaches the groups in the west and south margins and now ends 0.07 ns later at the
       partition pins, within the 1.0 ns budget
   * - ``core_clk`` skew with OCV, flat, overall / in a partition
     - 0.550 / 0.357 ns
     - 0.597 / 0.336 ns
     - the top's own tree is spread wider (0.153 ns at the top's sign-off against 0.094 ns), its latest
       sinks the deskew controller's registers; within the builder's 0.2 ns bound and the 0.8 ns limit
   * - lane clock insertion, flat
     - 1.22 ns
     - 1.34 ns
     - the tree is built of sizes 8 and 16 alone, in coarser steps; within the 1.5 ns budget
   * - Gray pointer skew / delay, slow
     - 0.80 / 2.65 ns
     - 0.59 / 1.94 ns
     -
   * - static IR drop, partition / top
     - 0.036 / 0.264%
     - 0.034 / 0.268%
     - the top draws 2.9 mW more, most of it in the four partitions
   * - power, partition / top
     - 41.9 / 177.6 mW
     - 42.5 / 180.5 mW
     - the partition's clock power rose from 3.73 to 4.23 mW with the stronger clock cells and the 24
       spare flops' clock pins
   * - partition cells, synthesized / placed without spares
     - 20,910 / 27,128
     - 20,877 / 26,854
     -
   * - top cells, synthesized / placed without spares
     - 9,445 / 13,409
     - 9,499 / 13,586
     - the top is synthesized and placed anew on the partition's new views, where 1.1 added 46 cells by ECO
   * - partition cell area without spares
     - 402,138 um2
     - 401,175 um2
     -
   * - top cell area without spares
     - 208,467 um2
     - 209,213 um2
     - as for the top's cells
   * - partition utilization, routed, without / with spares
     - 53.0%
     - 52.9% / 53.1%
     -
   * - spare groups, cells, area
     - none
     - partition 12, 180 cells, 2,852 um2; top 16, 240 cells, 3,803 um2
     -
   * - chains
     - 2120, 590; top 8: 1494, top 9: 89
     - 2142, 592; top 8: 1526, top 9: 89
     - 24 spare flops in the partition and 32 at the top
