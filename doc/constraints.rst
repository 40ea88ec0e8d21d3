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

The segment inputs (``seg_*``) take a split of their own, read from flat timing of release 1.1. Their
top registers (the loader's link stages) stand beside the partition's east edge, so the segment words
arrive within 1.4 ns of the mean ``core_clk`` arrival at the slow corner and no earlier than 0.17 ns at
the fast one. The partition counts them at 4.0 ns maximum and 0.1 ns minimum, which leaves the top 2.6 ns
of margin on the late side and 0.07 ns on the early side. The partition then has 3.9 ns from its pin to
the port register and needs no hold buffers on these inputs. With the shared 6.9 and 0.0 ns they had
been the partition's thinnest paths (+0.055 ns at sign-off), two hold buffers deep.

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
reach a partition by different routes. ``core_clk`` comes up a spine in the east strip, and the lane
clocks come up the west margin, which is shorter. The scan flip-flop keeps its hold check on D while it
shifts, so the functional paths between the two domains (FIFO data words, Gray pointer bits, the
synchronizer inputs) are checked for hold at the offset between the two clocks at the partition pins. A
partition timed alone with both clocks aligned at its pins would miss it.

The top therefore delays each lane clock to meet ``core_clk`` at the partition pins. After the clock tree
is built, a chain of ``sg13g2_buf_2`` goes in front of each partition's ``lane_clk`` pin until the lane
clock arrives with ``core_clk`` at the slow corner (``flow/dte_top/lane_clock_delay.tcl``). Buffers and
wire make up the spine too, so the two routes scale alike from corner to corner. The lane clock route
stays inside its budget of 1.0 ns, because the spine does.

The partition's shift SDC gives the clocks source latencies that pad the crossings for ``core_clk`` from
0.4 ns before to 0.4 ns after ``lane_clk``. Flat timing measures the real offset at every partition in
every build and fails when it comes within 0.2 ns of either end.

.. list-table::
   :header-rows: 1

   * - clock
     - source latency (ns)
   * - ``core_clk``
     - 0.4
   * - ``lane_clk``
     - 0.0 to 0.8

A path from ``lane_clk`` to ``core_clk`` is then checked for hold with ``core_clk`` 0.4 ns late, and a path
the other way with ``core_clk`` 0.4 ns early, which are the worst cases of the range in each direction.
Paths within one clock lose the spread again to clock reconvergence pessimism removal. We put the spread
on ``lane_clk`` because a port timed against a clock with a spread keeps the whole spread as hold
pessimism. On ``core_clk`` that would pad the 100 east inputs. On ``lane_clk`` it pads the 17 lane inputs
and one scan input by another 0.8 ns, which costs a few delay cells and leaves their setup slack large.

The padding used to cover 0 to 0.8 ns, when the lane clocks went straight up the west margin and
``core_clk`` reached the partitions 0.47 to 0.78 ns after them at the slow corner. The crossings into
``core_clk`` then needed about 1 ns of delay cells at the fast corner, and the partition's clock tree
builder made the lane clock's tree end up to 0.33 ns later to spare some of them. That wait took the lane
clock's insertion to 1.69 ns, over its budget of 1.5 ns (runs/r11).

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
   * - ``set_max_delay 1.2 -ignore_clock_latency`` from the top's reset pins to the partitions' reset pins,
       and 4.8 ns from the partition's reset pins
     - both
     - all
     - with ``test_mode`` at 1 the top's wire and the partition's reset tree run in series into the
       flip-flops, so the 6.0 ns bound is shared between the levels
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

Parasitics
----------

Sign-off sets the technology LEF's via resistance on every cut layer and then extracts each level once
with the kit's OpenRCX rules, whose content the platform's ``rcx_patterns.rules`` shares. It times the
slow corner with every capacitance 1.12 times the extracted one and the fast corner with 0.88 times,
which is the ``C_UNIT`` of its SPEF files. The flow does the same with a copy of the kit's rules for each
corner. ``scripts/corner_rules.py`` writes them into ``build/rules/`` with the coupling and fringe columns
of every capacitance table (``OVER``, ``UNDER``, ``OVERUNDER``, ``DIAGUNDER``) scaled, and the resistance
tables as they are. It stops on any line of the rules that it cannot place (``make rules-faults``). On
the routed partition of runs/r12 the slow copy gave every one of the 27,145 nets 1.1200 times the wire
capacitance of the unscaled rules.

.. list-table:: Via resistance of sign-off and of every flow stage (``scripts/cut_resistance.tcl``)
   :header-rows: 1

   * - cut layer
     - ohms per cut
   * - ``Cont``
     - 22
   * - ``Via1`` to ``Via4``
     - 20
   * - ``TopVia1``
     - 4
   * - ``TopVia2``
     - 2.2

Every layout stage estimates its wires with the platform's layer values and these via values, and every
extraction of the flow takes them too: repair after routing, the final stage's reports, the SPEF views,
the partition's timing views, flat timing through the SPEF files, and the correlation. The platform's
layer values give each via layer above ``Cont`` a tenth of sign-off's resistance and leave it in the
database, where a later extraction reads it. The script therefore sets the values after them, in kilohms
for the estimate and in ohms on the database's cut layers. The clock trees are then balanced on the same
via resistance that is extracted and signed off.

Through release 1.2.1 the flow estimated and extracted with the platform's values. With the changed
top's wires extracted on the LEF's values, flat timing of release 1.2.1 read the ``core_clk`` spread at
0.464 ns against its 0.45 ns budget (runs/r23). With both levels extracted on sign-off's values, release
1.2.1's layouts read 0.401 ns. Trees balanced on a tenth of the via resistance are not balanced on the
wires that sign-off sees, so every stage now takes sign-off's values.

The timer holds one extraction for all corners of a session. Repair after routing therefore runs
twice, first for setup on the slow copy and then for hold on the fast copy. The final stage extracts
each corner in turn and writes that corner's reports only. The SPEF views (``6_final_slow.spef``,
``6_final_fast.spef``, ``6_final_typ.spef``), the Liberty views of the abstracts and flat timing
each take the corner's own copy.

