Deskew controller after a realignment
=====================================

Run: the main tree from db43365 to 7f96bf7, with an empty build folder. ``make all`` and ``make
VARIANT=_4k all`` (8 threads) built all four levels, ``make -k signoff RECORD=1`` signed them off and
ran each variant's own checks, and after the top's clock change below ``signoff run
signoff/dte_top.toml --record`` signed off the relaid base top again, with ``make signoff-scripts`` on
it. Both partitions came out byte for byte as before (``dte_lane`` 774a8179d5c44273 and
f936f8783dda8e36, sha256, first 16 digits), so only the two tops changed.

The fault
---------

Three faults of the deskew controller showed at the top's ports with legal input: lane clocks locked,
markers every 64 samples, skews of at most 8 samples. The lane data stayed right in every case.

- After a framing error on a late lane, 36 to 44 ticks after a marker pop, the running lanes do not
  pop a marker within the 12-tick wait and are dropped at its end. By then the leading lane's next
  marker is already about five entries deep, and that lane holds it at the first judgement after the
  drop. The window opened there at count 0, so with one lane 8 samples ahead ``SKEW`` read 0 to 7
  instead of 8 or 9. With the leading lane 2.25 samples further ahead, inside its margin of three, the
  lanes were released 10.25 samples apart with no skew error.
- A lane enabled while the lanes align restarts the attempt without a drop. Enabled after the leading
  lane had started to hold its marker, it gave the same short count and the same release of 10.25
  samples.
- The leading lane and a late lane got a marker on a Q word in the same tick. The late lane started
  the realignment and was dropped, but the leading lane came to hold its marked word one judgement
  later, in ``WAIT_POP``, where ``stray_lanes`` did not act. It held the word through the whole wait,
  its buffer reached 16 and ``ERRORS`` read 0x620 with every lane clock exact.

The count started at the first judgement at which a lane held a marker, which is the marker's arrival
only when the marker reached the head of an aligning buffer. The mend measures each held marker by the
entries behind it (``dsk_fill`` less one), its age in ticks. The count opens at the age of the oldest
marker held and rises by one at each judgement, a lane that starts to hold a marker is measured at the
count less its own marker's age, and the window fails when the count reaches 10 before every live lane
holds or when a lane measures 10 or more. For lanes in one phase the measure is the difference of
their fills, which is the sample skew. The stray drop now acts in ``WAIT_POP`` too. A trial that only
opened the count at the holder's age would have measured two lanes that both held old markers at the
first judgement from the older one alone, so the mend subtracts the newer marker's age as well.

Tests
-----

The steps below were added at the end of the ``relock`` run, since a design file takes twelve runs at
most (tb/README.rst, Deskew window after a realignment).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step (first-edge, seed 1)
     - RTL before (80f1cbb)
     - after (db43365)
   * - framing error 27 to 44 ticks after a pop, 18 steps
     - ``SKEW`` 7 down to 0 from 33 ticks on; at 44 the full error
     - ``SKEW`` 8 in every step
   * - the same with a gain of 2.25 samples, at 40 and 30 ticks
     - at 40 released with no skew error; at 30 refused
     - no release, skew error at both
   * - a lane enabled 115 to 122 ticks into the period, 16 steps with and without the gain
     - ``SKEW`` 7 down to 0; the gain steps released
     - ``SKEW`` 8, or no release and the skew error with the gain
   * - framing errors on the leading and a late lane in one tick, twice
     - ``ERRORS`` 0x620 and 0x540
     - framing bits alone

The bench stops a run at its 25th error, so the RTL before was counted in a throw-away copy of the
bench with the limit raised: 43 errors, 40 of them in the new steps and 3 in the skew range, where
lanes in different phases now read the difference of their fills (``SKEW`` 1 where the markers give
0). With ``+sync_jitter`` the new steps passed at seeds 1 to 16. The two faults of the old controller, ``skew_from_window_start`` and
``stray_drop_at_start_only``, are planted in sign-off's fault check at both tops, and each fails the
``relock`` run.

The bench's release predictor had to follow the new count, and two misses of the first jitter runs
changed it further (e404cd5). ``make bench-jitter`` at db43365 failed ``relock`` at seeds 1, 3 and 8,
where the first line-up of the new steps read the skew error that the skew range's 10-sample step
leaves behind, and a run at seed 11 released that step at tick 8136 with ``SKEW`` 7 where the
predictor gave 8137 to 8138. After its reset the late lane writes nothing until its marker, so it was
not yet live at the judgement where the count reached 10, and the lanes were released at the end of the
window with it joining ten samples late, as the specification gives. The count reaches 10 one
judgement earlier than before in a quarter of the phases, which brought that race into the step. The
predictor now steps through the judgements with each lane's live, held and filled ticks. After that,
``relock`` passed at jitter seeds 1 to 14 and ``make bench-jitter`` passed 100 of 100 at each variant.

The ``relock`` run now takes 717 us of simulated time against 244 us. Sign-off's bench time
(``rtl_simulation_s``) was 81 s in the partition and 76 and 63 s in the two runs of the top, against 50
and 65 s in release 1.3.2's recorded run, and 69 and 62 s at the derivative's levels, against 86 and
94 s in runs/r30.

Layout
------

The first layout of the base top (db43365) passed sign-off at +0.343 ns setup and +0.101 ns hold, but
flat timing failed two items: partition 2's ``core_clk`` pin came 1.027 ns after the top's pin, past
the spine's budget of 1.0 ns, while the others came at 0.93 to 0.96 ns. The tree builder had reached it
through nine cells, two inverters more than the others. The shift-offset fault of ``make flat-faults``
also went unreported on that layout, because its lane 3 offsets lay lower than the fault's fixed 0.15
ns could reach.

