Clock plan budgets
==================

Runs: ``make NUM_CORES=8 lane-gds lane-abstract top-gds`` and ``make flat-timing`` at commit 6a44c66, and
again for the top at the next commit, which sizes the lane clock delay chains. Figures are flat timing at
the slow corner unless a fast one is named.

After runs/r10 three budgets of the clock plan were missed while every limit was met. We read the trees
of both levels to find out why.

Lane clock insertion
--------------------

The partition's ``lane_clk`` tree had 11 levels for 590 sinks in a 440 um square at the west end, with a
chain of five single-fanout buffers behind the root. The tree builder's log said why: it had let the lane
clock's tree end up to 0.33 ns later than it could, to spare hold cells on the paths into ``core_clk``.
Those crossings were padded for ``core_clk`` 0.8 ns after ``lane_clk`` in shift mode, on top of
``core_clk``'s own 1.6 to 1.7 ns in the partition, so every nanosecond that the lane tree waited saved
delay cells. The wider core of runs/r10 lengthened ``core_clk``'s tree, and the lane tree followed it
from 1.22 to 1.69 ns. The lane clock was late by design of the builder, not by its load.

The padding was that wide because the lane clocks went straight up the west margin (0.20 to 0.56 ns)
while ``core_clk`` took 0.98 to 1.04 ns up the east strip. The top now puts a chain of buffers in front of
each partition's ``lane_clk`` pin, each sized to bring the lane clock to the partition together with
``core_clk`` (one to five ``sg13g2_buf_*`` per lane). The partition is padded for 0.4 ns either way, its
tree no longer waits, and it has six levels.

``core_clk`` in the partition
-----------------------------

The synthesis constraints are the partition's flow SDC, so the new padding gave a slightly different
netlist (20,910 cells against 20,936). On that netlist the tree builder kept to buffers alone and said
that this added 18% to the tree's latency: ``core_clk`` reached 1.96 to 2.27 ns, over its 2.2 ns budget.
Listing inverters among the tree's cells took it back to 1.54 to 1.87 ns.

Spine and overall spread
------------------------

In runs/r10 the top's spine reached the partition pins through two ``sg13g2_inv_4`` that drove 512 and
442 um of wire, for 0.98 to 1.04 ns. The top's tree balances its own registers to the partition pins plus
the partition's clock tree path from its timing view, which was 1.75 ns at the slow corner. The top's
registers then sat at 2.60 to 3.05 ns, later than most of the partitions' sinks, and the overall spread
was 0.486 ns.

With the new partition views (1.66 ns of clock tree path) the top's tree builder sized those two stages as
``sg13g2_inv_16``. The spine takes 0.79 to 0.82 ns, and the top's registers sit at 2.25 to 2.60 ns,
between the partitions' earliest and latest sinks. We did not force the spine's cells. Flat timing judges
the spine in every build, so a rebuild that gives a slower spine fails there.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - budget or limit
     - runs/r10
     - now
   * - ``core_clk`` top pin to partition pins (ns)
     - 1.0
     - 0.98 to 1.04
     - 0.79 to 0.82
   * - ``core_clk`` in a partition (ns)
     - 2.2
     - 1.86 to 1.88
     - 1.77 to 1.79
   * - ``core_clk`` overall spread (ns)
     - 0.45
     - 0.486
     - 0.275
   * - ``core_clk`` insertion / skew with OCV (ns)
     - 5.1 / 0.8
     - 3.05 / 0.674
     - 2.60 / 0.453
   * - ``core_clk`` skew with OCV / spread in a partition (ns)
     - 0.6 / 0.3
     - 0.394 / 0.289
     - 0.345 / 0.234
   * - lane clock in a partition / skew (ns)
     - 1.5 / 0.5
     - 1.69 / 0.245
     - 1.17 / 0.244
   * - shift offset at the partition pins, slow (ns)
     - padding with 0.2 to spare
     - 0.47 to 0.78 of 0 to 0.8
     - -0.15 to 0.11 of -0.4 to 0.4
   * - shift offset, fast (ns)
     -
     - 0.18 to 0.31
     - -0.06 to 0.05
   * - shift crossing hold, slow / fast (ns)
     - 0
     - 0.876 / 0.335
     - 1.093 / 0.462
   * - Gray buses, worst delay / skew (ns)
     - 6.0 / 1.0
     - 2.71 / 0.65
     - 2.60 / 0.79
   * - setup, functional / shift (ns)
     - 0
     - 0.351 / 1.821
     - 0.433 / 2.071
   * - hold, fast (ns)
     - 0
     - 0.073
     - 0.105

The offset figures take the late arrival of one clock against the early arrival of the other, so they
include the 5% derates. The worst partition keeps 0.253 ns to the end of its padding at the slow corner
and 0.338 ns at the fast one. Flat timing now fails when that margin falls under 0.2 ns.

The Gray write buses' skew rose from 0.65 to 0.79 ns against the 1.0 ns limit. The write pointer's bits
take hold cells for the shift offset, and the lane clock's shorter tree means more of them. This is the
thinnest clock figure left.

The partition fills 53.0% of its core when routed, against 52.9% before. These figures were timed on
one extraction for both corners, before the corner parasitics of runs/r12.

The whole sign-off of both levels ran on these layouts. Every check of the partition passed except
``record``, since its wire length came out 2% under the figure of runs/signoff.csv, and every check of
the top passed except ``levels``, which takes the partition's verdict::

   FAIL  record       16 of 17 items passed
           fail wire_length_um: 1.5641e+06, recorded as 1.5966e+06 (within 3.19e+04)
   SIGNOFF FAIL dte_top (not signed off): 30 passed; failed: levels

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``dte_lane``
     - ``dte_top``
   * - setup, slow (ns)
     - +0.070
     - +0.282
   * - hold (ns)
     - +0.069
     - +0.079
   * - power (mW)
     - 41.9
     - 177.0

The partition's setup slack fell from +0.120 to +0.070 ns, where the flow read +0.144 ns on its one
extraction. Its repair after routing kept 0.15 ns of margin on wires 12% lighter than sign-off's slow
corner. The corner parasitics of runs/r12 close that gap.