The flow and sign-off now extract from the same rules with the same via resistance. Before, on the
routed partition of runs/r12, sign-off's typical SPEF held 3% less wire capacitance in total than the
flow's and about four times the resistance, with vias and pin contacts at 20 ohm a cut against the
flow's 2 ohm. Those figures have not been measured again with sign-off's via values. The correlation
measures the difference that remains in timing.

Correlation
~~~~~~~~~~~

``make correlation`` times each routed level in the flow's timer as sign-off does: one corner a
session on that corner's rules and sign-off's via resistance, with the level's functional sign-off
SDC, setup at slow and hold at fast. It sets the worst slack of every endpoint beside
sign-off's own (``sta.tsv`` of the timing folders named by ``LANE_SIGNOFF`` and ``TOP_SIGNOFF``) for
the 20 endpoints that sign-off reads worst. The residual is the flow's slack less sign-off's, so a
positive residual is the flow's optimism. The tables of both levels go to ``build/correlation/``, with
the worst, mean and least residual of each check. The script stops on a missing report, a row that it
cannot read, a file cut short and an endpoint of the 20 that the flow does not time (``make
correlation-faults``). ``make signoff`` runs the correlation again on its own sign-off reports.

The repair margins after routing were set from the residuals of runs/r12, where the flow still
extracted with the platform's via values. They are kept here with the margins that follow from them.

.. list-table:: Residuals of the 20 worst endpoints in runs/r12, flow on the platform's via values (ns)
   :header-rows: 1

   * - level
     - check
     - worst
     - mean
     - least
   * - ``dte_lane``
     - setup, slow
     - +0.006
     - +0.002
     - -0.005
   * - ``dte_lane``
     - hold, fast
     - +0.011
     - +0.008
     - +0.006
   * - ``dte_top``
     - setup, slow
     - +0.036
     - -0.072
     - -0.124
   * - ``dte_top``
     - hold, fast
     - +0.017
     - +0.002
     - -0.006

The partition agreed within 11 ps. At the top the flow read the long east-strip paths 0.07 to
0.12 ns worse than sign-off, and only the four ``core_rst_n`` pins of the partitions better, by up
to 0.036 ns. The setup margins of repair after routing follow from the worst residual, with room for
a rebuild to move it: 0.05 ns in the partition and 0.1 ns at the top, where the top used to keep 0.5 ns
to cover the 12% of capacitance that the flow did not count. The hold margin of 0.05 ns covers the
worst hold residual, 0.017 ns. The last correlation on the platform's via values, on the layouts of
runs/r20 that releases 1.2 and 1.2.1 carry, gave worst residuals of +0.001 ns for setup and +0.022 ns
for hold in the partition, and +0.026 ns and +0.010 ns at the top, each within those margins.