A step after the tree (``flow/dte_top/partition_clock_taps.tcl``, 7f96bf7) moves a partition pin that
comes more than 0.04 ns after the earliest up its own branch, to a net of its polarity whose driver
stands within 400 um, and keeps the net whose estimated arrival lies closest to the earliest pin's.
Partition 2's pin went from its leaf to ``clknet_6_3_0_core_clk`` (1.030 to 0.918 ns on the placement
estimate), and the leaf inverter, left without a load, went. The derivative's flow is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``dte_top``
     - release 1.3.2 (runs/r27)
     - db43365
     - 7f96bf7
   * - synthesized cells (sign-off)
     - 9,538
     - 9,662
     - 9,662
   * - placed cells (sign-off)
     - 13,503
     - 13,700
     - 13,777
   * - setup, slow, and hold, fast (sign-off)
     - +0.275 and +0.092 ns
     - +0.343 and +0.101 ns
     - +0.209 and +0.104 ns
   * - flat setup and hold
     - +0.178 and +0.081 ns
     - not recorded
     - +0.108 and +0.083 ns
   * - spine to the partition pins
     - 0.87 to 0.88 ns
     - 0.932 to 1.027 ns (fails)
     - 0.868 to 0.968 ns
   * - ``core_clk`` insertion, spread and skew overall
     - 2.72, 0.276 and 0.479 ns
     - not recorded
     - 2.874, 0.378 and 0.553 ns
   * - shift-mode offsets, least to spare
     - -0.157 to 0.121 ns
     - -0.175 to 0.095 ns, 0.225 ns
     - -0.147 to 0.143 ns, 0.253 ns
   * - Gray write skew, lane clock in a partition
     - 0.78 ns, 1.49 ns
     - 0.789 ns, 1.49 ns
     - 0.785 ns, 1.493 ns
   * - power, IR drop
     - 136.42 mW, 0.200%
     - 136.56 mW
     - 136.54 mW, 0.200%

The 124 more cells are the controller's age compares. Setup moved from +0.343 to +0.209 ns with the
tree change. The worst path of the relaid top runs from ``ROUTE`` in the register file to the
combiner's saturation flag; the first layout's worst path was not kept. Hold and every budget hold. Global route reported 855 gcell edges over the adjusted capacity by 1,335 tracks (150 with
more wires than free tracks) near (4204.8, 1972.8) um. Release 1.3.2's netlist, placed and routed again
with the same tools in a separate tree, gave 891 edges and 1,348 tracks near (4075.2, 1987.2) um, so
that is this top's usual figure, and detailed routing ended with no violation, antenna or wiring fault.

The derivative's top (``dte_top_4k``) came out at 9,692 synthesized and 13,940 placed cells, +0.310 ns
setup and +0.097 ns hold at sign-off, 147.76 mW and 0.183% IR drop. Flat timing passed 430 of 430 with
the spine at 1.155 to 1.213 ns against its budget of 1.3 ns (1.224 to 1.243 ns before), insertion 3.307
ns, Gray write skew 0.918 ns and shift offsets of -0.113 to 0.160 ns, 0.240 ns to spare (0.201 ns
before).

Sign-off
--------

::

   SIGNOFF OPEN dte_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN dte_top (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, record
   SIGNOFF OPEN dte_lane_4k (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, record
   SIGNOFF OPEN dte_top_4k (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, record

The ``dte_top`` line is the second run, on the layout of 7f96bf7. The draws and their survivors are
those of ``signoff/pending``: the partition's 7, 19, 21, 22, 26 and 28, the top's 0, 18, 19, 25, 27 and
28, the derivative partition's 7, 21, 23, 24 and 28, and its top's 0, 18, 19, 25, 27 and 28. The two
survivors in the controller, ``skew_measured[3]`` and ``held_before[1]`` inverted, are still proved
silent at the module's ports by ``make mutant-proofs`` on the mended controller (5 models, 0 wrong). The
partitions' runs used the bench of db43365 and the tops' runs that of e404cd5, which differ only in the
``relock`` run's predictor and in the first ``ERRORS`` check of its deskew steps.

Every own check passed at both variants: the four-state reset check, random-start reset at 16 of 16
seeds, history reads (15 runs and 16 at the derivative), bench-jitter 100 of 100 each, the mutant
proofs and unit benches (base), scan shift at zero delay and with the routed delays, the floorplan
checks of the routed levels (26 and 28 items at the base, 27 and 29 at the derivative) and their
faults, top pins 318 and 316, flat timing 430 of 430 with its 17 faults each, and the correlation and
timing model with their faults.

After the second top run, ``make correlation`` was run again, since its first run had read the first
layout's sign-off timing beside the second layout's flow: the residuals are -0.005 and +0.003 ns in the
partition and -0.009 and +0.010 ns at the top. ``make drc-extra`` ran the kit's extra rules over the new
base top in 590 s and passed. ``make handoff`` collected 76 files at 7f96bf7. CI (``.ci/run`` on a clean
clone of 7f96bf7, ``HOME`` empty, alone on the machine) passed 22 checks in 15 min 42 s, with the
mutant checks at 407 s in the partition and 583 s at the top.

Not checked
-----------

- The kit's extra DRC rules on the derivative's new top; its sign-off DRC ran without them, as
  configured.
- ``make history-reads``, the read count of the workload run, was not run again; the controller does
  not touch the history.
- The faster spine that the partition clock taps could give the derivative's top was not tried.
