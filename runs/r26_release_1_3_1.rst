Release 1.3.1
=============

Run: a clean clone of commit ea11058 inside the project's folder, with an empty build
folder, then ``make NUM_CORES=8 signoff RELEASE=1`` (37 min 31 s) and ``make handoff`` (52 files at
ea11058, no uncommitted changes). CI (``.ci/run``, empty ``HOME``, ``NUM_CORES=4``) ran on another clean
clone of ea11058 beside it: 19 passed in 25 min 24 s, sharing the machine with the release run.

Release 1.3.1 changes no file that synthesis or the flow reads, apart from a block of
``rtl/dte_sync.sv`` that only a bench built with ``DTE_SYNC_JITTER`` sees. The netlists and final DEFs
are those of runs/r25, byte for byte (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - runs/r25
     - this run
   * - ``dte_lane/1_synth.v``
     - 774a8179d5c44273
     - 774a8179d5c44273
   * - ``dte_lane/6_final.def``
     - f936f8783dda8e36
     - f936f8783dda8e36
   * - ``dte_top/1_synth.v``
     - d4f9c985d7b987c4
     - d4f9c985d7b987c4
   * - ``dte_top/6_final.def``
     - 05467de3499c3837
     - 05467de3499c3837

Verdicts::

   SIGNOFF FAIL dte_lane (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL dte_top (not signed off): 30 passed; failed: mutants, levels; not applicable: frozen, rebuilt

Every other check passed at both levels, with the same power (31.21 and 136.44 mW), the record check
passing (18 of 18 items at each level) and the faults check passing eight of eight at each level, four
of them new. The top's ``levels`` fails because the partition's report does.

Mutants
-------

The mutant draw did not move: the change column of both ``mutants.csv`` files equals runs/r25's, and so
does every verdict.

.. list-table::
   :header-rows: 1

   * - level, draw
     - runs/r25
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

The survivors, and what now catches each or why it stays:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - level, number
     - change
     - outcome
   * - lane 5, 25
     - ``u_history.cached`` stuck at 0, every read full
     - No port changes. Sign-off's design check fails a bench that reaches inside the design (a first
       try bound the probes into sign-off's bench and got ``fail bench/inside``), so ``make
       history-read-check`` judges the bank reads outside it. Built on this run's mutated netlist
       with ``tb/dte_tb_probes.sv``, all 11 runs fail on each, first ``history of lane 0: idle path 0
       at tick 766 reads banks 0011 with its taps where they were``.
   * - top 18
     - ``B_MEN`` of lane 3's bank 1 stuck at 1
     - Caught the same way in all 12 runs: ``history of lane 3: a bank is written or read 1 cycles
       after core reset ends``.
   * - lane 7, 27
     - ``u_write.accept`` stuck at 1 in ``entry_enable``
     - Stays. The new full-buffer cases hold lane 0's write side at 16 entries for 23 lane cycles, and
       the read side has taken the entry at the write pointer into its head each time. Only a stopped
       ``core_clk`` or a lane clock far outside its frequency shows it.
   * - lane 20
     - ``g_path[0].path_phase`` never reset
     - Stays. The phase reaches a port only scaled by a gain that reset clears and a birth loads,
       together with the phase. The random-start reset bench records the same change as a survivor.
   * - lane 21
     - ``g_path[1].path_ramp`` never reset
     - Stays at sign-off, since no port shows it. The random-start reset bench catches it by the
       register's value after reset (``ramp_unreset``).
   * - lane 92 (control)
     - ``clear_pending`` inverted
     - Stays. Every clear reaches the path state in a tick cycle.
   * - top 0, 27
     - ``skew_measured[3]``, ``held_before[1]`` inverted
     - Stay. Both registers are written and read only in judgement cycles, every fourth cycle from a
       reset they share with the slot counter. The new skew range (0 to 10 samples, markers moving
       between relocks) reads ``skew_measured`` at five of its ten releases and passes on both.
   * - top 19
     - a segment gate's clock inverted
     - Stays. The fields load half a cycle early with the same shadow values, and nothing reads them in
       between.
   * - top 25, 29
     - ``tick_delay``, ``overflow_seen`` never reset
     - Stay. Every legal reset flushes them through their clock, which the random-start reset bench
       confirms over eight seeds (``tick_delay_unreset``, ``overflow_seen_unreset``).

With the probes, the baseline (no mutant on) passes every run, and none of the other survivors fails
any run. The mutated netlists were read from this run's ``mutants`` folders, with the check's own
plusargs. Both levels thus stay at 24 of 30 in sign-off's check. The pending rows say why, and they keep
their ``tool:`` mark, since the only bench that can see the reads is one that the command refuses.

Bench
-----

Sign-off's RTL runs took 54.7 s at the partition and 46.9 s at the top (runs/r25: 38.9 and 40.9 s).
The partition's figure was taken while CI shared the machine. In the main tree's ``make signoff
RECORD=1`` after it (56 min 11 s, alone on the machine but beside sign-off's own parallel checks) they
took 49.2 and 56.7 s. Both levels ended there in ``SIGNOFF OPEN`` on ``mutants`` (and the top's
``levels``), and ``runs/signoff.csv`` was written again with the same figures, so it is unchanged. The new steps add about 125 us of
simulated time to ``relock`` and ``clock_stop`` (tb/README.rst).

Coverage is unchanged at 99.5% of lines and 99.3% of branches in the partition, 98.6% and 98.9% at the
top.

New own checks, all from this run's ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make history-read-check``
     - 470,188 slots judged over the 12 runs, 0 errors; 3 of 3 planted faults fail
   * - ``make bench-jitter``
     - 18 runs (six runs at three seeds) pass with latency 18 cycles; 2 of 2 bad inputs fail
   * - ``make reset-random-check``
     - 8 seeds pass (62 cases each, 61 and 60 at seeds 4 and 8); 11 planted faults fail, 3 recorded
       survivors pass every seed
   * - unit benches
     - path engine (3 orders), sine and cosine, lane shell, top units pass; 15 planted faults fail
   * - sign-off ``faults``
     - 8 of 8 at each level, with the skew, release, empty and full faults of the new steps

Open
----

- ``mutants`` at both levels, 24 of 30, as above.
- The random-start reset bench finds a difference from the specification. A random start can leave the
  APB bridge's ``pclk``-side request set outside its wait state, and ``core_rst_n`` alone does not clear
  it, while the specification (section Clocks, resets and modes) says that core reset resets the bridge's
  ``pclk`` side. After such a reset the core side runs the stale access. Seeds 4 and 8 draw it (three
  cases), and the bench reports them as open rather than failed. Fixing it changes the RTL, which this
  release keeps as released.
- ``make bench-jitter`` runs six of the 12 runs. The skew range accepts the windows of one late edge, and
  the buffer limits keep their first-edge ticks.
- The full-buffer cases run a lane clock 2.5% fast, which the specification does not bound.
- CI took 25 min 24 s beside the release run, over its 20-minute aim.

Not run: the probes on gate-level netlists in a target (they found all 16 banks in the partition's
synthesized and final netlists in one sign-off run before the design check ruled them out of sign-off's
bench); the jitter model on the netlists; ``make drc-extra`` (layouts unchanged from runs/r25, where it
was clean).
