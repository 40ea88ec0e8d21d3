Trial of the history's tap reuse
================================

Runs: the partition and then the top, each synthesized and built to GDS in a scratch build folder
(``make BUILD=<folder> lane-gds lane-abstract top-gds``, 8 threads), with sign-off's ``slack``,
``clocks``, ``power`` and ``electrical`` checks on each routed trial partition in a folder of its own
(``build/signoff/t13_lane``, ``t13_lane_b``, ``t13_lane_c``). The RTL of the three partition trials was
that of commit de9e2cb (tap reuse alone), de9e2cb with each SRAM port enabled on its MEN pin alone, and
commit 33481c8 (reads of masked taps skipped as well), all at a core of 3,726.72 um. The read counts
come from ``make history-reads`` at 33481c8, a monitor that runs beside the bench's workload run and
counts every bank enable at a clock edge. The locked bench itself was not touched.

Reads
-----

The workload run is 4,075 ticks, of which 508 come before the first release, while the lanes pop
nothing. Lane 0 (the others are within 6 %):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - tap reuse (de9e2cb)
     - and masked taps skipped (33481c8)
   * - reads of one bank
     - 16,298
     - about 5,616
     - 3,105 to 3,109
   * - reads per path and tick
     - 4.000
     - 1.378
     - 0.763
   * - the same, from the first pop on
     - 3.999
     - 1.005
     - 0.871

Of 16,298 slots, 2,055 are misses (12.6 %): 2,028 after a tick without a pop, 13 after a write-back
that moved the integer delay, 5 births, 5 commits at a tick edge and 4 after reset, with none
unexplained. From the first pop on the miss rate is 0.16 % (23 of 14,266). With reuse alone the
ticks before the release still read all four banks, which is where most of the remaining reads went;
skipping every bank whose tap the fill mask zeroes leaves 3,935 slots of lane 0 with no read at all.

Power estimate, four banks of one partition, 36.0 pJ per read and 42.3 pJ per write at typical, one
tick in four cycles of 122.88 MHz (30.72 MHz):

- release 1.2.1: 16 reads a tick, 16 x 30.72 MHz x 36.0 pJ = 17.7 mW, and one write a tick,
  30.72 MHz x 42.3 pJ = 1.30 mW. Sign-off measured 18.06 mW for the four SRAMs, about 16.8 mW of it
  reads.
- tap reuse alone: the reads scale by 22,462 / 65,192 = 0.345, 16.8 x 0.345 = 5.8 mW, with the writes
  7.1 mW, 11.0 mW saved.
- masked taps skipped too: 12,027 / 65,192 = 0.184, 3.1 mW of reads and 4.4 mW in all.

The stores add 384 flip-flops a partition, loaded once a tick, and their clock gates.

Sign-off's power of the routed trial partitions
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - power
     - SRAMs
     - flip-flops
     - other logic
     - clock
   * - release 1.2.1 (runs/r23)
     - 42.54 mW
     - 18.06
     - 9.94
     - 10.32
     - 4.23
   * - a, tap reuse, WEN and REN following MEN
     - 28.38
     - 2.55
     - 10.73
     - 10.56
     - 4.54
   * - b, each port enabled on MEN alone
     - 34.02
     - 8.06
     - 10.80
     - 10.58
     - 4.58
   * - c, and masked taps skipped
     - 31.02
     - 5.36
     - 10.59
     - 10.60
     - 4.47

Trial a's SRAM figure is too low. The activity file gives ``B_MEN`` and ``B_REN`` the same duty (0.343),
since one net drives both, but the power analysis takes the state probabilities of pins as
independent, so the read's ``B_MEN & B_REN`` state counted 0.343 squared, a third of the real reads. At
release 1.2.1 the duty was 0.997, so the reads were counted in full, but the writes (``A_MEN`` and
``A_WEN`` at 0.062) counted at 0.062 squared, about 1.2 mW short. Tying ``A_WEN`` and ``B_REN`` high, with
``MEN`` alone enabling each port, makes the counted state the real one (trial b). Tap reuse alone then
lands at 34.02 mW, just over the 34.0 mW goal, which is the reason for the second step: a lane that
does not run reads nothing at all (trial c), 31.02 mW.

Timing and area of the trial
----------------------------

Trial c, sign-off's own figures:

- ``B_MEN`` from the registered bank enables: setup +5.44 ns at slow, hold +0.118 ns at fast, in both
  modes. ``B_REN`` and ``A_WEN`` are tied, so they have no arc to meet.
- the bank enables' own D pins, formed a cycle ahead: setup +1.28 ns at slow.
- the tap-order stage, from the SRAM pin registers through the store select into the interpolator:
  setup +2.86 ns at slow; the stores' D pins +3.94 ns.
- partition setup +0.240 ns and hold +0.055 ns, with ``clocks`` and ``electrical`` passing.

Synthesis gave 21,962 cells against 20,877 (+25,500 um2 of cell area before the scan swap). Placed at
3,726.72 um the partition was at 53 %, and routed at 53.8 %. With sign-off's via resistance in the
timing views and the partition's reset-pin repair (runs/r25) the routed area grew to 1,046,500 um2,
54.0 % at that width, so the core was widened to 3,741.60 um (53.6 %), 107.04 um more than release
1.2.1's, leaving the top's east strip 819.84 um wide.

The top on the wider partition
------------------------------

With the table banks at the south end of the east strip, as in release 1.2.1, the trial top stopped
in global routing::

   [WARNING GRT-1285] 494 nets must cross the edge of the area from (86.4, 0.0) to (4657.0, 331.2) um,
   but at these settings the router counts 387 tracks across it, so the route can't finish.

The strip beside the banks shrank from 71 um on each side to 25 um. Partition 0's 166 east pins
(partition 0 spans y = 57 to 339 um there) face the banks across that gap, and the APB pins below bank
0 and the loader between the banks need the same channels. At the north end the banks face the upper
half of partition 3, which holds its history SRAMs and no pins, while partition 0's ports, the APB
pins and the lane sums' routes to the combiner keep the whole width of the strip. Placed there, the
trial top routed with setup +0.112 ns and hold +0.091 ns in the flow's final report, and the routed
picture shows the top's logic along the partitions' east edges and the combiner at the east pins,
with the banks and the loader band at the top right.

What was not run in the trial: sign-off's bench, mutants, coverage, gate-level simulation, DRC and
LVS, which the full runs of runs/r25 make.
