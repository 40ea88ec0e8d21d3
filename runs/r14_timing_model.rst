Partition timing view against flat timing
=========================================

Runs, on the working tree of commit adf9153 (flow, constraints and RTL as at 4edfea7) with the new
comparison, on the routed levels in the build folder, whose files match every input that the top's
last whole sign-off recorded (SIGNOFF PASS, run record Clean full run):
``make NUM_CORES=4 timing-model-check``, then ``make NUM_CORES=4 timing-model-faults``, then
``make NUM_CORES=4 images``.

Sign-off and the top's own flow time the top on the partition's Liberty view
(``dte_lane_slow.lib`` and ``dte_lane_fast.lib``), which the flow writes from the routed partition.
We wanted to know how far that view can be trusted at the boundary, where the chip owner relies on it
too. ``scripts/timing_model.tcl`` times the top twice at each corner on the top's own parasitics of
that corner: once with every ``u_laneN`` as the Liberty view and the top's functional SDC, and once
flat, with the partition's routed netlist and its SPEF under each instance and the flat functional SDC,
as flat timing does. For each of the 716 data pins of the four partitions (100 ``core_clk`` inputs, 62
``core_clk`` outputs and 17 lane inputs each) it takes the worst slack of the paths through the pin,
setup at slow and hold at fast. Clocks, resets, ``scan_en``, ``test_mode`` and the scan pins are left
out, because their paths belong to the clock plan and the reset bounds, which flat timing checks.
``scripts/timing_model.py`` then sets the two slacks side by side for the 20 pins that the view reads
worst. It stops when a file is missing, cut short or has a line it cannot read, when the two sessions
list different pins, and when a pin timed on the view has no path in flat timing.

The view agrees with flat timing to 5 ps on every pin, at both corners. The largest difference, view
less flat, is -0.0050 ns, a hold path out of ``u_lane0/dsk_fill[0]`` at the fast corner, where the view
is 5 ps pessimistic. The view is never optimistic by more than 3.9 ps (setup into
``u_lane3/lane_data[12]``). The differences are far below the 0.05 ns repair margins, so the view needs
no margin of its own at the top.

