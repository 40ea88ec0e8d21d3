Release 1.2
===========

Run: ``make NUM_CORES=8 signoff RELEASE=1`` and then ``make handoff``, at commit 7c317ad (release 1.2),
on a clean clone inside the project's folder, with ``build/`` linked to an empty folder. It synthesized
and laid out both levels with their spare groups, wrote their views and pictures, ran the whole sign-off
of ``dte_lane`` and of ``dte_top`` with the release bars (``--release``, where nothing may be open), and
then every one of the project's own checks of the routed levels. It took 27 minutes 10 seconds. The
verdict lines and the lines of the own checks::

   SIGNOFF PASS dte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 32 passed; not applicable: frozen, rebuilt
   reset check: clean design passed, bad input failed
   scan check: chains of 2142 and 592 flops shift in build/dte_lane/6_final.v, a short chain fails
   scan check: top chains of 2142, 592, 1526 and 89 flops shift in build/dte_top/6_final.v, a short chain fails
   timed scan check (slow): chains of 2142 and 592 flops shift in build/dte_lane/6_final.v, a short chain fails
   timed scan check (fast): chains of 2142 and 592 flops shift in build/dte_lane/6_final.v, a short chain fails
   timed scan check (slow): top chains of 2142, 592, 1526 and 89 flops shift in build/dte_top/6_final.v, a short chain fails
   timed scan check (fast): top chains of 2142, 592, 1526 and 89 flops shift in build/dte_top/6_final.v, a short chain fails
   dte_lane: 26 passed, 0 failed
   dte_top: 28 passed, 0 failed
   floorplan faults of dte_top: 8 passed, 0 failed
   flat timing: 430 passed, 0 failed
   flat timing faults: 17 passed, 0 failed
   correlation faults: 4 passed, 0 failed
   timing model faults: 5 passed, 0 failed

``record`` passed at both levels against the figures that runs/r20 wrote. Both final DEFs are
byte-identical with those of runs/r20 in the main tree, and every sign-off figure is the same but for the
bench's run time (33 and 34 s against 29 and 32 s, since CI ran beside it). The figures of runs/r20 are
therefore this run's too, and its before-and-after table against release 1.1 holds unchanged. Its main
rows:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r18)
     - 1.2 (r21)
   * - partition setup / hold, sign-off
     - +0.055 / +0.079 ns
     - +0.120 / +0.072 ns
   * - top setup / hold, sign-off
     - +0.203 / +0.095 ns
     - +0.330 / +0.086 ns
   * - flat setup / hold
     - +0.107 / +0.094 ns
     - +0.148 / +0.082 ns
   * - partition's worst setup path
     - ``seg_phase_rate[31]`` into its port register
     - ``dsk_drop`` into its port register
   * - Gray pointer skew, slow
     - 0.80 ns
     - 0.59 ns
   * - shift-mode reset recovery, flat
     - 0.80 ns
     - 1.92 ns
   * - ``core_clk`` skew with OCV, flat, overall
     - 0.550 ns
     - 0.597 ns
   * - static IR drop, top
     - 0.264%
     - 0.268%
   * - power, top with the partitions
     - 177.6 mW
     - 180.5 mW
   * - partition cells placed, without spares / spares
     - 27,128 / none
     - 26,854 / 180
   * - top cells placed, without spares / spares
     - 13,409 / none
     - 13,586 / 240
   * - partition utilization, routed, without / with spares
     - 53.0%
     - 52.9% / 53.1%
   * - chains: partition 0 and 1, top 8 and 9
     - 2120, 590, 1494, 89
     - 2142, 592, 1526, 89

The hand-off collected 52 files: both levels' GDS, LEF, netlist, Liberty and SPEF at the three corners,
the SDC of both modes, the 28 RTL files and the two flat tables, with ``manifest.tsv`` naming commit
7c317ad and no uncommitted change.

CI (``.ci/run`` with an empty ``HOME``) passed on another clean clone of 7c317ad at ``NUM_CORES=4``,
beside this run: 11 passed, 0 failed, in 15 minutes 31 seconds. It passed again on a clean clone of
cfcf4c3, after the records of this run had landed: 11 passed, 0 failed, in 13 minutes 18 seconds.

The kit's extra DRC rules, which a release run of the top's size leaves out, ran apart on the main
tree's top, whose final DEF is byte-identical with this run's (``make NUM_CORES=8 drc-extra`` at commit
21452f7, 12 minutes 32 seconds)::

   PASS  drc          3 of 3 items passed, 748 s
           note: black boxes, not checked inside: dte_lane (passed in .../signoff/dte_lane/report.json)

The deck ran 862 rules. It left two markers of rule M4.d, each a 0.20 x 0.52 um piece of Metal4 at
x 80.54 to 80.74 um, 0.38 um inside the west edge of ``u_lane1`` (y 767.2 um) and ``u_lane3``
(y 1916.3 um). They are pieces of partition wires cut where sign-off's black box of the partition ends,
as the one marker of release 1.1's run was (runs/r18), and sign-off does not count them. The partition's
own run, with the extra rules, is clean.

Left out of the run: the metal-only change that is to use the spares, which is the next release's.
