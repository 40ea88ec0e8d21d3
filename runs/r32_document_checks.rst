Fast-lane leave and the first APB access after presetn
======================================================

Run: RTL simulation at 03682f7 (RTL and bench as signed off in runs/r31), with the sign-off bench's
build options, seed 1 and every synchronizer passing a change at the first edge. No layout ran. Two
sentences of the documents did not match the design, and both were rewritten from these results.

Fast lane against the ticks
---------------------------

The specification's drift paragraph gave the fast leave as (11.25 - *L*) / *d* to (12.25 - *L*) / *d*
samples and then 130 to 175 samples for a lane 8 samples ahead at 2.5%, as its gain passes 3.25 to 4.25
samples. The formula gives 130 to 170 there, so the sentence disagreed with itself.

We ran a copy of the bench with one extra run. All four lane clocks share one phase, lane 1 sends its
markers exactly 8 samples ahead of the other three, and after a relock the lane's clock runs fast by *d*
from half a core cycle before its release pop. The count is the number of ticks at which the lane pops,
the release pop included. The common phase was swept over one sample (two lane periods).

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - *d*
     - phases
     - pops
     - formula
     - beyond the formula
   * - 1%
     - 32
     - 327 to 423
     - 325 to 425
     - 2 at the early end, 2 short of the late end
   * - 2.5%
     - 96
     - 133 to 173
     - 130 to 170
     - 3 at both ends
   * - 5%
     - 96
     - 68 to 87
     - 65 to 85
     - 3 and 2
   * - 10%
     - 96
     - 35 to 45
     - 32.5 to 42.5
     - 2.5 at both ends

Past the gain that the formula gives, the lane pops on until its full error takes effect, at the first
tick edge at or after the fourth ``core_clk`` edge after the lane edge of the pair that finds 16 entries.
Those samples count at every *d*, but only show against the formula once *d* is large. No sweep went more than three samples past the
formula's late end. The paragraph now adds up to three samples to the fast range and gives 130 to 173
samples at 2.5%. A figure of 175 would be above both the formula plus three and every simulated leave,
so it was not written. The 100 ppm figures were not simulated again and stay as they are.

The first APB access after presetn
----------------------------------

A small bench around ``dte_top`` held ``core_rst_n`` high or low, raised ``presetn`` 3 ns after a
``pclk`` edge (edge 0) and started one access whose setup phase begins at edge 1, 2 or 3. The counts
give ``pready`` four ``pclk`` cycles after the request, which rises at the edge that ends the setup
phase, and PSLVERR with no wait state while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 20 20

   * - ``core_rst_n``
     - setup from
     - access
     - ``pready`` rises at
     - counts give
   * - high
     - edge 1
     - read of ``ID``, write
     - edge 7, OKAY
     - edge 6
   * - high
     - edge 2
     - read of ``ID``
     - edge 7, OKAY
     - edge 7
   * - high
     - edge 3
     - read of ``ID``
     - edge 8, OKAY
     - edge 8
   * - low
     - edge 1
     - read, write
     - edge 3, PSLVERR
     - edge 2
   * - low
     - edge 2
     - read
     - edge 3, PSLVERR
     - edge 3

The reads returned the ``ID`` value with OKAY and the refused ones 0. The slave's reset is ``presetn``
through the two-stage synchronizer, which releases at edge 2, so the slave misses a setup phase that
ends there and takes the access phase in its first cycle out of reset (``reset_ended`` in the APB
bridge). The specification's ``presetn`` row and the interface's reset row now give this corner.

Sign-off's mutant rows
----------------------

The ``tool:`` rows of ``signoff/pending`` were tried again with ``signoff run signoff/dte_lane.toml
--only mutants`` and the same at ``dte_top`` (signoff 1.6d, six jobs each, RTL and bench of 03682f7).
Both caught 24 of the 30 drawn mutants, with the survivors that the rows name (7, 19, 21, 22, 26 and 28
in the partition, 0, 18, 19, 25, 27 and 28 at the top), so the rows stand::

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see .../mutants/mutants.csv
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see .../mutants/mutants.csv

Not checked
-----------

Both benches were throw-away copies and are not kept. The drift sweep ran lane 1 alone, at a lead of
exactly 8 samples, with first-edge synchronizers, and no drift below 1%. The APB corner ran with the specified clocks at one
phase of ``core_clk`` against ``pclk``.
