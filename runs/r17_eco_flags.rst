ECO of the saturation flags
===========================

Run: ``make NUM_CORES=8 eco-gds`` and the ECO level's whole sign-off, ``signoff run
signoff/dte_top_eco1.toml``, in the main tree at commit c6fd1b8 (the ECO stage as landed in 02ef074,
the bench of c6fd1b8), on release 1.0's routed top as its start. Release 1.0's two levels were signed off
again on the same build first, since the bench had changed (the exact ``TICK_COUNT`` check)::

   SIGNOFF PASS dte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dte_top_eco1: 33 passed; not applicable: rebuilt

The ECO's own checks passed on its top::

   reset check: clean design passed, bad input failed
   scan check: top chains of 2120, 590, 1494 and 89 flops shift in build/dte_top_eco1/6_final.v, a short chain fails
   dte_top: 24 passed, 0 failed
   flat timing: 430 passed, 0 failed

What the ECO did
----------------

The stage opens ``build/dte_top/5_2_route.odb``, release 1.0's routed top before fill, and takes on a
target netlist: the patched RTL synthesized with the top's script (9,445 cells against 9,426), with the
start's scan flops and its chain order, the eight new flops stitched behind their neighbours. The
netlist change found that 45 of 9,173 register, block and port inputs get another signal, proved 744
nets of the start equal to nets of the target, and added 22 gates of the target and a few more to mend
two signals. In all, 41 cells came (the 8 flops among them) and 2 went, 13 pins of cells that stayed
changed nets, and 109 nets got other pins. The layout tool's own lines are in the tool notes
(``tools/README.rst``, section Log excerpts).

Every ``core_clk`` leaf beside the new flops had 8 sinks, the kit's fanout limit, so the stage added a
twin of three leaf buffers on their own branches (``eco_clkbuf_leaf_122``, ``_131`` and ``_60``), each
of which traces to the ``core_clk`` port through buffers and inverters alone. Capture registers 0 and 2
share the first, 1 and 3 the second, since the branch of registers 2 and 3 was full too, and the four
flags share the third. Ten pins of new cells that put a reset, ``scan_en`` or data net over the limit
moved to another net of the same buffer tree, and two data nets with no copy got a copy of their driver. The new cells were legalized into free sites with every
start cell locked, and the 111 nets on new cells were routed again. The router ended with 0 violations,
0 antenna violations and 0 wiring faults, and the flow read setup +0.107 ns at slow and hold +0.094 ns at
fast, so no repair ran. Fill, extraction and the GDS followed in the top's own final stage.

.. image:: ../doc/images/dte_top_eco1_east.png
   :width: 450

The picture is the east strip of the ECO top (``make eco-images``), with the 46 new cells in red: the
flags and their clock buffer beside the register file about 480 um north, and the capture registers
with their gates and two clock buffers among the combiner's output registers, 940 to 1,010 um north.

Sign-off's ``frozen`` check compared the final DEF with the start's::

   cells_added 46 (goal at most 60), cells_removed 2, cells_resized 0, cells_moved 0,
   nets_rerouted 144 (goal at most 300)

The two removed cells, ``_15003_`` and ``_15014_``, are gates of the read-data multiplexer of bits 16
and 17, which now carry flags too. They are listed under ``except`` with that reason.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure at the top
     - release 1.0 (runs/r16)
     - ECO (this run)
   * - setup, slow (ns)
     - +0.203
     - +0.203, the same port path; capture registers +0.210 to +0.566, flags +1.89 and more
   * - hold, fast (ns)
     - +0.095
     - +0.095; the new scan links +0.207 and more
   * - power, workload (mW)
     - 177.5
     - 177.6
   * - cell area (um2)
     - 207,550
     - 208,467
   * - wire length (um)
     - 1,159,450
     - 1,170,107
   * - placed cells
     - 13,365
     - 13,409
   * - flat timing, setup at slow (ns)
     - +0.172
     - +0.107, at ``tx_saturated[2]``
   * - scan chain 8
     - 1,486 flops
     - 1,494 flops
   * - mutants, control mutants
     - 86.7%, 95.0%
     - 86.7%, 95.0%
   * - coverage, lines and branches
     - 98.4%, 98.6%
     - 98.5%, 98.6%

Trials before the landed stage
------------------------------

The first netlist change was made against the synthesized netlist as it stands. It turned every one
of the 1,575 scan flops back into a plain flop, took out 272 buffers of the scan paths and cut the wires
of 3,793 nets, so the target now carries the start's scan. With the capture registers beside their
streams' strobe registers, 500 um from the saturation logic, and the new gates where the change put them,
the routed ECO read -0.69 ns at slow on ``tx_saturated[0]``: a new inverter and a 1x AND gate drove long
wires, and the new load slowed the old ``tx_data`` paths too. Repair then added 28 to 36 buffers and split
five of the start's tie cells. The landed stage puts each capture register beside its stream's I sign
register, moves every new gate to the median place of its nets, puts each new inverter beside its
driver and each gate that loads a new flop beside the flop, and gives a larger size to new gates whose
nets span more than 50 um. Those trials ran before the stage landed in 02ef074, all on the same start. The
goals were set before the first of them, from the trial of the netlist change alone (41 cells, 107 nets).

The ECO's first whole sign-off, on the bench of 6d733cc, failed ``gatesim``: every run from the all-ones
start stopped at 0 ns on "strobe during core reset", because the strobe registers keep their start value
until the reset synchronizer passes the reset at the first edge. The bench now judges strobes in reset
from that edge on (c6fd1b8), and the second run passed.

Not checked here
----------------

The kit's extra DRC rules run only in ``make eco-drc-extra``, whose result is recorded in runs/r18. The
new scan links were shifted without cell delays, as every scan check of the project is.
