Trial of the spare cells' form
==============================

Run: ``make NUM_CORES=4 spare-trial`` in the main tree at commit d68f5a4. The trial takes the
partition's synthesized netlist through the flow's floorplan with one spare group (``SPARE_GROUPS=1``),
then through the first global placement, the scan stitching and the rest of placement. Sign-off then
runs its early checks on the placed DEF and its logic checks on the placed netlist, from a copy of the
partition's configuration whose layout is the placed DEF (``build/trial/dte_lane``).

The group went in as physical instances of the floorplan script, the form that keeps the RTL free of
cells that no function uses. The floorplan script placed it at the receiver, with its flops on
``lane_clk`` and the lane domain's reset, and the stitcher put both flops on chain 1::

   spare: spare_00 in receiver at 359.52 143.64, 15 cells, clock lane_clk, reset _04055_, 21 tied inputs
   scan: chain 0 on core_clk, 2120 flops, bands of 41.58 um
   scan: chain 1 on lane_clk, 592 flops, bands of 79.38 um

The flow's constraint check at floorplan and after placement passed, since the spare flops are clocked
from the start. What each sign-off check said:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - ``lock``
     - 1 of 1
     -
   * - ``constrained``
     - 19 of 19
     - the spare flops are timed like the other registers of ``lane_clk``
   * - ``sdc``
     - 23 of 23
     -
   * - ``exceptions``
     - 3 of 3
     -
   * - ``placement``
     - not applicable
     - an early run judges only taps, and the kit needs none
   * - ``structure``
     - 6 of 6
     - open gate outputs and tied inputs raise no item, so no ``[[allow]]`` entry is needed
   * - ``equiv``
     - 6 of 6
     - compared with ``scan_en`` at 0, scan outputs left out, as for the partition without spares
   * - ``rtl``
     - 7 of 7
     - 282 of 9,440 compare points (the Farrow power registers) rest on random cycles, as before
   * - ``crossings``
     - 10 of 10
     - the spare flops' Q reaches only the scan path, which the check does not search
   * - ``gatesim``
     - 22 of 22
     - every bench run on the placed netlist

Both verdicts were SIGNOFF PARTIAL, as for any run with ``--only`` or ``--early``, with every check that
ran passing. No check needed a setting for the spares in either form, so the physical form stands, and
the whole build adds 12 groups in the partition and 16 at the top (runs/r20). The trial did not route
the partition, so the tree, the electrical checks and the chains at full length were left to the whole
build.
