Timing constraints
==================

Both levels are timed in two modes. ``func`` is the functional mode at the clock rates of the
specification, and ``shift`` is scan shift at 25 MHz on every clock pin, with all clocks timed together
and ``scan_en`` and ``test_mode`` held at 1. Each level has one SDC for each mode, which sign-off reads,
and a flow SDC that synthesis and layout read.

.. list-table::
   :header-rows: 1

   * - level
     - ``func``
     - ``shift``
     - flow
   * - ``dte_lane``
     - ``constraints/dte_lane_func.sdc``
     - ``constraints/dte_lane_shift.sdc``
     - ``constraints/dte_lane_flow.sdc``
   * - ``dte_top``
     - ``constraints/dte_top_func.sdc``
     - ``constraints/dte_top_shift.sdc``
     - ``constraints/dte_top_flow.sdc``

Every file is arranged the same way: clocks, test inputs, drive and load, on-chip variation (5% early and
late on cells and nets), then the ports by interface, the resets and the crossings. Periods and
uncertainties are the specification's (section Clocks, resets and modes). The top's port budgets are the
specification's too. The partition's budgets are derived below from the top's split.

Partition port budgets
----------------------

Every partition port is registered on both sides of the boundary, except the clocks, resets, ``scan_en``
and ``test_mode``. A ``core_clk`` port path therefore runs from a register at one pin to a register at
the other end, and it has one full cycle for the wire between the partition pin and the top's register,
less the register overheads on each side.

We give each side 1.0 ns. At the slow corner with the 5% derate, clock to output of
``sg13g2_sdfrbpq_1`` into 20 fF is 0.38 ns and its setup is 0.37 ns. The pin buffer and the short route to
the pin take up to 0.3 ns, and a port register may sit up to 0.3 ns off the mean clock arrival, which the
budgets count from.

