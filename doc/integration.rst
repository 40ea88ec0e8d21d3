Integration
===========

``dte_top`` goes into the chip as one hard block. It holds four placements of the hardened lane partition
``dte_lane`` (``u_lane0`` to ``u_lane3``, lane 0 to the south), the east strip with the deskew
controller, the loader and its two table SRAMs, the combiner and the APB3 port, and its own clock trees,
port buffers and power grid. The die is 4656.96 x 2328.48 um. This page gives what the chip must provide
at the block's edge and what the block's views assume.

Release 1.3 rebuilds both levels from the RTL. Its partition reads the history SRAMs only for the taps
that it needs (specification, section History), which lowers the block's power, and the clip bits of
``STATUS`` [21:18], which release 1.2.1 made in the metal layers alone, are now part of the RTL. The
partition is 107.04 um wider than release 1.2.1's, with a die of 3756.96 x 536.76 um, and the top's east
strip is narrower by the same amount. The top's outline, every signal pin and every budget at the block's
edge are those of release 1.2.1, so the chip sees the same boundary (section Pins and budgets).

Release 1.3.2 drops in for release 1.3 and 1.3.1 with the same outline, pins and budgets. Its partition is
release 1.3's, byte for byte. Its top has one RTL change, in the APB bridge, where core reset now drops a
pending request in every state (specification, section Clocks, resets and modes), and it is laid out
again with lane clock chains that the flow checks once more on the global routes.

The block as it stands (runs/r31) drops in for release 1.3.2 with the same outline, pins and budgets. Its
partition is release 1.3.2's, byte for byte. Its top changes the deskew controller, which now measures
every held marker from its arrival and drops a lane that comes to hold a marker while the running lanes
are waited for (specification, section Deskew controller), and it is laid out again with a tree step
that moves a late partition clock pin up its branch. Ports, registers and port budgets are unchanged.

Figures of the block as it stands come from runs/r31, those of release 1.3 from its release run
(runs/r25), and those of release 1.3.2 from runs/r27. Figures of an earlier release name their
run, and where no run is named they come from the release run of 1.2 at commit 7c317ad (runs/r21).

Views
-----

The views are those of the block as it stands, both levels built from ``rtl/``. Release 1.3.2 is built
from its release commit, 19831f2, release 1.2.1 from its release commit, 0f7fa00, and release 1.2 from 7c317ad. Releases 1.0 and 1.1 are
built from their release commits, 1932de7 and dd76e2a.

``make views`` writes the hand-off views of both levels, the partition's under ``build/views/dte_lane/``
and the top's under ``build/views/dte_top/``. The chip needs the top's views. The partition's views are
what the top was built and signed off on, and they are handed over so that the top's own timing can be
repeated. The partition's files have the same form as the top's below, under its own name.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - how it is made
   * - ``dte_top.gds``
     - streamed from the final DEF, with the cells' and SRAMs' own GDS and the routed partition's GDS
       merged in
   * - ``dte_top.lef``
     - abstract of the routed top, with the occupied layers blocked
   * - ``dte_top_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - timing model of the routed top, one session for each corner on that corner's extraction
       (see Timing model below)
   * - ``dte_top_slow.spef``, ``_fast.spef``, ``_typ.spef``
     - extracted parasitics of the top's own wires at each corner, on sign-off's rules and via
       resistance (Timing constraints, section Parasitics)
   * - ``dte_top.v``
     - routed netlist, with ``u_laneN`` as instances of ``dte_lane``
   * - ``dte_top_func.sdc``, ``dte_top_shift.sdc``
     - the sign-off SDC of each mode, written out on the routed top so that every port delay names the
       register clock pin whose mean arrival it counts from

``make handoff`` collects the block as it stands under ``build/handoff/``:

* the views of both levels, the partition's under ``dte_lane/`` and the top's under ``dte_top/``, with the
  file names above;
* the RTL, ``rtl/`` as it stands, under ``rtl/``;
* the tables of the Gray pointer buses and the clock trees from ``make flat-timing`` at the slow and fast
  corners (``flat/gray_buses.txt`` and ``flat/clock_trees.txt``);
* ``manifest.tsv``, with the path, size and SHA-256 of every file and the commit that was checked out
  when the files were collected.

The hand-off stops on flat timing figures older than the netlists and parasitics, so ``make flat-timing``
must run first after a new layout. Every view is made again whenever the layout it comes from changes, so
the views must be taken from one build.

