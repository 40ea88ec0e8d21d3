First synthesis and the interpolator order
==========================================

Run: ``make lane-synth top-synth`` at commit f9574b8, slow corner, registers kept, scan flops and clock
gates counted. The synthesized RTL is that of commit 9ea8a1b, with ``INTERP_ORDER`` 2.

.. list-table:: Cells by level
   :header-rows: 1

   * - level
     - cells
     - buffers
     - without buffers
   * - ``dte_lane``
     - 20,778
     - 485
     - 20,293
   * - ``dte_top`` (own logic)
     - 9,368
     - 232
     - 9,136
   * - whole design (4 partitions and the top)
     - 92,480
     -
     -

The count by unit comes from a second synthesis that keeps the hierarchy, so it differs from the flat
netlist by a few percent (``build/dte_lane/reports/synth_units.rpt``).

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
   * - path engine, of which
     - 19,293
   * - Farrow interpolator
     - 6,735
   * - rotator
     - 4,727
   * - sine, cosine and gain scaling
     - 3,422
   * - path records and integrators
     - 3,269
   * - history addressing and read registers
     - 652
   * - path sum
     - 394
   * - elastic buffer, write and read sides
     - 1,376
   * - receiver
     - 78
   * - top: combiner
     - 3,259
   * - top: segment loader
     - 3,029
   * - top: APB bridge
     - 975
   * - top: deskew controller
     - 677
   * - top: register file
     - 566
   * - top: four lane links
     - 657

The ten multipliers of a lane take about 62% of its cells, so the interpolator order moves the size most.
Trial syntheses of the path engine alone at the three orders gave 14,911 cells (linear), 19,211
(quadratic) and 22,647 (cubic), all meeting 8.138 ns by the synthesis estimate. With the 1,591 cells of
the partition shell, the quadratic order comes to about 20,800 cells, nearest the planned 20,000, against
about 16,500 for the linear and 24,200 for the cubic order. We keep ``INTERP_ORDER`` at 2.

The top's own logic is 9,368 cells against the planned 12,000, and no logic was added to reach a size.