.. list-table:: ``core_clk`` ports of the partition (east edge)
   :header-rows: 1

   * - item
     - ns
   * - period
     - 8.138
   * - setup uncertainty (3%)
     - 0.244
   * - partition side (clock to output or setup, pin buffer and route, 0.3 off the mean)
     - 1.0
   * - top side (the same for the top's register)
     - 1.0
   * - wire between the partition pin and the top's register, repeaters included
     - 5.894
   * - partition input and output delay, 8.138 - 0.244 - 1.0, rounded up
     - 6.9
   * - minimum input and output delay
     - 0.0

Both maxima count from the mean ``core_clk`` arrival at the partition's port registers. The minimum of
0.0 leaves hold across the boundary to the top, which sees the partition's pin timing in its model and
can pad its own short wires. The top's budget for these wires is the 5.894 ns above, and the top's
registers count the same 1.0 ns.

The lane inputs follow from the top's budget of 7.3 ns maximum and 1.0 ns minimum against the lane clock
at the top's west pin. Between that pin and the partition, the data pass a port buffer and the 80 um west
margin, and the lane clock runs from its south pin up the west margin to the partition's ``lane_clk``
pin. We budget the top's data route at 0.0 to 0.4 ns and the lane clock route at 0.0 to 1.0 ns. The
partition counts its lane inputs from ``lane_clk`` at its own pin, so it takes the late data with no
credit for the clock route, and the early data with all of it.

.. list-table:: lane inputs of the partition (west edge), against ``lane_clk`` at its pin
   :header-rows: 1

   * - bound
     - top pin
     - data route
     - clock route
     - partition
   * - maximum
     - 7.3
     - + 0.4
     - - 0.0
     - 7.7
   * - minimum
     - 1.0
     - + 0.0
     - - 1.0
     - 0.0

With a minimum of 0.0 the partition's own clock insertion (up to 1.5 ns) must be covered by hold buffers
on the lane data inside the partition, as the specification plans. The scan ports count 4.0 ns in and out
against the clock of their chain (``core_clk`` for chain 0, ``lane_clk`` for chain 1), which is loose in
both modes. Every port is driven by ``sg13g2_buf_2`` and every output drives 20 fF, as at the top, so the
top must put a buffer beside each partition pin that it routes far.

The partition's sign-off configuration holds these numbers as its port limits.

Shift-mode clock offset
-----------------------

In shift mode the top drives ``core_clk`` and ``lane_clk`` from their pins at the same time, but they
reach a partition by different routes. On the routed top, ``core_clk`` reaches the partition pins 0.15 to
0.53 ns after ``lane_clk`` at the slow corner and 0.06 to 0.22 ns after it at the fast corner, because
``core_clk`` comes up a spine in the east strip (0.70 to 0.72 ns) and the lane clocks from the west margin
(0.19 to 0.55 ns). Flat timing of the shift mode has yet to confirm these figures. The scan flip-flop
keeps its hold check on D while it shifts, so the functional paths between the two domains (FIFO data
words, Gray pointer bits, the synchronizer inputs) are checked for hold at that offset. A partition timed
alone with both clocks aligned at its pins would miss it.

The partition's shift SDC therefore gives the clocks source latencies that reproduce the offset, widened
to 0 to 0.8 ns. The upper end keeps 0.27 ns of margin over the latest measured offset, so the top's
clock trees can move a little when the top is routed again. The lower end is 0.06 ns under the earliest.

.. list-table::
   :header-rows: 1

   * - clock
     - source latency (ns)
   * - ``core_clk``
     - 0.8
   * - ``lane_clk``
     - 0.0 to 0.8

A path from ``lane_clk`` to ``core_clk`` is then checked for hold with 0.8 ns of offset, and a path the
other way with none, which are the worst cases of the range in each direction. Paths within one clock
lose the spread again to clock reconvergence pessimism removal. We put the spread on ``lane_clk``
because a port timed against a clock with a spread keeps the whole spread as hold pessimism. On
``core_clk`` that would pad the 100 east inputs. On ``lane_clk`` it pads the 17 lane inputs and one
scan input by another 0.8 ns, which costs a few delay cells and leaves their setup slack large.

The offset has to stay small. Inside the partition ``core_clk`` also reaches the read side of the
elastic buffer later than ``lane_clk`` reaches the write side (by about 0.25 ns at the fast corner), so
with 0.8 ns at the pins a crossing into ``core_clk`` needs about 1 ns of delay cells at the fast corner
for hold. That is
about 2.6 ns at the slow corner, and the longest crossing then takes 4.1 ns against its 6.0 ns bound. The
core paths into the head register share those delay cells and keep 0.9 ns of setup slack. The first
estimate of 2.0 ns asked for over 5 ns at the slow corner, which hold repair could not place without
breaking setup.

Flow constraints
----------------

Placement and repair work on one SDC, which must serve both modes. The flow SDC of each level is the
functional SDC with three changes.

* ``scan_en`` and ``test_mode`` are not held by case analysis. The scan paths and the reset bypasses are
  then timed, and hold on the scan paths is repaired. Both inputs get a 6.0 ns bound instead.
* The crossings keep their 6.0 ns bound but not the hold cut. Their hold checks, at the functional
  periods, stand in for the shift mode, where the clocks are timed together.
* In the partition, the source latencies of the shift mode are added, so repair pads the crossings and
  the lane inputs for the offset. The latency on ``core_clk`` is the same for every register and every
  port reference, so it changes no functional path within the clock.

Views of the hardened partition for the top are timed with the functional SDC, without the source
latencies.

Exceptions
----------

Every exception is listed here with its reason, which the SDC repeats beside it. There is no multicycle
path and no false path inside one clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - exception
     - level
     - mode
     - reason
   * - ``scan_en`` and ``test_mode`` at 0 by case analysis
     - both
     - ``func``
     - scan flip-flops take their functional inputs, resets come from their synchronizers and clock gates
       follow their enables
   * - ``scan_en`` and ``test_mode`` at 1 by case analysis
     - both
     - ``shift``
     - scan flip-flops shift, resets come straight from the pins and clock gates are open
   * - ``set_max_delay 6.0 -ignore_clock_latency`` and ``set_false_path -hold`` from every reset pin
     - both
     - all
     - the resets are asynchronous and are released through synchronizers, so the wire is bounded and the
       removal check, which has no clock to refer to, is dropped
   * - write pointer into ``u_read.u_wptr_sync.stage1``
     - ``dte_lane``
     - ``func``
     - Gray coded, one bit changes at a time
   * - read pointer into ``u_write.u_rptr_sync.stage1``
     - ``dte_lane``
     - ``func``
     - Gray coded, one bit changes at a time
   * - FIFO entries into ``u_read.head``
     - ``dte_lane``
     - ``func``
     - the head loads an entry only after the synchronized write pointer has passed it, two or more
       ``core_clk`` cycles after the entry settled
   * - overflow and framing-error toggles and the framed flag into ``u_read.u_overflow_sync``,
       ``u_read.u_frame_error_sync`` and ``u_read.u_framed_sync``
     - ``dte_lane``
     - ``func``
     - single bits into two-stage synchronizers
   * - reset copies into ``u_resets.u_lane_reset_copy`` and ``u_resets.u_core_reset_copy``
     - ``dte_lane``
     - ``func``
     - single bits into two-stage synchronizers
   * - request into ``u_apb_bridge.u_req_sync`` and acknowledge into ``u_apb_bridge.u_ack_sync``
     - ``dte_top``
     - ``func``
     - handshake lines into two-stage synchronizers
   * - held address, data and direction into ``u_apb_bridge.access_*``
     - ``dte_top``
     - ``func``
     - stable from before the request rises until the acknowledge has returned
   * - held response into ``u_apb_bridge.apb_prdata`` and ``apb_pslverr``
     - ``dte_top``
     - ``func``
     - stable from before the acknowledge rises until the request falls
   * - ``set_max_delay 6.0`` and ``set_false_path -hold`` from ``scan_en`` and ``test_mode``
     - both
     - flow only
     - the two inputs are static during a test and are left free in the flow

Every crossing exception bounds the path to 6.0 ns without clock latency and cuts its hold check. It
names the clock that launches and the first register that receives, so the Gray pointer buses can be
found by the names of their synchronizers (``u_wptr_sync``, ``u_rptr_sync``) when their bit-to-bit skew is
measured. The reset copies between ``core_clk`` and ``pclk`` at the top take the reset pins themselves,
so the bound on the reset pins covers them. In the shift mode the clocks are timed together, so the
crossings need no exception there.