Pins and budgets
----------------

Lanes enter on the west edge, the output streams leave on the east edge, and APB, clocks, resets and test
ports sit on the south edge. Every signal pin stands at release 1.2.1's place, layer and size, which the
floorplan takes from a table of that release's pins and ``make top-pin-check`` compares on the routed top
(specification, section Floorplan and clocking). The budgets are those of the top's SDC (Timing
constraints). An input delay is the latest or earliest time after the reference edge at which the chip may
change the pin, and an output delay is the time that the chip needs after the pin. Every input is timed as
driven by ``sg13g2_buf_2`` and every output as loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 10 32 22 12 12 12

   * - edge
     - pins
     - reference
     - max (ns)
     - min (ns)
     - period (ns)
   * - west
     - ``laneN_data[15:0]``, ``laneN_marker`` (inputs)
     - ``lane_clkN`` at its pin
     - 7.3
     - 1.0
     - 16.276
   * - east
     - ``txN_data[31:0]``, ``txN_strobe`` (outputs)
     - mean ``core_clk`` arrival at the port registers
     - 3.3
     - 0.0
     - 8.138
   * - south
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]`` (inputs)
     - mean ``pclk`` arrival
     - 10.0
     - 0.0
     - 20.0
   * - south
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` (outputs)
     - mean ``pclk`` arrival
     - 10.0
     - 0.0
     - 20.0
   * - south
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - mean arrival of the chain's clock
     - 4.0
     - 0.0
     - that of the clock
   * - south
     - ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``, ``presetn``
     - asynchronous
     - 6.0 from the pin
     -
     -
   * - south
     - ``scan_en``, ``test_mode``
     - static
     -
     -
     -
   * - south
     - ``core_clk``, ``lane_clk0`` to ``lane_clk3``, ``pclk``
     - clock pins
     -
     -
     -

The setup uncertainty is 3% of each period (0.244 ns on ``core_clk``, 0.488 ns on the lane clocks and
0.6 ns on ``pclk``) and the hold uncertainty is 0.05 ns. The reset bound of 6.0 ns from the pin is shared
with the partitions, which take 4.8 ns behind their own reset pins and leave the top 1.2 ns of wire to
them. It is taken without clock latency and with no removal check, because the resets are released
through synchronizers.

Inside the block, every ``dte_lane`` pin except the clocks, resets, ``scan_en``, ``test_mode`` and the
scan chains is registered on both sides. The partition's ``core_clk`` pins on its east edge count 6.9 ns
maximum and 0.0 ns minimum from the mean ``core_clk`` arrival, except the segment inputs (``seg_*``),
which count 4.0 ns maximum and 0.1 ns minimum from release 1.2 on. Their drivers at the top, the loader's
link stages, stand beside the partition's east edge. The lane inputs on the west edge count 7.7 ns and
0.0 ns against ``lane_clk`` at the partition's own pin (Timing constraints, section Partition port
budgets). These budgets concern the chip only if the top is rebuilt.

Clocks
------

All five clocks are asynchronous to each other and enter on the south edge. The block builds its own trees
from its pins, so the chip delivers each clock to one pin and does not balance it against the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - pin
     - frequency
     - inside the block (flat timing of the layout at 7f96bf7, slow corner, runs/r31)
   * - ``core_clk``
     - 122.88 MHz
     - 0.87 to 0.97 ns to the partition pins (budget 1.0 ns) and 2.87 ns to the sinks against the limit
       of 5.1 ns, with a spread of 0.378 ns over the block (budget 0.45 ns) and 0.261 ns in a partition
       (budget 0.3 ns)
   * - ``lane_clk0`` to ``lane_clk3``
     - 61.44 MHz
     - up the west margin to each partition's pin, then 1.49 ns inside a partition against 2.7 ns
       (budget 1.5 ns)
   * - ``pclk``
     - 50 MHz
     - the APB bridge's tree only
   * - all, in ``shift``
     - 25 MHz
     - every clock timed together

Flat timing of that layout passes all 430 items of its check. The jitter and any other error of the chip's
clocks at these pins must fit in the uncertainties above. The output and APB budgets count from the mean
arrival at the block's port registers, so the chip must add the block's insertion to its own when it
times those ports. The block's Liberty view does this by itself,
because its arcs start at the clock pin and include the tree.

In the shift mode ``core_clk`` and every lane clock must reach their pins together. The top delays each
lane clock to meet ``core_clk`` at the partition pins on the assumption that both leave their pins at the
same time. Each partition is padded for ``core_clk`` from 0.4 ns before to 0.4 ns after its lane clock,
and the block uses -0.147 to 0.143 ns of that at the slow corner and -0.034 to 0.086 ns at the fast one
(runs/r31). The chip's own skew between ``core_clk`` and any ``lane_clkN`` at the pins must therefore
stay below 0.25 ns in the shift mode, or hold on the crossings inside the partitions can fail. Release
1.3.2's block left 0.24 ns. In the functional mode the clocks have no relation and need no alignment.

Resets
------

Every reset is asserted asynchronously in its own domain and released through a synchronizer there.
Domains on the other side of a crossing get synchronized copies. The specification sets no order between
the three resets, and each acts alone as below (specification, section Clocks, resets and modes).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - minimum
     - effect
   * - ``core_rst_n``
     - 200 ns
     - every ``core_clk`` flip-flop, the register file included, and through copies each lane's receiver
       and write side and the APB bridge's ``pclk`` side, which answers every access with PSLVERR until
       the core reset has ended
   * - ``lane_rst_nN``
     - 100 ns
     - lane N's receiver and write side, and through a copy its read side. The other lanes keep running.
   * - ``presetn``
     - 200 ns
     - the APB slave and, through a copy, the core side of the handshake. Registers keep their values.

Each minimum covers four cycles of the slowest clock that holds a copy of the reset, plus the
synchronizer, so those clocks must run while the reset is low. After ``lane_rst_nN`` rises the receiver
takes words from the fifth lane clock edge, so a marker in the first four lane cycles is lost and the
lane frames on the next one. After ``core_rst_n`` rises the receivers take words from the third or fourth
lane clock edge, so a marker in the first two lane cycles is lost and one in the third can be. Software
should wait for ``core_rst_n`` to end before its first APB access.

Test
----

The block has full scan on ``sg13g2_sdfrbpq_1`` and clock gates with a test enable. Each of the ten
chains stays in one clock domain, and the spare flops are on the chains of their domains.

.. list-table:: Chains of the layout (runs/r31)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - spare among them
   * - 0, 2, 4, 6
     - ``core_clk``, through ``u_lane0`` to ``u_lane3``
     - 2,537 each
     - 22 each
   * - 1, 3, 5, 7
     - ``lane_clk0`` to ``lane_clk3``, through the same partitions
     - 592 each
     - 2 each
   * - 8
     - ``core_clk``, the top's own
     - 1,530
     - 32
   * - 9
     - ``pclk``
     - 89
     - none

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - behaviour
   * - functional
     - 0
     - 0
     - resets come from their synchronizers and clock gates follow their enables
   * - shift
     - 1
     - 1
     - chains shift at 25 MHz on every clock pin, resets come straight from their pins and the clock
       gates are open

Both inputs are static during a test and are held by case analysis in each mode's SDC. The chain
lengths come from the stitching logs. ``make signoff`` simulates scan shift through every chain of the
routed top, and a chain one flip-flop short must fail there.

Supply
------

The top's grid ends in TopMetal2 straps that run across the die and are joined to the TopMetal1 supply
pins of each partition. The straps are fed at their ends on the west and east die edges, and the chip
must connect both ends of every strap, 152 pin shapes of VDD and 156 of VSS. Sign-off's static IR
analysis takes ideal supplies at exactly these shapes.

The block's budget for static IR drop is 3% of each rail, 2% inside a partition and 1% at the top,
counted from the strap ends. The chip's own grid must bring the supply to the strap ends with whatever
drop the chip's budget leaves after those 3%. In release 1.2's run the worst drop was 0.034% in the
partition and 0.27% at the top (3.21 mV on VDD in ``u_lane2``), for 180.5 mW of the whole block.

Release 1.3 draws less, because a partition reads its history SRAMs only for the taps that it needs.
Sign-off's power check reads 31.21 mW for a partition and 136.44 mW for the whole block on the workload
run, against 42.54 and 180.48 mW at release 1.2.1, and the worst static drop is 0.033% in the partition
and 0.200% at the top (runs/r25). Release 1.3.2 reads 136.42 mW for the whole block and the same drops
(runs/r27), and the block as it stands 136.54 mW and the same drops (runs/r31).

Timing model
------------

Each Liberty view is written from the routed level with its functional sign-off SDC, one session a corner
on that corner's extraction, with sign-off's via resistance. The clocks are propagated, so every arc
includes the level's own clock tree. ``set_driving_cell`` is taken out of the SDC for the views, because
it would put the slow library's driver into the arcs of every corner. The input arcs are therefore tables
over the input transition, and the output arcs tables over the load (from 0.014 pF to 0.6 pF in the
partition's view). The chip should keep its drive and load near those of the budgets (``sg13g2_buf_2`` and
20 fF) at pins that are close to their limits.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times the extracted value
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - as extracted

The views model the functional mode alone. The SDC adds 5% early and late derates on cells and nets.

We checked release 1.2's partition view against flat timing, where each ``u_laneN`` is its full routed
netlist with its parasitics, on every one of the 716 data pins of the four partitions, setup at slow and
hold at fast (``make timing-model-check``, runs/r21). The largest difference, view less flat, is -0.0055
ns, on a setup path into ``u_lane2/lane_data[2]``, and the view is at most 0.7 ps optimistic among the 20
worst pins of each table. The top's own view was not compared in this way.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, 12 groups in the partition and 16 at the top. A
group is two abutted rows of 15 fixed cells named ``spare_NN_<role>``: two scan flops (``flop0``,
``flop1``), two inverters, two NAND2, two NOR2, an AOI21, a 2:1 mux, an XOR2, a buffer and three tie-low
cells. The tie nets ``spare_NN_low0`` to ``spare_NN_low2`` hold every gate input and both flops' D, with
at most 8 loads each, and the gate outputs are open. The cells and the place of every group are listed in
the specification, section Spare cells.

In the partition, group 00 sits at the receiver on ``lane_clk``, reset by ``lane_reset_n`` and on chain 1.
Groups 01 to 11 stand along the logic band on ``core_clk``, reset by ``core_reset_n`` and on chain 0. At
the top, all 16 groups are on ``core_clk``, reset by the core domain's synchronized reset and on chain 8.
They sit between the table banks at the north end of the east strip, in the register file, deskew and
combiner bands below the banks, and beside the port buffers in the west and south margins. Each spare
flop is a sink of its domain's ungated clock tree, so it can take logic of that domain only. In the
partition that means group 00 for the lane side and groups 01 to 11 for the core side.

A metal-only change starts from the level's filled final database (``6_final``), the one the GDS comes
from, and adds no fill. Its sign-off ``[frozen]`` table keeps ``base_layers``, ``pins``, ``pin_order``
and ``outline``, with the goals ``cells_added`` and ``cells_moved`` held at 0. A routed database before
fill would fail ``base_layers``, which compares the fill too. The spares are used as follows:

* A gate input is cut off its tie net and wired to the new logic, and a gate output gets a new net.
* A spare flop keeps its clock, reset and scan enable, and its Q keeps driving the next flop's SCD, so
  the chain lengths of section Test stay as they are. Its D is cut off the tie and takes the new logic,
  and its Q also drives the new logic.
* A flop that needs an enable takes its group's mux as a hold mux, for example X to D, Q back to A0, the
  new data on A1 and the enable on S.
* A change of the partition is made once in ``dte_lane``, so it reaches all four lane instances. The top
  then takes the new partition views.

The scan chains of a routed level as they stand, with the place of every spare flop in them, can be read
from its database with the flow's scan-order reader (``flow/eco/scan_order.tcl``).

Release 1.2.1 was the first such change. It took 18 of the top's 240 spares, from groups 00, 03, 07, 09,
10 and 11, for the clip bits of ``STATUS``, and routed its own 49 nets and 29 neighbours whose wires lay
over the pins it connected, with every other net held as it was (specification, section Spare cells).
``eco/mapping.tsv`` at that release's commit, 0f7fa00, lists each used spare, its function and its nets.
From release 1.3 the clip bits are part of the RTL and are synthesized with the rest of the top, so every
spare cell of both levels is as built again. The stages of a metal-only change stay in ``flow/eco/`` for
the next one.

The 4,096-sample derivative
---------------------------

``dte_top_4k`` is a second hard block, handed over beside ``dte_top``. Its four ``dte_lane_4k``
partitions hold 4,096 samples of history each, and its paths take delays of 0 to 4,088 samples
(specification, section The 4,096-sample derivative). Its clocks, resets, modes, port names, edges and
port budgets are those of ``dte_top`` above, and so is what the chip must provide at its pins. Its views
are made as the base's (section Views) under its own level names, and ``make handoff`` carries them
beside the base's. The figures below come from runs/r31, which laid its top out again with the mended
deskew controller and left both levels OPEN on ``mutants`` alone, and the outlines from its first full
pass (runs/r30).

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - item
     - derivative
     - standing
   * - die
     - 5806.08 x 2903.04 um (16.855 mm2), 2:1
     - routed; the die-area goal is set from it
   * - partition
     - 4861.44 x 680.40 um (3.308 mm2) at 52.2%, four stripes with lane 0 to the south and channels of
       37.80 um
     - routed
   * - SRAMs
     - 34, eight two-port 512x32 macros in each partition and the two table banks
     - as planned
   * - top pins
     - the base's names, edges, order and budgets (section Pins and budgets), placed by the derivative's
       floorplan on its own die (``build/dte_top_4k/pins.tsv``): pins at the lanes' corner keep the
       base's places, pins under the partitions keep their distance from the partitions' east edge, and
       pins under the east strip move with it
     - routed, 316 signal pins checked
   * - partition east pins
     - within the lowest 300 um of the partition's east edge, clear of the table banks by 14.2 um
     - routed
   * - ``core_clk`` inside the block
     - 3.31 ns of insertion at slow against the 5.1 ns limit: 1.16 to 1.21 ns from the block's pin to the
       partition pins (budget 1.3 ns) and 2.08 to 2.09 ns inside a partition (2.2 ns)
     - flat timing
   * - shift-mode skew between ``core_clk`` and the lane clocks at the block's pins
     - below 0.24 ns. The block uses -0.113 to 0.160 ns of the partitions' padding of -0.4 to 0.4 ns at
       slow, so the chip has 0.240 ns left.
     - flat timing
   * - record and ``ID``
     - start delay [57:46], delay rate [45:23] (23 bits), ``ID`` 0x4454_4534 (Interface, section The
       4,096-sample derivative)
     - fixed
   * - static IR drop
     - 0.036% in a partition and 0.183% at the top, against 2% and 1%
     - sign-off
   * - power
     - 33.96 mW a partition and 147.76 mW for the block on the workload run (base 31.21 and 136.54 mW)
     - sign-off, no goal yet

Software that drives either block reads ``ID`` first, because the two blocks take different records. A
table written for one does not play on the other, since the derivative's start delay takes the top bit
of the base's rate field. The chip must hold its shift-mode skew between ``core_clk`` and the lane
clocks below 0.24 ns for the derivative, where the base allows 0.25 ns.

What was not checked
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - reason
   * - the top's Liberty view against the top's netlist
     - no level above the top exists here to time it in. The partition's view, made by the same steps, was
       compared.
   * - timing through the views in the shift mode
     - the views are written in the functional mode only. Flat timing covers the shift mode inside the
       block.
   * - the capture cycle (``scan_en`` at 0, ``test_mode`` at 1)
     - it has no sign-off mode. Only the flow's own SDC, which leaves both inputs free, times it.
   * - the partition's view at the typical corner, and setup at fast or hold at slow
     - the comparison covers the corners where each check is tightest
   * - the reset, clock and scan pins of the partition in that comparison
     - their paths belong to the reset bounds and the clock plan, which flat timing checks
   * - skew between ``core_clk`` and the lane clocks at the block's pins
     - the chip's clock network is not part of this project
   * - the chip's IR drop up to the strap ends
     - the chip's grid is not part of this project
   * - scan shift with on-chip variation, and with the clocks apart
     - the timed scan shift takes each corner's delays without derates, and one source drives every
       clock pin, so the padding of the shift offset is not exercised there
   * - the kit's extra DRC rules at the top, in the release run
     - a release run at this size leaves them out. They ran apart on the top of release 1.2 (runs/r21) and
       on the changed top (runs/r23), each with the same two markers of the deck at the partition's
       black-box edge, which sign-off does not count.
   * - a metal-only change on release 1.3's layouts
     - release 1.3 uses no spare. The stages of such a change last ran on release 1.2's top
       (runs/r23).