Release 1.3 is the first release whose flow extracts with sign-off's via values. Its residuals are read
against the same margins, 0.05 ns and 0.1 ns for setup and 0.05 ns for hold.

Flat timing
-----------

Sign-off times each level on its own: the partition against its port budgets, and the top against
the partition's timing view. Flat timing joins the two. The top's routed netlist is linked with every
``u_laneN`` as the partition's full routed netlist, and the extracted parasitics of the top and of the
partition (read once for each instance) are annotated. This shows what neither level sees alone: the
clock trees from the top pins to every register, the offset between ``core_clk`` and the lane clocks
at the partition pins in the shift mode, the Gray pointer buses, and the paths across the partition
boundary. Each session times one corner and one mode, so four sessions cover slow and fast in
``func`` and ``shift``. A session takes about ten seconds on four threads and 1.4 GB.

Constraints
~~~~~~~~~~~

``constraints/dte_flat_func.sdc`` and ``constraints/dte_flat_shift.sdc`` source the top's SDC of the
mode. The top's file defines the clocks at the top ports, the port budgets, the derates and the top's
own exceptions. The functional file then adds the partition's crossing exceptions for each instance,
with ``lane_clkN`` in place of ``lane_clk`` and the pins under ``u_laneN/``, each with the reason that
the partition's SDC gives. The partition's port delays, driving cells and reset bounds stay out,
because the top's ports, clocks and reset pins reach every partition pin in the flat netlist. The
partition's shift SDC has no exception inside the partition, and its source latencies only stand in
for the top's clock routes, which flat timing sees as they are. The shift file therefore adds nothing
to the top's.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - how it is measured
   * - slack
     - WNS, TNS and failing endpoints by capturing clock, with the recovery and removal checks of the
       reset pins counted apart from the data checks
   * - unconstrained endpoints
     - endpoints that check_setup lists and that have no timed path at all (an endpoint whose only
       bound is the delay exception on a reset pin is counted as bounded)
   * - crossing hold
     - worst hold slack at the D pins inside each partition, for launch on ``lane_clkN`` and
       capture on ``core_clk`` and the other way round. The functional mode cuts these checks, so
       there must be none. The shift mode times them at the offset that the top's trees give.
   * - Gray bus delay
     - late arrival at the synchronizer's D pin less the late clock arrival at the launching
       register, which is the path that ``set_max_delay -ignore_clock_latency`` bounds
   * - Gray bus skew
     - the window in which the bus's five bits can change at the D pins: the latest late arrival
       less the earliest early arrival, from the launch clock edge with clock latency and derates
   * - insertion
     - late arrival at the sinks less the late arrival at the clock port. It is also split at each
       partition, at the first cells inside it.
   * - skew with OCV
     - the worst pair of sinks, late arrival of one less early arrival of the other, less the
       pessimism that their last common driver removes (its late less its early arrival)
   * - spread
     - the range of the sinks' arrivals midway between early and late, which leaves the derates out
   * - clock offset
     - in the shift mode, the arrival of ``core_clk`` less that of the lane clock at each partition,
       taken at the first cells inside it. The latest offset is the late ``core_clk`` arrival less the
       early lane clock arrival, and the earliest is the early ``core_clk`` arrival less the late lane
       clock arrival.

The sinks of a tree are the registers and the SRAM clock pins. Clock gates are nodes of the tree,
not sinks, because they sit one gate and a subtree ahead of the registers behind them by design.
``report_clock_skew`` counts a clock gate as the target of its enable check. On the routed top it
reads 0.89 ns for ``core_clk`` (0.65 ns without the 0.24 ns of uncertainty) where the registers'
own worst pair is 0.46 ns, so its figure is kept in the session's reports only. The skew figures
above were checked against an exhaustive search over all pairs of sinks of one partition and of
the top's own sinks.

