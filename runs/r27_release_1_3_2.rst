Release 1.3.2
=============

Run: a clean clone of commit 19831f2 inside the project's folder, with an empty build
folder, then ``make NUM_CORES=8 signoff RELEASE=1`` (35 min 48 s) and ``make handoff`` (52 files at 19831f2, no uncommitted changes).
CI (``.ci/run``, empty ``HOME``, ``NUM_CORES=4``) ran on another clean clone of 19831f2 beside it: 20
passed in 25 min 11 s. A third clean clone ran CI alone on the machine after the release run: 20 passed in
17 min 53 s, within the 20-minute aim with the top's ``patience = 4``. The trials before this run are runs/r28.

Release 1.3.2 changes the APB bridge, so only the top's netlist changes. The partition's netlist and
final DEF are those of runs/r25 and r26, byte for byte, and the top's equal the main tree's build of
runs/r28's last trial (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - runs/r26
     - this run
   * - ``dte_lane/1_synth.v``
     - 774a8179d5c44273
     - 774a8179d5c44273
   * - ``dte_lane/6_final.def``
     - f936f8783dda8e36
     - f936f8783dda8e36
   * - ``dte_top/1_synth.v``
     - d4f9c985d7b987c4
     - 738bfd8ed9ab5bb1
   * - ``dte_top/6_final.def``
     - 05467de3499c3837
     - be8c207da9dcb3a9

