Runs
====

Each row is one run of the flow that decided something. Setup slack is the worst of every path group at
the slow corner (1.08 V, 125 C), reset and test paths included, with 5% OCV derates and the
specification's uncertainties: on ideal clocks up to placement, on extracted wires after routing. Hold is
the worst at the fast corner. Cells are the synthesized netlist's at synthesis and the placed instances
(ties, repair buffers and clock buffers included) after it. Cell area leaves out the SRAMs and, at the
top, the partitions. Hold, overflow and DRC are not measured before routing. Overflow counts edges left
without a free track after the layer adjustments, and DRC is the router's count (the sign-off DRC deck
passed in run 05). Each run's record is the file named in its first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`r01_first_synthesis`
     - f9574b8
     - dte_lane
     - synthesis
     - 20,778
     - estimate met
     -
     - not run
     - not run
     - not run
     -
   * - :doc:`r01_first_synthesis`
     - f9574b8
     - dte_top
     - synthesis
     - 9,368
     - estimate met
     -
     - not run
     - not run
     - not run
     -
   * - :doc:`r02_first_placement`
     - f72eb91
     - dte_lane
     - placement
     - 25,803
     - -0.011
     - -0.023
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`r02_first_placement`
     - f72eb91
     - dte_top
     - placement
     - 11,570
     - -1.047
     - -1.047
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`r03_placement_repair`
     - f9574b8
     - dte_lane
     - placement
     - 25,730
     - +0.385
     - 0.000
     - not run
     - not run
     - not run
     - 380,378
   * - :doc:`r03_placement_repair`
     - f9574b8
     - dte_top
     - placement
     - 11,351
     - +0.466
     - 0.000
     - not run
     - not run
     - not run
     - 186,916
   * - :doc:`r04_clock_tree_and_route`
     - 48b4f9e
     - dte_lane
     - GDS
     - 26,964
     - +0.147
     - 0.000
     - +0.05 outside crossings
     - 0
     - 0
     - 399,743
   * - :doc:`r04_clock_tree_and_route`
     - 48b4f9e
     - dte_top
     - GDS
     - 13,415
     - +0.838
     - 0.000
     - +0.073
     - 0
     - 0
     - not recorded
   * - :doc:`r05_lane_signoff`
     - 48b4f9e
     - dte_lane
     - sign-off
     - 26,964
     - +0.122
     - 0.000
     - -2.429 (shift)
     - 0
     - 0
     - 399,740
   * - :doc:`r06_shift_offset_trial`
     - scratch of 48b4f9e
     - dte_lane
     - sign-off slack
     - not recorded
     - -0.025
     - -0.035
     - -0.670 (shift)
     - 0
     - not run
     - not recorded
   * - :doc:`r07_shift_offset`
     - 903cc01
     - dte_lane
     - sign-off timing
     - not recorded
     - +0.134
     - 0.000
     - +0.029; shift +0.029
     - 0
     - not run
     - not recorded
   * - :doc:`r07_shift_offset`
     - 903cc01
     - dte_lane
     - whole sign-off: SIGNOFF PASS
     - not recorded
     - +0.134
     - 0.000
     - +0.029
     - 0
     - 0
     - 400,530
   * - :doc:`r08_top_signoff`
     - 2796d53
     - dte_top
     - whole sign-off: antenna fails on one net
     - not recorded
     - +0.284
     - 0.000
     - +0.075
     - 0
     - 0
     - 204,040
   * - :doc:`r08_top_signoff`
     - 2796d53
     - dte_lane
     - whole sign-off: SIGNOFF PASS (diodes at the inputs)
     - 27,010
     - +0.145
     - 0.000
     - +0.065
     - 0
     - 0
     - 401,855
   * - :doc:`r08_top_signoff`
     - 2796d53
     - dte_top
     - whole sign-off: SIGNOFF PASS
     - 12,903
     - +0.343
     - 0.000
     - +0.051
     - 0
     - 0
     - 204,276
   * - :doc:`r09_flat_timing`
     - 1671da1
     - both, flat
     - flat timing: shift-mode reset recovery fails
     - not recorded
     - -0.878 (shift)
     - -68.7
     - +0.059
     - 0
     - not run
     - not recorded
   * - :doc:`r09_flat_timing`
     - f1e7158
     - dte_lane
     - whole sign-off: SIGNOFF PASS
     - 27,200
     - +0.046
     - 0.000
     - +0.063
     - 0
     - 0
     - 403,300
   * - :doc:`r09_flat_timing`
     - f1e7158
     - dte_top
     - whole sign-off: SIGNOFF PASS
     - 12,877
     - +0.054
     - 0.000
     - +0.051
     - 0
     - 0
     - 201,860
   * - :doc:`r10_partition_outline`
     - scratch of f1e7158
     - dte_top
     - global route: setup -1.18 (core 3708.48 um)
     - not recorded
     - -1.466 (tree)
     - -4.838
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`r10_partition_outline`
     - d93d7cb
     - dte_lane
     - whole sign-off: SIGNOFF PASS
     - 27,019
     - +0.120
     - 0.000
     - +0.038
     - 0
     - 0
     - 401,000
   * - :doc:`r10_partition_outline`
     - 5af223c
     - dte_top
     - whole sign-off: SIGNOFF PASS
     - 13,390
     - +0.223
     - 0.000
     - +0.061
     - 0
     - 0
     - 207,250
   * - :doc:`r11_clock_plan`
     - 6a44c66
     - dte_lane
     - whole sign-off: SIGNOFF FAIL on record alone (wire length 2% under runs/signoff.csv)
     - not recorded
     - +0.070
     - 0.000
     - +0.069
     - 0
     - 0
     - 401,960
   * - :doc:`r11_clock_plan`
     - 5bbf704
     - dte_top
     - whole sign-off: SIGNOFF FAIL on levels alone (the partition's run above)
     - not recorded
     - +0.282
     - 0.000
     - +0.079
     - 0
     - 0
     - 203,440
   * - :doc:`r12_corner_parasitics`
     - scratch of 90f4ae8
     - dte_lane
     - sign-off timing: 8 passed
     - 27,019
     - +0.120
     - 0.000
     - +0.038
     - 0
     - 0
     - 401,000
   * - :doc:`r12_corner_parasitics`
     - scratch of 90f4ae8
     - dte_top
     - global route from synthesis: setup -1.50; sign-off timing on the route of r10: 8 passed
     - 13,418
     - +0.306
     - 0.000
     - +0.095
     - 0
     - 0
     - 207,520
   * - :doc:`r13_clean_signoff`
     - 4edfea7
     - dte_lane
     - clean full run, whole sign-off: SIGNOFF PASS
     - 27,128
     - +0.055
     - 0.000
     - +0.079
     - 0
     - 0
     - 402,140
   * - :doc:`r13_clean_signoff`
     - 4edfea7
     - dte_top
     - clean full run, whole sign-off: SIGNOFF PASS
     - 13,365
     - +0.203
     - 0.000
     - +0.095
     - 0
     - 0
     - 207,550
   * - :doc:`r14_timing_model`
     - adf9153
     - both, view and flat
     - partition view against flat timing at the boundary: within 0.005 ns
     - not recorded
     - +4.795 (boundary pins)
     -
     - +0.271 (boundary pins)
     - not run
     - not run
     - not recorded
   * - :doc:`r15_release_bars`
     - adf9153
     - dte_lane
     - whole sign-off with the release bars: SIGNOFF PASS
     - 27,128
     - +0.055
     - 0.000
     - +0.079
     - 0
     - 0
     - 402,140
   * - :doc:`r15_release_bars`
     - adf9153
     - dte_top
     - whole sign-off with the release bars: SIGNOFF PASS
     - 13,365
     - +0.203
     - 0.000
     - +0.095
     - 0
     - 0
     - 207,550
   * - :doc:`r16_release_1_0`
     - 1932de7
     - dte_lane
     - release 1.0, clean checkout, release bars: SIGNOFF PASS
     - 27,128
     - +0.055
     - 0.000
     - +0.079
     - 0
     - 0
     - 402,140
   * - :doc:`r16_release_1_0`
     - 1932de7
     - dte_top
     - release 1.0, clean checkout, release bars: SIGNOFF PASS
     - 13,365
     - +0.203
     - 0.000
     - +0.095
     - 0
     - 0
     - 207,550
   * - :doc:`r17_eco_flags`
     - c6fd1b8
     - dte_top_eco1
     - ECO of the saturation flags on 1.0's routed top, whole sign-off: SIGNOFF PASS
     - 13,409
     - +0.203
     - 0.000
     - +0.095
     - 0
     - 0
     - 208,467
   * - :doc:`r18_release_1_1`
     - dd76e2a
     - dte_lane
     - release 1.1, clean checkout, release bars: SIGNOFF PASS
     - 27,128
     - +0.055
     - 0.000
     - +0.079
     - 0
     - 0
     - 402,138
   * - :doc:`r18_release_1_1`
     - dd76e2a
     - dte_top
     - release 1.1, clean checkout, release bars: SIGNOFF PASS
     - 13,365
     - +0.203
     - 0.000
     - +0.095
     - 0
     - 0
     - 207,547
   * - :doc:`r18_release_1_1`
     - dd76e2a
     - dte_top_eco1
     - release 1.1, clean checkout, release bars: SIGNOFF PASS
     - 13,409
     - +0.203
     - 0.000
     - +0.095
     - 0
     - 0
     - 208,467
   * - :doc:`r19_spare_trial`
     - d68f5a4
     - dte_lane
     - one spare group, placement; early and logic checks passed
     - 25,920
     - +0.413
     - 0.000
     - not run
     - not run
     - not run
     - 383,073
   * - :doc:`r20_spare_build`
     - d68f5a4
     - dte_lane
     - 12 spare groups, whole sign-off: SIGNOFF PASS
     - 27,034
     - +0.120
     - 0.000
     - +0.072
     - 0
     - 0
     - 404,027
   * - :doc:`r20_spare_build`
     - d68f5a4
     - dte_top
     - 16 spare groups, whole sign-off: SIGNOFF PASS
     - 13,826
     - +0.330
     - 0.000
     - +0.086
     - 0
     - 0
     - 213,016
   * - :doc:`r21_release_1_2`
     - 7c317ad
     - dte_lane
     - release 1.2, clean checkout, release bars: SIGNOFF PASS
     - 27,034
     - +0.120
     - 0.000
     - +0.072
     - 0
     - 0
     - 404,027
   * - :doc:`r21_release_1_2`
     - 7c317ad
     - dte_top
     - release 1.2, clean checkout, release bars: SIGNOFF PASS
     - 13,826
     - +0.330
     - 0.000
     - +0.086
     - 0
     - 0
     - 213,016
   * - :doc:`r22_clip_trial`
     - 9c6c668
     - dte_top_eco2
     - one-bit trial of the metal-only change: structure, equiv, rtl, frozen and slack pass
     - 13,826
     - +0.331
     - 0.000
     - +0.086
     - 0
     - 0
     - 213,016
   * - :doc:`r23_release_1_2_1`
     - 0f7fa00
     - dte_top_eco2
     - release 1.2.1, clean checkout, release bars: SIGNOFF PASS at all three levels
     - 13,826
     - +0.330
     - 0.000
     - +0.086
     - 0
     - 0
     - 213,016
   * - :doc:`r24_reuse_trial`
     - 33481c8
     - dte_lane
     - tap reuse trial, routed at a 3,726.72 um core: slack, clocks, power (31.02 mW) and electrical pass
     - 21,962
     - +0.240
     - 0.000
     - +0.055
     - 0
     - 0
     -
   * - :doc:`r25_release_1_3`
     - e558934
     - dte_lane
     - release 1.3, clean checkout, release bars: every check but mutants passes (SIGNOFF FAIL)
     - 21,981
     - +0.156
     - 0.000
     - +0.066
     - 0
     - 0
     - 446,527
   * - :doc:`r25_release_1_3`
     - e558934
     - dte_top
     - release 1.3, clean checkout, release bars: every check but mutants and levels passes (SIGNOFF FAIL)
     - 9,529
     - +0.249
     - 0.000
     - +0.108
     - 0
     - 0
     - 215,190
   * - :doc:`r26_release_1_3_1`
     - ea11058
     - dte_lane
     - release 1.3.1, clean checkout, release bars: every check but mutants passes (SIGNOFF FAIL); netlist
       and DEF equal to r25's
     - 21,981
     - +0.156
     - 0.000
     - +0.066
     - 0
     - 0
     - 446,527
   * - :doc:`r26_release_1_3_1`
     - ea11058
     - dte_top
     - release 1.3.1, clean checkout, release bars: every check but mutants and levels passes (SIGNOFF
       FAIL); netlist and DEF equal to r25's
     - 9,529
     - +0.249
     - 0.000
     - +0.108
     - 0
     - 0
     - 215,190
   * - :doc:`r29_taporder_4k`
     - 264bc23
     - dte_lane_4k
     - the derivative's first routed layout: the tap-order stage misses at slow from the half bits
     - 22,599
     - -0.317
     - -21.363
     - +0.055
     -
     - 0
     - 480,003
   * - :doc:`r29_taporder_4k`
     - daf2b91
     - dte_lane_4k
     - tap selects decoded in the read cycle: the tap-order stage meets with +0.21 ns
     - 22,534
     - +0.029
     - 0.000
     - +0.056
     -
     - 0
     - 479,464
   * - :doc:`r28_trials_1_3_2`
     - 893a751
     - dte_top
     - the top with core reset dropping the bridge's request, routed: layout checks of sign-off pass,
       flat timing fails the shift-mode clock offset at lane 0 (0.149 ns inside the padding)
     - 9,538
     - +0.172
     - 0.000
     - +0.098
     - 0
     - 0
     -
   * - :doc:`r28_trials_1_3_2`
     - 5aa56be
     - dte_top
     - lane clock chains without buf_1, shortened on the global routes: layout checks of sign-off and
       all 430 items of flat timing pass
     - 9,538
     - +0.275
     - 0.000
     - +0.092
     - 0
     - 0
     - 214,424
   * - :doc:`r27_release_1_3_2`
     - 19831f2
     - dte_lane
     - release 1.3.2, clean checkout, release bars: every check but mutants passes (SIGNOFF FAIL); netlist
       and DEF equal to r25's
     - 21,981
     - +0.156
     - 0.000
     - +0.066
     - 0
     - 0
     - 446,527
   * - :doc:`r27_release_1_3_2`
     - 19831f2
     - dte_top
     - release 1.3.2, clean checkout, release bars: every check but mutants and levels passes (SIGNOFF
       FAIL); the bridge change laid out again
     - 9,538
     - +0.275
     - 0.000
     - +0.092
     - 0
     - 0
     - 214,424
   * - :doc:`r30_derivative_first_pass`
     - d9df90a
     - dte_lane_4k
     - first full pass of the derivative: every check but mutants passes (SIGNOFF OPEN), 25 of 30
     - 31,772
     - +0.076
     - 0.000
     - +0.066
     - 4
     - 0
     - 478,289
   * - :doc:`r30_derivative_first_pass`
     - d9df90a
     - dte_top_4k
     - first full pass of the derivative: every check but mutants and levels passes (SIGNOFF OPEN);
       flat timing passes with the spine's budget re-derived to 1.3 ns
     - 13,894
     - +0.239
     - 0.000
     - +0.095
     - 1
     - 0
     - 219,054
   * - :doc:`r31_deskew_realignment`
     - db43365
     - dte_top
     - deskew controller measuring each marker from its arrival, laid out again: every check but
       mutants and levels passes (SIGNOFF OPEN); flat timing fails the spine to partition 2 (1.027 ns)
     - 13,700
     - +0.343
     - 0.000
     - +0.101
     - not kept
     - 0
     - 216,982
   * - :doc:`r31_deskew_realignment`
     - 7f96bf7
     - dte_top
     - partition 2's clock pin moved up its branch: every check but mutants and levels passes (SIGNOFF
       OPEN), flat timing passes
     - 13,777
     - +0.209
     - 0.000
     - +0.104
     - 855
     - 0
     - 217,830
   * - :doc:`r31_deskew_realignment`
     - db43365
     - dte_top_4k
     - the same controller at the derivative: every check but mutants and levels passes (SIGNOFF OPEN),
       flat timing passes
     - 13,940
     - +0.310
     - 0.000
     - +0.097
     - 1
     - 0
     - 219,579
   * - :doc:`r32_document_checks`
     - 03682f7
     - dte_top
     - RTL simulation only: a fast lane's leave at 1 to 10% drift, and the first APB access after
       ``presetn``
     - not run
     -
     -
     -
     -
     -
     -
