Release 1.1
===========

Run: ``make NUM_CORES=8 signoff RELEASE=1``, then ``make handoff`` and ``make eco-drc-extra``, at commit
dd76e2a (release 1.1), on a clean clone inside the project's folder, with ``build/`` linked to an empty
folder. It synthesized and laid out both levels of release 1.0, applied the patches of ``eco/``, ran the
ECO on 1.0's routed top, wrote every level's views and pictures, ran the whole sign-off of ``dte_lane``,
``dte_top`` and ``dte_top_eco1`` with the release bars (``--release``, where nothing may be open), and
then every one of the project's own checks of the routed levels, the ECO top's among them::

   SIGNOFF PASS dte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dte_top_eco1: 33 passed; not applicable: rebuilt
   reset check: clean design passed, bad input failed
   scan check: chains of 2120 and 590 flops shift in build/dte_lane/6_final.v, a short chain fails
   scan check: top chains of 2120, 590, 1486 and 89 flops shift in build/dte_top/6_final.v, a short chain fails
   dte_lane: 21 passed, 0 failed
   dte_top: 24 passed, 0 failed
   floorplan faults of dte_top: 2 passed, 0 failed
   flat timing: 430 passed, 0 failed
   flat timing faults: 17 passed, 0 failed
   correlation faults: 4 passed, 0 failed
   timing model faults: 5 passed, 0 failed
   reset check: clean design passed, bad input failed
   scan check: top chains of 2120, 590, 1494 and 89 flops shift in build/dte_top_eco1/6_final.v, a short chain fails
   dte_top: 24 passed, 0 failed
   flat timing: 430 passed, 0 failed
   handoff manifest: build/handoff/manifest.tsv, 52 files at dd76e2a, no uncommitted changes

The last four check lines are the ECO top's: the reset check on the patched RTL, whose bad input takes
the capture registers' reset away, scan shift with chain 8 at 1,494 flops, the floorplan check and flat
timing. ``make signoff RELEASE=1`` took 27 minutes 37 seconds on 8 threads and ``make handoff`` 4
seconds. Each sign-off run also passed ``record``. The ECO level's ``frozen`` check kept pins, pin
order, outline and placement, and its goals held::

   cells_added 46 (at most 60), cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 144 (at most 300)

The layouts equal those of runs/r17 in the main tree: the final DEF of each level, the ECO's synthesized
and target netlists and the pictures came out byte for byte the same, so the ECO repeats exactly at 8
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dte_lane``
     - ``dte_top`` (1.0)
     - ``dte_top_eco1`` (1.1)
   * - setup, slow (ns)
     - +0.055
     - +0.203
     - +0.203
   * - hold (ns)
     - +0.079
     - +0.095
     - +0.095
   * - power (mW)
     - 41.9
     - 177.5
     - 177.6
   * - cells synthesized
     - 20,910
     - 9,426
     - 9,445
   * - placed cells
     - 27,128
     - 13,365
     - 13,409
   * - bench runs
     - 11 of 11
     - 11 of 11
     - 12 of 12
   * - mutants, control mutants
     - 86.7%, 95.0%
     - 86.7%, 100%
     - 86.7%, 100%
   * - coverage, lines and branches
     - 99.4%, 99.1%
     - 98.4%, 98.9%
     - 98.5%, 98.9%
   * - flat timing, setup slow and hold fast (ns)
     -
     - +0.172, +0.094
     - +0.107, +0.094
   * - Gray write skew, delay (ns)
     -
     - 0.800, 2.646
     - 0.800, 2.646
   * - ``core_clk`` insertion, skew with OCV (ns)
     -
     - 2.773, 0.550
     - 2.773, 0.550

The top's control mutants rose from 95.0% to 100%: mutant 107 of the APB bridge, which raises the request
while the previous acknowledge is still seen, now fails the ``apb`` run's back-to-back accesses. The
other survivors are those of release 1.0, with their reasons in ``tb/README.rst``.

The kit's extra DRC rules
-------------------------

``make eco-drc-extra`` runs the ECO level's sign-off DRC with the kit's extra rules turned on and four
times the tools' time-outs. On the release build it gave::

   PASS  drc          3 of 3 items passed, 596 s
           note: black boxes, not checked inside: dte_lane (passed in build/signoff/dte_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

It ran the deck's 862 rules in 10 minutes. The partition is checked at its own level, and the
release run of the partition leaves the extra rules out, as every release run of over 10,000 cells does.

The deck printed one marker of its own, which sign-off's ``drc`` item does not count: M5.d (Metal5 area
at least 0.144 um2) on a 0.29 x 0.20 um piece of Metal5 at (3729.0, 1991.6) um. The piece is the end of a
19.9 um Metal5 wire inside ``u_lane3``, which the partition's GDS holds whole (3.985 um2) on its way to
the ``seg_ramp[7]`` pin. Sign-off checks the top with the partition as a black box, and in the GDS that
it checks only the last 0.29 um of this wire, next to the pin, is left, which is smaller than the rule's
area. The partition's sign-off without the release bars runs the extra rules, and on this same partition
layout (the run before runs/r17 in the main tree) it found no M5.d marker. Release 1.0's top shows the same
marker at the same place in a run of the extra rules on its GDS, so the ECO added none. Nothing was
changed for it.

Not run
-------

Scan shift with cell delays. The top's flat timing and correlation checks of release 1.0 ran on 1.0's
top, and flat timing also on the ECO top; the correlation and timing-model comparisons were not repeated
on the ECO top, whose partition views and top flow are 1.0's.