The clock offset is judged against the range that the partition is padded for. The check reads that
range from the ``set_clock_latency -source`` lines of ``constraints/dte_lane_shift.sdc``, from the
``core_clk`` minimum less the ``lane_clk`` maximum up to the ``core_clk`` maximum less the ``lane_clk``
minimum (-0.4 to 0.4 ns with the latencies of the section Shift-mode clock offset). At both corners the
earliest and the latest offset of every partition must stay at least 0.2 ns inside that range, which
leaves room for a rebuilt top before the partition's hold repair runs out. A latency line that the check
cannot read fails it, as does a missing bound on either clock.

Results
~~~~~~~

``make flat-timing`` in the clean run of runs/r13 (commit 4edfea7), each corner on its own parasitics,
extracted with the platform's via values.
Targets in brackets are the clock plan's budgets, the others the specification's limits.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - ``func`` slow
     - ``shift`` slow
     - ``func`` fast
     - ``shift`` fast
   * - setup WNS, data (ns)
     - 0
     - 0.172
     - 1.541
     - 2.795
     - 4.221
   * - setup WNS, reset pins (ns)
     - 0
     - 2.973
     - 0.800
     - 5.178
     - 3.911
   * - hold WNS (ns)
     - 0
     - 0.236
     - 0.236
     - 0.094
     - 0.094
   * - unconstrained endpoints
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold at crossing D pins, worst (ns)
     - 0
     - cut
     - 1.157
     - cut
     - 0.463
   * - Gray write pointer, delay / skew (ns)
     - 6.0 / 1.0
     - 2.65 / 0.80
     - 2.65 / 0.80
     - 1.08 / 0.32
     - 1.08 / 0.32
   * - Gray read pointer, delay / skew (ns)
     - 6.0 / 1.0
     - 0.98 / 0.64
     - 0.98 / 0.64
     - 0.41 / 0.27
     - 0.41 / 0.27
   * - ``core_clk`` insertion (ns)
     - 5.1
     - 2.77
     -
     - 1.11
     -
   * - ``core_clk`` to the partition pins / inside (ns)
     - (1.0) / (2.2)
     - 0.80 to 0.83 / 1.86
     -
     - 0.31 to 0.32 / 0.76
     -
   * - ``core_clk`` skew with OCV, all / in a partition (ns)
     - 0.8 / 0.6
     - 0.550 / 0.357
     -
     - 0.203 / 0.143
     -
   * - ``core_clk`` spread, all / in a partition (ns)
     - (0.45) / (0.3)
     - 0.362 / 0.243
     -
     - 0.127 / 0.097
     -
   * - lane clocks to the partition pin / inside (ns)
     - \- / 2.7 (1.5)
     - 0.75 to 0.84 / 1.22
     -
     - 0.30 to 0.33 / 0.49
     -
   * - lane clock skew with OCV (ns)
     - 0.5
     - 0.259
     -
     - 0.111
     -
   * - clock offset at the partition pins, earliest to latest (ns)
     - -0.2 to 0.2
     -
     - -0.11 to 0.13
     -
     - -0.06 to 0.04

The clock tree figures are the same in both modes. They are judged at the slow corner and shown at
the fast one. The lane clock's figure to the partition pin is the top's own, from its final reports.

Every limit of the specification and every budget of the clock plan is met. The thinnest figures are
the Gray write pointer's skew (0.80 ns against 1.0 ns) and the shift-mode reset recovery (0.80 ns).
The offset keeps at least 0.274 ns to either end of the partition's padding, against the 0.2 ns that
the check asks for.

Reset pins in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 the reset pins reach the flip-flops through the bypass multiplexers, so the
top's 6.0 ns bound from its pins covers the top's wire and the partition's reset tree in series. Each
level met 6.0 ns alone, but flat timing found 171 recovery checks failing by up to 0.88 ns in the
shift mode at the slow corner (the core reset enters the partition at its east edge, is released at a
third of its length and runs back to the east end). The bound is now shared: 1.2 ns of top wire to
the partition pins and 4.8 ns inside, in every SDC of both levels. Flat timing then keeps 1.15 ns of
recovery slack.

Faults
~~~~~~