The tables as the script prints them (``build/timing_model/table.txt``)::

   setup at the slow corner: the 20 worst of 716 partition pins by the view's slack
     path                            model (ns)  flat (ns)  difference (ns)
     u_lane3/lane_data[15] (in)           4.795      4.794          +0.0003
     u_lane1/lane_data[15] (in)           4.823      4.823          -0.0007
     u_lane2/lane_data[15] (in)           4.841      4.842          -0.0008
     u_lane0/lane_data[15] (in)           4.896      4.897          -0.0007
     u_lane3/lane_data[7] (in)            4.930      4.930          +0.0003
     u_lane1/lane_data[7] (in)            4.966      4.967          -0.0009
     u_lane2/lane_data[7] (in)            4.977      4.978          -0.0009
     u_lane0/lane_data[7] (in)            5.035      5.036          -0.0009
     u_lane3/lane_data[5] (in)            5.099      5.101          -0.0014
     u_lane3/lane_data[13] (in)           5.112      5.112          -0.0003
     u_lane3/lane_data[9] (in)            5.113      5.115          -0.0012
     u_lane3/lane_data[3] (in)            5.129      5.129          +0.0003
     u_lane1/lane_data[5] (in)            5.131      5.133          -0.0025
     u_lane3/lane_data[0] (in)            5.136      5.134          +0.0017
     u_lane1/lane_data[13] (in)           5.142      5.144          -0.0013
     u_lane1/lane_data[9] (in)            5.144      5.147          -0.0023
     u_lane2/lane_data[5] (in)            5.146      5.148          -0.0026
     u_lane2/lane_data[13] (in)           5.150      5.151          -0.0014
     u_lane3/lane_data[10] (in)           5.155      5.154          +0.0012
     u_lane2/lane_data[9] (in)            5.156      5.159          -0.0022
     core_clk inputs, 400 pins: worst 5.213 ns on the view and 5.213 ns flat, largest difference +0.0009 ns (u_lane3/seg_rate[0])
     core_clk outputs, 248 pins: worst 5.861 ns on the view and 5.863 ns flat, largest difference -0.0029 ns (u_lane3/dsk_fill[4])
     lane inputs, 68 pins: worst 4.795 ns on the view and 4.794 ns flat, largest difference +0.0039 ns (u_lane3/lane_data[12])
     largest difference of the 20: -0.0026 ns (u_lane2/lane_data[5])
   
   hold at the fast corner: the 20 worst of 716 partition pins by the view's slack
     path                                 model (ns)  flat (ns)  difference (ns)
     u_lane0/sum_i[6] (out)                    0.271      0.272          -0.0001
     u_lane0/sum_i[2] (out)                    0.272      0.272          +0.0001
     u_lane2/seg_rate[8] (in)                  0.274      0.275          -0.0006
     u_lane2/sum_i[3] (out)                    0.274      0.274          +0.0000
     u_lane2/dsk_fill[1] (out)                 0.276      0.276          +0.0000
     u_lane2/seg_rate[22] (in)                 0.276      0.277          -0.0006
     u_lane2/sum_q[14] (out)                   0.277      0.277          +0.0000
     u_lane2/sum_i[1] (out)                    0.278      0.278          -0.0001
     u_lane0/dsk_live (out)                    0.278      0.278          -0.0001
     u_lane3/sum_q[5] (out)                    0.278      0.278          +0.0000
     u_lane2/seg_ramp[4] (in)                  0.279      0.279          -0.0005
     u_lane3/dsk_live (out)                    0.279      0.279          +0.0000
     u_lane3/sts_limit[0] (out)                0.279      0.279          -0.0000
     u_lane2/seg_phase_rate[12] (in)           0.280      0.280          -0.0006
     u_lane1/sum_q[4] (out)                    0.281      0.281          +0.0002
     u_lane2/seg_ramp[9] (in)                  0.281      0.282          -0.0005
     u_lane2/seg_ramp[10] (in)                 0.281      0.282          -0.0005
     u_lane2/seg_phase_rate[20] (in)           0.282      0.282          -0.0005
     u_lane2/sum_i[12] (out)                   0.282      0.282          -0.0003
     u_lane1/sum_i[7] (out)                    0.283      0.282          +0.0001
     core_clk inputs, 400 pins: worst 0.274 ns on the view and 0.275 ns flat, largest difference -0.0007 ns (u_lane1/seg_phase_rate[13])
     core_clk outputs, 248 pins: worst 0.271 ns on the view and 0.272 ns flat, largest difference -0.0050 ns (u_lane0/dsk_fill[0])
     lane inputs, 68 pins: worst 1.843 ns on the view and 1.846 ns flat, largest difference -0.0045 ns (u_lane3/lane_data[8])
     largest difference of the 20: -0.0006 ns (u_lane2/seg_phase_rate[12])
   
   largest difference, view less flat, over every pin: -0.0050 ns (u_lane0/dsk_fill[0], hold)

.. list-table:: Worst slack by group of partition pins (ns)
   :header-rows: 1

   * - pins
     - setup, view
     - setup, flat
     - hold, view
     - hold, flat
     - largest difference
   * - ``core_clk`` inputs (400)
     - 5.213
     - 5.213
     - 0.274
     - 0.275
     - -0.0007
   * - ``core_clk`` outputs (248)
     - 5.861
     - 5.863
     - 0.271
     - 0.272
     - -0.0050
   * - lane inputs (68)
     - 4.795
     - 4.794
     - 1.843
     - 1.846
     - +0.0039

Every worst setup path at the boundary is a lane input, with 4.8 ns to spare. At the fast corner the
worst hold paths are the ``sum_`` and ``dsk_`` outputs into the deskew controller and the combiner, and
the ``seg_`` inputs from the loader, all with about 0.27 ns.

The comparison was seen to fail on each of its five bad inputs, made from the files of the clean run::

   fault missing_file: reported
   fault cut_short: reported
   fault garbled_row: reported
   fault untimed_pin: reported
   fault missing_pin: reported
   timing model faults: 5 passed, 0 failed

The untimed pin gives ``setup: no flat path through 1 of the pins that the view times:
u_lane3/lane_data[15]``. A flat session pointed at a partition folder without SPEF files stopped on
``cannot read .../6_final_slow.spef`` with exit status 1. The four sessions took 23 seconds
in all on four threads.

``make images`` now also draws the routed partition from its final DEF (``doc/images/dte_lane_routed.png``,
shown in the specification, section Floorplan and clocking).

The comparison leaves out the shift mode, because the Liberty views are timed in ``func`` only. It
also leaves out the typical corner, setup at fast and hold at slow, the reset, clock and scan pins, and
the paths inside a partition that do not reach a pin. Both sessions read the same top parasitics, so the
comparison measures the view and not the top's extraction against sign-off's, which the correlation
covers.
