Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) with
5% OCV derates and the specification's uncertainties, on ideal clocks before the clock tree, and is the
worst of every path group, reset and test paths included. Cells are the synthesized netlist's at
synthesis and the placed instances (ties and repair buffers included) at placement. Cell area leaves out
the SRAMs and, at the top, the partitions. Hold, global-route overflow and DRC are not measured before
routing. Each run's record is the file named in its first column.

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
