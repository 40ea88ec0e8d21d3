Top sign-off on the signed-off partition
========================================

Runs: ``make NUM_CORES=8 top-gds`` and ``signoff run signoff/dte_top.toml --record`` on the tree of
commits 2796d53 to 872cd69, with the partition of run 07 rebuilt first.

Two things changed before the top was run whole. The top's supply pins were whole TopMetal2 straps, so
the IR check fed the grid along its full length. They are now the last 10 um of each strap at the west
and east die edges (76 ends of VDD, 78 of VSS), where the package feeds the top, and the floorplan check
holds every supply pin to those edges. The kit's extra DRC rules are left out of the top's runs, as a
release run over 10,000 cells leaves them out, which brought the top's DRC from over 45 minutes to
about 6.

The first whole run failed one check of substance::

   FAIL  antenna  0 of 1 items passed
         fail nets: 1 nets break an antenna rule: g_link[3].u_link.seg_rate[22] on Metal4 at
         u_lane3/seg_rate[22] (ratio 830.98, at most 200.00)

The net runs 450 um up Metal4 along the partition's east edge into the partition pin, and the top's
diode for that pin joins it only through Metal5. The partition's abstract gives the pin's gate area on
Metal5 (``ANTENNAGATEAREA 0.1092 LAYER Metal5``), because inside the partition the pin reaches its
input buffer only through Metal5. The router's own check reads that layer and found nothing; the
sign-off check counts the gate on every layer. Rather than argue the reading, the partition now carries
a diode beside each of its 125 signal inputs, placed before global routing (``flow/dte_lane/antennas.tcl``),
which both checks accept. The other three failures were pending rows (levels, LVS inside the partition,
record) under which nothing failed any more, and they were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dte_lane`` (run 07)
     - ``dte_lane`` (diodes)
     - ``dte_top``
   * - verdict
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 30 checks
   * - setup, slow (ns)
     - +0.134
     - +0.145
     - +0.343
   * - hold, fast (ns)
     - +0.029
     - +0.065
     - +0.051
   * - power (mW)
     - 41.4
     - 41.6
     - 176.2
   * - static IR drop
     - 0.035%
     - 0.035%
     - 0.27% (3.2 mV), fed at the strap ends
   * - DRC, LVS
     - clean
     - clean
     - clean, the partition by its own run
   * - DRC time (s)
     - 1,142
     - 1,157
     - 319

Both runs wrote their figures to ``runs/signoff.csv``. Flat timing was run next (run 09) and changed
the reset constraints, so both levels were rebuilt and run whole again there.