The check is seen to fail on each fault of ``tests/cases/flat_faults.txt``, which names the items
that must fail. The session's own faults load a Gray bit's net with 1 pF, put a wire of 3.0 ns into
one partition's ``core_clk`` tree and of 0.7 ns or 1.5 ns to one leaf of a ``core_clk`` or lane
clock tree, and cut a lane clock at its root, the ``core_clk`` tree at the top's root buffer and one
partition's ``core_clk`` tree at its root. One gives every register with a reset pin a removal time
of 3.0 ns. Two delay ``core_clk`` at its source in the shift mode: by 2.0 ns, where the partitions are
padded for 0.4 ns, and by 0.15 ns at the slow corner, which leaves lanes 1 to 3 0.124 to 0.139 ns
below the upper end of the padding while every hold check still passes (runs/r13). Two runs take the wrong constraints: the top's
alone, which leaves the partition crossings' hold checks in the functional mode, and the functional
file in the shift mode, which cuts the hold checks that the shift mode must time. Four more spoil the
figures file itself (cut short, an unreadable line, no header line, no file), and one takes the
``core_clk`` latency out of a copy of the partition's shift SDC, so that the padding cannot be read.

What is not covered
~~~~~~~~~~~~~~~~~~~

The clock trees are judged at the slow corner only. The clock offset is taken at the first cells
inside a partition, because the timer gives no arrival at the partition's own pin, so it includes the
few picoseconds of wire from the pin to those cells. The check reads the padding from the partition's
shift SDC alone. The flow SDC holds the same latencies, which the partition's hold repair used, and it
is not compared with the shift SDC. The reset hold groups are judged where a session finds them (the
functional mode), so a session that lost them altogether would not fail. The fault modes find clock
nets by the names that the clock-tree stage gives them, so a rebuild that renames them makes the fault
run fail as a session, not pass.

The derivative
~~~~~~~~~~~~~~

``make VARIANT=_4k flat-timing`` times ``dte_top_4k`` with the full routed netlists of its four
``dte_lane_4k`` partitions, in the same four sessions and against the same limits. The derivative
shares the base's SDC files, so the partitions' crossing exceptions in ``constraints/dte_flat_func.sdc``
and the padding that the offsets are judged against (-0.4 to 0.4 ns, from
``constraints/dte_lane_shift.sdc``) are the base's. So are the clock plan's budgets in the check, 2.2 ns
of ``core_clk`` inside a partition, 0.3 ns and 0.45 ns of spread and 1.5 ns of lane clock inside a
partition, except the spine's. The derivative's spine from the top's pin to the partition pins has a
budget of 1.3 ns where the base's has 1.0 ns, since its die is 575 um taller (specification, section The
4,096-sample derivative, Clocking), and the Makefile passes it to the check (``FLAT_SPINE_BUDGET``).
``make VARIANT=_4k flat-faults`` makes the same faults on the
derivative's sessions, and the correlation and the timing-model check take the derivative's levels
and sign-off folders in the same way (``build/correlation_4k``, ``build/timing_model_4k``).

The derivative's first routed layout, built with the flow of commit 264bc23, passed 417 of the 430
items of ``make VARIANT=_4k flat-timing``, and ``make VARIANT=_4k flat-faults`` reported all 17 faults.
The 13 misses are the slow functional setup, the ``core_clk`` spine to the partition pins in both modes
at the slow corner, and the shift-mode offset margin at three partitions.

.. list-table:: Flat timing of ``dte_top_4k``, first routed layout
   :header-rows: 1
   :widths: 40 25 35

   * - item
     - target
     - measured
   * - setup WNS, functional, slow
     - 0
     - -0.207 ns, 36 endpoints, from the history's half bits (``word_half``) to the Farrow registers
   * - hold WNS, fast
     - 0
     - +0.071 ns
   * - reset recovery, shift mode, slow
     - 0
     - +0.049 ns
   * - ``core_clk`` insertion
     - 5.1 ns
     - 3.438 ns
   * - ``core_clk`` to the partition pins
     - (1.0 ns)
     - 1.239 to 1.332 ns, missed
   * - ``core_clk`` inside a partition
     - (2.2 ns)
     - 2.021 to 2.034 ns
   * - ``core_clk`` skew overall and in a partition
     - 0.8 and 0.6 ns
     - 0.672 and 0.379 ns
   * - ``core_clk`` spread overall and in a partition
     - (0.45 and 0.3 ns)
     - 0.423 and 0.253 ns
   * - lane clock inside a partition, skew
     - 2.7 ns (1.5 ns), 0.5 ns
     - 1.368 to 1.413 ns, 0.400 ns
   * - Gray buses, skew and delay
     - 1.0 and 6.0 ns
     - 0.555 and 2.842 ns
   * - shift-mode offset, slow
     - within -0.4 to 0.4 ns, 0.2 ns inside
     - -0.059 to 0.261 ns, lanes 0 to 2 only 0.139 to 0.195 ns inside, missed
   * - shift-mode offset, fast
     - the same
     - -0.025 to 0.100 ns, at least 0.300 ns inside