Verdicts::

   SIGNOFF FAIL dte_lane (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL dte_top (not signed off): 30 passed; failed: mutants, levels; not applicable: frozen, rebuilt

Every other check passed at both levels. The record check passed 18 of 18 items at each level against
``runs/signoff.csv``, which the main tree's ``make signoff RECORD=1`` at 542bf99 wrote (56 min 41 s, both
levels OPEN on ``mutants`` alone and the top's ``levels``). The faults check passed eight of eight at
each level. Every own check of ``make signoff`` passed, and ``make signoff`` itself exits with an error because the
release bars fail ``mutants``.

The bridge
----------

The random-start reset bench (``make reset-random-check``, in this run's ``make signoff``) passes all 16
seeds with 62 of 62 cases each, 12 bad inputs fail and 3 recorded survivors pass. The old bridge, the
bad input ``request_kept``, fails seed 4 with ``u_apb_bridge.request is 1 at the end of core reset, drawn
high outside APB_WAIT``. In runs/r26 three cases of seeds 4 and 8 were open.

The top's layout
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - runs/r26
     - this run
   * - cells, synthesized and placed
     - 9,529 and 13,604
     - 9,538 and 13,503
   * - cell area, utilization
     - 215,190 um2, 78.9%
     - 214,424 um2, 78.9%
   * - setup, slow (sign-off)
     - +0.249 ns
     - +0.275 ns
   * - hold, fast (sign-off)
     - +0.108 ns
     - +0.092 ns
   * - flat setup and hold
     - +0.160 and +0.083 ns
     - +0.178 and +0.081 ns
   * - shift-mode reset recovery, flat
     - 0.57 ns
     - 1.54 ns
   * - ``core_clk`` insertion, to the partition pins, inside
     - 2.82 ns, 0.94 to 0.98 ns, 1.84 ns
     - 2.72 ns, 0.87 to 0.88 ns, 1.84 ns
   * - ``core_clk`` spread overall and in a partition (budgets 0.45 and 0.3 ns)
     - 0.301 and 0.261 ns
     - 0.276 and 0.261 ns
   * - ``core_clk`` skew with OCV, overall
     - 0.521 ns
     - 0.479 ns
   * - lane clock to the partition pin, inside (budget 1.5 ns)
     - 0.93 to 1.06 ns, 1.44 to 1.49 ns
     - 0.83 to 0.95 ns, 1.49 ns
   * - shift-mode clock offset, slow (padding -0.4 to 0.4 ns, margin 0.2 ns)
     - -0.173 to 0.103 ns
     - -0.157 to 0.121 ns
   * - Gray pointer buses, worst skew and delay
     - 0.79 and 2.66 ns
     - 0.78 and 2.66 ns
   * - power, IR drop
     - 136.44 mW, 0.200%
     - 136.42 mW, 0.200%
   * - correlation, 20 worst endpoints, worst residual setup and hold
     - -0.006 and +0.013 ns
     - +0.000 and +0.009 ns

The pictures in ``doc/images`` (``dte_top_routed.png``, ``dte_top_spares.png``) were drawn again with
``make images`` from the main tree's build, whose top DEF has this run's digest. ``make drc-extra``
on that build passed the kit's extra rules on the top (851 s). At 19831f2 the recipe of ``make
drc-extra`` adds a second ``patience`` line to the top's configuration, which now sets one, so the run
used the recipe of 72dd88e, which takes the line out. The target is not part of ``make signoff``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level, draw
     - runs/r26
     - this run
     - bar
   * - ``dte_lane``, all
     - 24 of 30
     - 24 of 30
     - 26
   * - ``dte_lane``, control
     - 19 of 20
     - 19 of 20
     - 14
   * - ``dte_top``, all
     - 24 of 30 (one set aside)
     - 24 of 30 (one set aside)
     - 26
   * - ``dte_top``, control
     - 20 of 20 (one equivalent)
     - 20 of 20 (one equivalent)
     - 14

The partition's draw did not move. At the top the bridge's edit moved mutant 7 from line 171 to 176,
and the control draw lost a bridge mutant (``acknowledge_seen`` in the request logic) and drew one in
``dte_elastic_read`` (``head_load`` stuck at 1 in the fetch pointer), which is caught. ``patience = 4``
left every proof at 20 s and every spread at 23 s of processor time.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - level, number
     - change
     - outcome and the input it needs
   * - lane 5, 25; top 18
     - every history read full; ``B_MEN`` stuck at 1
     - Only the banks' pins change. ``make history-read-check`` judges the reads and fails on each
       (runs/r26). The pending rows keep ``tool:``.
   * - lane 7, 27
     - ``accept`` stuck at 1 at entries 13 and 7
     - A lane reset with ``test_mode`` at 1, where the read side keeps its pointers, or ``core_clk``
       stopped while the lane runs. Neither is functional operation.
   * - lane 20
     - ``path_phase`` never reset
     - None. The gain that scales the phase is 0 until the birth that loads the phase.
   * - lane 21
     - ``path_ramp`` never reset
     - None at a port. The random-start reset bench catches it by its value.
   * - lane 92 (control)
     - ``clear_pending`` inverted
     - A ``seg_clear`` an odd number of cycles ahead of its tick, which the top never sends. The path
       engine bench now has one, and fails on the change.
   * - top 0, 27
     - ``skew_measured[3]``, ``held_before[1]`` inverted
     - None. The check's proofs stop at their time limit, and ``make mutant-proofs`` proves both at the
       ports of ``dte_deskew``.
   * - top 19
     - a segment gate's clock inverted
     - Ticks three cycles apart at the partition, which the top's slot counter never gives.
   * - top 25
     - ``tick_delay`` never reset
     - A core reset shorter than 12 cycles, against the minimum of 24.
   * - top 29
     - ``overflow_seen`` never reset
     - A read-side reset that spans no ``core_clk`` edge. ``make mutant-proofs`` proves it silent under
       every other reset.

The inputs in the last column come from reading the RTL (tb/README.rst, Mutants that no run can catch).
Only the clear of 92 and the three proofs were run.

Bench and coverage
------------------

Sign-off's RTL runs took 55 s at the partition and 45 s at the top, with CI beside them (runs/r26: 54.7
and 46.9 s). Coverage is 99.5% of lines and 99.3% of branches in the partition, and 98.7% and 98.9% at
the top (runs/r26: 98.6% and 98.9%). The bridge's branches that no run of sign-off's bench reaches are those
that core reset takes in ``APB_REQUEST`` and ``APB_WAIT``, as in runs/r26.

Own checks of this run's ``make signoff`` that changed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make reset-random-check``
     - 16 seeds, 992 of 992 cases; 12 bad inputs fail, 3 survivors pass
   * - ``make bench-jitter``
     - 96 runs (12 runs at seeds 1 to 8) pass with latency 18 cycles; 4 of 4 bad inputs fail
   * - ``make mutant-proofs``
     - 3 survivors proved, 2 bad models differ
   * - ``make flat-timing``
     - 430 of 430, 17 of 17 faults
   * - ``make history-read-check``
     - 470,188 slots, 0 errors; 3 planted faults fail

Open
----

- ``mutants`` at both levels, 24 of 30, as above, with the top's ``levels`` behind the partition's.
- Bench time above the 40 s that the check asks for.
- The ``+sync_jitter`` windows that are not derived (tb/README.rst, its weaknesses).

Not run: the probes and the jitter model on netlists; the sign-off bench on a lane clock off frequency
within its margin; ``make drc-extra`` in this clean clone (it ran on the main tree's identical build).
