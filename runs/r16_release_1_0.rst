Release 1.0
===========

Run: ``make NUM_CORES=8 signoff RELEASE=1`` and then ``make handoff``, at commit 1932de7 (release 1.0),
on a clean clone inside the project's folder, with ``build/`` linked to an empty folder. It synthesized
and laid out both levels, wrote their views and pictures, ran the whole sign-off of ``dte_lane`` and of
``dte_top`` with the release bars (``--release``, where nothing may be open), and then every one of the
project's own checks of the routed levels. The verdict lines and the lines of the own checks::

   SIGNOFF PASS dte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 32 passed; not applicable: frozen, rebuilt
   reset check: clean design passed, bad input failed
   scan check: chains of 2120 and 590 flops shift in build/dte_lane/6_final.v, a short chain fails
   scan check: top chains of 2120, 590, 1486 and 89 flops shift, a short chain fails
   dte_lane: 21 passed, 0 failed
   dte_top: 24 passed, 0 failed
   floorplan faults of dte_top: 2 passed, 0 failed
   flat timing: 430 passed, 0 failed
   flat timing faults: 17 passed, 0 failed
   correlation faults: 4 passed, 0 failed
   timing model faults: 5 passed, 0 failed
   handoff manifest: build/handoff/manifest.tsv, 24 files at 1932de7, no uncommitted changes

``make signoff RELEASE=1`` took 18 minutes 16 seconds on 8 threads and ``make handoff`` 3 seconds. The
top's 32 checks are those of runs/r13 and its ``faults`` check, whose fault adds one register stage in
front of the tx pins and is caught by ``bench``. Both sign-off runs also passed ``record``: their main
figures lie within 2% of runs/signoff.csv, which gained ``bench_latency_releases`` at 1932de7.

Before the release commit, the same build in the main tree (at c1b2390, whose design, bench, flow and
constraint files are those of 1932de7) stopped at the partition's ``record`` check, on that figure
alone. The top's ``gatesim`` check then passed on its own there (22 of 22), with the bench's
``special`` run in it.

The layouts equal those of runs/r13: the sign-off figures in the table below, the flat timing figures
and the pictures in ``doc/images/`` came out the same. The GDS files differ from those of that run by byte,
in their time stamps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dte_lane``
     - ``dte_top``
   * - setup, slow (ns)
     - +0.055
     - +0.203
   * - hold (ns)
     - +0.079
     - +0.095
   * - power (mW)
     - 41.9
     - 177.5
   * - die area (mm2), goal
     - 1.9591, at most 1.96
     - 10.844, at most 10.85
   * - cells synthesized
     - 20,910
     - 9,426
   * - bench runs
     - 11 of 11
     - 11 of 11
   * - latency (cycles), releases compared
     - 18, 112
     - 18, 112
   * - coverage, lines / branches
     - 99.4% / 99.1%
     - 98.4% / 98.6%
   * - mutants caught, all / control
     - 86.7% / 95.0%
     - 86.7% / 95.0%

Latency. Every run of the bench printed ``FIGURE latency_cycles 18``. The releases it measured, from
the top's bench logs: workload 1, reset_each 6, resets 13, relock 34, clock_stop 29, segments 1,
limits 1, apb 9, fullscale 1, lanes 4, special 13; 112 in all, each 18 cycles from its tick edge to
the first strobe that carries it. The partition's sign-off runs the same bench and measured the same
112. Sign-off records ``bench_latency_releases`` from the workload run alone, which gives 1.

Mutants. Before this release the last whole sign-off (runs/r13, 4edfea7) caught 86.7% of all mutants
and 85.0% of control mutants at each level. Here both levels catch 86.7% (26 of 30) and 95.0% (19 of
20). The survivors, with their reasons, are in ``tb/README.rst``: at the partition 6 and 25 (one
change), 19, 20 and 92; at the top 0, 19, 27, 30 and 107. All but top 107 cannot change a port's
behaviour at the specified clocks and resets. Top 107, in the APB bridge, can only bring a response up
to one ``pclk`` sooner, and it stays open.

Flat timing, from the functional and shift sessions at slow and fast: setup +0.172 ns, hold +0.094 ns,
shift-mode reset recovery 0.800 ns, shift offset at the partition pins -0.113 to +0.126 ns of the
padding of -0.4 to +0.4 ns (0.274 ns to spare at least). ``flat/gray_buses.txt`` of the hand-off::

   lane    pointer  bits  untimed  delay slow  delay fast  skew slow  skew fast
   lane 0  write    5     0        2.646       1.079       0.800      0.323
   lane 0  read     5     0        0.975       0.411       0.633      0.265
   lane 1  write    5     0        2.646       1.079       0.793      0.321
   lane 1  read     5     0        0.975       0.411       0.632      0.265
   lane 2  write    5     0        2.646       1.079       0.794      0.321
   lane 2  read     5     0        0.975       0.411       0.636      0.266
   lane 3  write    5     0        2.646       1.079       0.789      0.319
   lane 3  read     5     0        0.975       0.411       0.633      0.265

From ``flat/clock_trees.txt``: ``core_clk`` insertion 2.773 ns at slow, skew with OCV 0.550 ns overall
and 0.357 ns in each partition; lane clock skew 0.259 ns, and 1.169 to 1.219 ns of lane clock inside a
partition. The timing model check gave a largest difference of -0.005 ns over the 716 boundary pins, as
in runs/r14.

Hand-off. ``build/handoff/manifest.tsv`` lists 24 files: for each level the GDS, LEF, netlist, Liberty
and SPEF at slow, typical and fast, and the SDC of both modes, and the two flat timing tables. Some of
its rows (path, bytes, SHA-256)::

   # commit 1932de7c7aa1120f56d1792aecbd8d3cc8bcc817
   # uncommitted changes: none
   dte_lane/dte_lane.gds      34380866  3c78fa1aa2933b85bfc8ee9d9bb1fb765b0b43573d496a9c463af06db6108db3
   dte_lane/dte_lane.lef        144839  67b2a17112f554d0a3586ad8d37f9b192d63fef33a4b981ee92e2472dec571d6
   dte_lane/dte_lane_slow.lib   642406  aa1ed57b1767e4969e8cd6da6923fa8ac406ac7fabf400c5204b88470bc5b4e4
   dte_lane/dte_lane_fast.lib   643370  139c3bf72dc4453114a5d6bf1a33017cad2287b59fb57b422e677f51df8faf3b
   dte_top/dte_top.gds        61779044  2b3004974446604abf47cc41d333971f7b3d91070dab4d119e3fe1a60671c90f
   dte_top/dte_top.lef          175932  237ddba3b68438633d4eb64b959ad7726e221e561c4dd6ed888615e52c8d27bc

Not run in this release: the kit's extra DRC rules at the top, left out as at every release run of
this size, and scan shift with cell delays.