The first full pass (runs/r30) at commit d9df90a first judged the spine against the base's 1.0 ns and
failed those eight items alone (1.224 to 1.243 ns, 422 of 430 passed). With the derivative's budget of
1.3 ns the same figures pass all 430 items, and ``make VARIANT=_4k flat-faults`` reports all 17 faults
again (commit f12ce28). The top laid out again with the mended deskew controller (runs/r31, commit
db43365) passes all 430 items too, with the figures below, and all 17 faults are reported on it.

.. list-table:: Flat timing of ``dte_top_4k`` (runs/r31)
   :header-rows: 1
   :widths: 40 25 35

   * - item
     - target
     - measured
   * - setup WNS, functional, slow
     - 0
     - +0.098 ns
   * - hold WNS, fast
     - 0
     - +0.065 ns
   * - reset recovery, shift mode, slow
     - 0
     - +0.475 ns
   * - ``core_clk`` insertion
     - 5.1 ns
     - 3.307 ns
   * - ``core_clk`` to the partition pins
     - (1.3 ns)
     - 1.155 to 1.213 ns
   * - ``core_clk`` inside a partition
     - (2.2 ns)
     - 2.083 to 2.091 ns
   * - ``core_clk`` skew overall and in a partition
     - 0.8 and 0.6 ns
     - 0.570 and 0.369 ns
   * - ``core_clk`` spread overall and in a partition
     - (0.45 and 0.3 ns)
     - 0.300 and 0.242 ns
   * - lane clock inside a partition, skew
     - 2.7 ns (1.5 ns), 0.5 ns
     - 1.416 to 1.465 ns, 0.409 ns
   * - Gray buses, skew and delay
     - 1.0 and 6.0 ns
     - 0.918 and 2.958 ns
   * - shift-mode offset, slow
     - within -0.4 to 0.4 ns, 0.2 ns inside
     - -0.113 to 0.160 ns, at least 0.240 ns inside
   * - shift-mode offset, fast
     - the same
     - -0.029 to 0.122 ns, at least 0.278 ns inside

In the first routed layout the derivative's offsets stayed within the base's padding, but at the slow corner lanes 0 to 2 came
closer than 0.2 ns to its upper end. To keep that margin with this top, the upper end would have to be
at least 0.461 ns (0.261 ns plus the margin), so the partition's shift SDC would need a ``core_clk``
source latency of about 0.5 ns where the base has 0.4 ns, or the top would have to bring the lane clocks
closer to ``core_clk`` at the partition pins. The shift SDC is shared with the base, and a wider padding
would cost the base's partition more hold repair, so it is left as it is.

Since the first full pass the top's lane clock chains bring every lane within 0.2 ns of that end, with
0.240 ns to spare at lane 0 in runs/r31 (0.201 ns in the first full pass), so the shared padding is
kept.

On the first routed layout, with sign-off's timing of both levels run for it (``--only slack``), ``make VARIANT=_4k
correlation`` read residuals within the repair margins: at worst -0.006 ns for setup and +0.002 ns for
hold in the partition, and -0.019 ns and +0.017 ns at the top. ``make VARIANT=_4k timing-model-check``
found the partition's view at most 0.0077 ns from flat timing over all 720 partition pins, and the faults
of both checks were all reported.

In the first full pass (runs/r30), with sign-off's timing from the same run, the partition's residuals
are -0.006 ns for setup and +0.002 ns for hold at worst. At the top the flow reads setup 0.113 to 0.169 ns
below sign-off over the 20 worst endpoints, so it errs on the safe side there, and hold +0.008 ns. The
timing-model check finds the partition's view at most 0.034 ns from flat timing over the 720 partition
pins (``dsk_framed`` of lane 0, a ``core_clk`` output at slow), and the faults of both checks are all
reported. In runs/r31 the residuals are -0.006 and +0.002 ns in the partition and -0.009 and +0.009 ns at
the top, and the view lies at most 0.028 ns from flat timing (``sts_full_err`` of lane 0, setup).
