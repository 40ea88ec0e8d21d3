Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, and only faults
that could be shown are reported. Rows 1 to 13 come from the first review of the plan and rows 14 to 18
from a second one. Rows 19 to 23 come from the review of release 1.1's plan, rows 24 to 28 from that of
release 1.2, rows 29 to 33 from that of release 1.2.1, rows 34 to 36 from that of release 1.3 and rows 37
to 40 from that of release 1.4. Each row gives the failing case, how bad it was, what changed, and the test
or run that covers it. A row stays open until that test or run has landed and passes.

The top's bench has 12 runs, with ``clip`` in place of release 1.1's ``saturation`` since release 1.3
took in release 1.2.1's clip bits, and the partition's keeps 11. The last whole sign-off runs on record
are those of the release run of 1.3 (runs/r25), where every run of the bench passed at both levels and
every check but ``mutants`` passed; before them those of 1.2.1 (runs/r23) and 1.2 (runs/r21) passed in
full. At release 1.1 (runs/r18) the 11 runs of release 1.0's bench passed at both levels of 1.0, and the
12 runs of the patched bench passed on the ECO top.
Rows that name runs/r13 hold for runs/r16 too, whose layouts are the same.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 19 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A lane that relocks 1 to 8 samples after the running lanes never lines up with them. They pop
       their marker before its marker arrives, so it waits until its buffer passes the skew limit, drops
       the marker and repeats at every marker. Lining it up would take more than 16 entries.
     - high
     - A lane that comes back starts a realignment of every enabled lane at their next markers, as at
       start-up. The others run while it is out.
     - bench run ``relock``: each lane back 1 to 8 samples early and late, latency equal to start-up
     - passes
   * - 2
     - A running lane's clock stops for about 1 us without a reset. The read side pops an empty buffer,
       the pointers slip by the stop length modulo 32, and the lane replays or skips samples while it
       stays in the running set.
     - high
     - Empty at a pop or full at a write takes the lane out of the running set with a sticky error. The
       latest lane is released only when it holds two entries.
     - bench run ``clock_stop``: long stop without a reset, restart at another phase
     - passes
   * - 3
     - The release of a rejoining lane went through four port registers in a loop of four cycles per
       sample, so it popped its marker one tick after the other lanes.
     - high
     - Rejoining alone is gone (row 1). ``dsk_release`` reaches every partition in the same cycle and
       acts at the next tick, and each partition discards heads itself.
     - bench run ``relock``: release at every lane phase, all markers in one output sample
     - passes
   * - 4
     - The rule "fill above 12 means skew above 8" lets skews of 9 to 11 samples through, so a 9-sample
       error test fails and an 11-sample skew can fill the early lane's buffer.
     - medium
     - Skew is counted in ticks between the arrivals of the first and the last marker, each marker's age
       taken from the entries behind it. Up to 9 ticks (8 samples and a fraction) is accepted, more is an
       error.
     - bench run ``relock``: 8 samples at every phase aligns, 10 samples gives the skew error, and a
       marker that waited through a drop or a restart is measured from its arrival
     - passes
   * - 5
     - After a skew error, discards ordered by the top come at most one every five cycles against one
       sample every four, so the buffer overflows and the lane never rejoins.
     - medium
     - The partition discards head entries itself, one a cycle, while its lane does not run. The
       controller only releases and drops.
     - bench run ``relock``: skew error, then alignment at the next markers
     - passes
   * - 6
     - Full-scale input on four unity-gain paths at 45 degrees gives 46,340 a path and 185,360 in all,
       which wraps an 18-bit lane sum, and the combiner then saturates to the wrong sign. The quadratic
       interpolator also overshoots to 1.5 times full scale at mu = 0.5.
     - high
     - Rotated paths are 18 bits and lane sums 20 bits. The combiner's saturation is the only clip, and the
       model uses the same widths.
     - bench run ``fullscale``: four paths in phase, and (-FS, +FS, +FS, -FS) at mu = 0.5
     - passes
   * - 7
     - With 2.0 ns of insertion at the top and 3.1 ns in a partition, 5% OCV on about 4.8 ns of unshared
       latency adds 0.48 ns to the reported skew, leaving 0.32 ns of the 0.8 ns limit for real spread.
     - high
     - Insertion budgets cut to 1.0 ns at the top and 2.2 ns in a partition, real spread under 0.3 ns in
       a partition and 0.45 ns overall, lane insertion at most 1.5 ns.
     - run: flat clock skew and insertion at slow with OCV, both levels
     - passes in flat timing (runs/r13): skew 0.550 ns overall and 0.357 ns in a partition, insertion
       2.77 ns, and every budget met (spine 0.80 to 0.83 ns, overall spread 0.362 ns, spread in a
       partition 0.243 ns, lane insertion 1.22 ns)
   * - 8
     - Output timing against the pin with 4.3 ns of clock latency misses the 3.3 ns output delay.
       Checked: the output and APB budgets count from the mean clock arrival at the port registers, so the
       latency cancels.
     - none
     - The specification says which budgets count from the mean arrival, and output registers sit at the
       east pins within 300 ps of it.
     - run: sign-off ``clocks`` and ``slack`` on the tx ports
     - passes, whole sign-off of the top (runs/r13)
   * - 9
     - In shift mode a partition timed alone sees ``core_clk`` and ``lane_clk`` aligned at its pins, but
       in the top they differ by 0.5 to 2 ns, so hold on the lane-to-core D pins (FIFO data, Gray bits)
       fails in the assembled design only.
     - medium
     - The top delays each lane clock to meet ``core_clk`` at the partition pins. The partition's shift
       constraints pad the crossings for 0.4 ns of offset either way, and flat timing fails when the
       real offset comes within 0.2 ns of that.
     - run: flat timing in shift mode across the hierarchy
     - passes in flat timing (runs/r13): offset -0.11 to 0.13 ns at slow and -0.06 to 0.04 ns at fast,
       crossing hold 1.16 ns at slow and 0.46 ns at fast
   * - 10
     - Every switching top port needs a top buffer, but the top had rows only in the east strip. Lane
       buffers in the west margin would have no supply, and placed in the east strip their nets would
       cross 3.8 mm of partitions.
     - medium
     - The top gets rows and its Metal1 to TopMetal1 grid in the west and south margins, for port buffers,
       lane-clock repeaters and hold cells.
     - run: top placement with no unconnected supply; sign-off ``electrical`` at the top
     - passes, whole sign-off of the top (runs/r13)
   * - 11
     - The fallback for a slow multiply-add, a signed array multiplier, has 15 rows of adders, about 8 ns
       at the slow corner, and cannot fit 7.9 ns.
     - medium
     - The fallback is a split into a partial-product tree stage and a final-adder stage (21 cycles
       quadratic, 23 cubic). The reference document serves for sign handling and the final adder only.
     - run: placed timing at slow of the interpolator and rotator stages
     - passes, routed partition
   * - 12
     - The loader reads the new table bank one segment before the swap boundary while the host may still
       write it, so a host write and a loader read meet on one single-port SRAM and a half-written record
       can be staged.
     - medium
     - The loader owns a bank from the cycle it starts staging that bank's first segment. A status bit
       shows it, and host writes to an owned bank end with PSLVERR. The specification states which
       boundary a swap reaches for each arrival time.
     - bench run ``segments``: SWAP at each point of staging, table writes to an owned bank
     - passes
   * - 13
     - A delay rate drives the delay past 2,040 or below 0. With the delay held, the phase integrator keeps
       adding minus rate times carrier, so the output carries Doppler with no delay change, or the
       fraction saws.
     - medium
     - At either limit the whole delay and the carrier phase stop together, and a sticky bit is set.
     - bench run ``limits``: rates that drive a path past both ends
     - passes
   * - 14
     - A lane clock stops for 8 samples and returns without a reset. The buffer does not empty and an even
       number of words is lost, so there is no framing error, and the lane plays 8 samples ahead of the
       others for good.
     - high
     - The deskew controller compares the marker bits that the running lanes pop at each tick. A
       difference sets the marker-mismatch error and realigns every enabled lane.
     - bench run ``clock_stop``: stops of 1 to 10 samples
     - passes
   * - 15
     - With markers 64 samples apart, lanes 0 to 2 running and lane 3 relocking 8 samples late, the skew
       from first to last marker measures 56 at every attempt, so every marker is dropped and the outputs
       stay silent. With markers 17 samples apart or less a wrong pair is accepted.
     - medium
     - A realignment drops the lanes once every running lane has passed the returning lane's marker, so
       all lanes meet at their next markers. The window closes at count 10 with a skew error. Markers
       must be at least 20 samples apart.
     - bench run ``relock``: a lane back 8 samples late with markers 64 apart
     - passes
   * - 16
     - A lane clock stops for good. The receiver keeps its framed state, since it has no clock to clear
       it, so a controller that waits for that lane silences all four outputs.
     - high
     - A lane counts for alignment only while it is live (its write pointer moved in the last 16 core
       cycles), and it rejoins when a new marker reaches the head of its buffer, seen on ``core_clk``.
     - bench run ``clock_stop``: one lane clock stopped for good, then restarted
     - passes
   * - 17
     - ``presetn`` alone clears the APB bridge's address and data registers while a write is crossing,
       so the core side can write a mixed address or mixed data.
     - medium
     - No reset clears the bridge's address, data and direction registers. Reset copies assert
       synchronously in the other domain, and ``presetn``'s minimum length covers a request already sent.
     - bench run ``resets``: ``presetn`` in each cycle of a write transfer
     - passes
   * - 18
     - A write to the carrier ratio leaves running paths on the old Doppler, because a segment carries
       records only for the paths that it changes.
     - medium
     - ``CARRIER_RATIO`` takes a write only while every path is off, nothing is staged and no start is
       pending. Otherwise the write ends with PSLVERR.
     - bench run ``apb``: ratio writes with paths active, staged and off
     - passes

Checked and found sound: the history port A and port B collision rule at the largest delay, the 18-cycle
latency count, the history read path (6.62 ns plus 5% OCV and setup within 7.894 ns), the partition area
(1.99 mm2 at 52%), the 132 east pins at a 17.7 um pitch, the lane input window and the sign of the Doppler
phase rate.

Release 1.1
-----------

Release 1.1 adds the saturation flags as a functional ECO on the routed top of release 1.0, and its plan
was reviewed the same way. The cases below are numbered on from the first table. Each was covered by the
ECO level's sign-off in runs/r17 and again in the release run of 1.1, runs/r18. From release 1.2 on the
flags are in the RTL and the ECO level is no longer built from the current tree, so these rows rest on
those runs, and the ECO's make targets and sign-off configuration are found at commit dd76e2a.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 19 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 19
     - With one register a stream, the stated lag needs a second register anyway, or the flag rises
       with the strobe and its next state differs from the patched RTL. The set logic would also put two
       or three gates and about 0.8 mm of wire behind the saturation compare, on the combiner's path at
       +0.203 ns.
     - high
     - Two registers a stream: a capture register beside the output registers, loaded with the strobed
       sample's saturation, and the sticky flag in the register file. Eight flops in all, and chain 8
       grows from 1,486 to 1,494.
     - run at release 1.1 (runs/r18): sign-off ``slack`` and ``equiv`` of the ECO level, and bench run
       ``saturation``, whose timed W1C writes before, in and after the strobed cycle hold the lag of
       1 cycle
     - passes
   * - 20
     - Nothing synthesizes the patched RTL, so ``files.synth`` of the ECO level can only be 1.0's
       netlist, which has no flags. Equivalence and the size check then fail or judge the wrong design.
     - medium
     - ``make eco-synth`` synthesizes the patched copy with 1.0's script and settings, keeping register
       names, and the ECO configuration reads that netlist.
     - run at release 1.1 (runs/r18): sign-off ``equiv``, ``rtl`` and ``size`` of the ECO level
     - passes
   * - 21
     - 1.0's final database is filled, so the new cells can only go in by removing fillers, which the
       ``placement`` keep counts as removed start cells. Legalizing after repair can move neighbours too.
     - medium
     - The ``[frozen]`` start is 1.0's routed database before fill, fill is added after the ECO, and every
       start cell is locked while the new cells are legalized and while repair runs.
     - run at release 1.1 (runs/r18): sign-off ``frozen`` of the ECO level, with ``cells_moved`` 0
     - passes
   * - 22
     - The nearest ``core_clk`` leaf may sit behind the clock gate of an APB-written bank, so the flag
       clocks only on writes to that bank. A saturated sample then sets nothing, and equivalence sees an
       enable that the RTL lacks.
     - medium
     - New flops hang only on leaves with no clock gate between them and the root: the leaves of the
       tx data registers for the capture registers, the leaf of the sticky errors for the flags. The ECO
       stage traces each leaf to the ``core_clk`` port through buffers and inverters and stops otherwise.
       A leaf at the fanout limit of 8 gets a twin buffer on its own branch.
     - run at release 1.1 (runs/r18): sign-off ``gatesim`` (the bench on the ECO netlist) and
       ``equiv`` of the ECO level
     - passes
   * - 23
     - An ECO configuration under another name would need a locked limits file of its own name, so
       ``lock`` fails.
     - none
     - No change. The ECO configuration includes the locked ``dte_top.limits.toml``.
     - run at release 1.1 (runs/r18): sign-off ``lock`` of the ECO level, which CI also ran while the
       ECO level was built
     - passes

Release 1.2
-----------

Release 1.2 takes release 1.1's saturation flags into the RTL and the bench, and adds spare cells at
both levels for later metal-only changes (specification, section Spare cells). Its plan was reviewed the
same way, and the cases below are numbered on from the release 1.1 table. The form of the spares, physical
instances added by the floorplan script rather than a spare module in the RTL, was chosen in a trial
(runs/r19). One group went through floorplan, stitching and placement in the partition, and sign-off's
early run on the placed DEF (``lock``, ``constrained``, ``sdc``, ``exceptions``) and its ``structure``,
``equiv``, ``rtl``, ``crossings`` and ``gatesim`` checks on the placed netlist all passed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 19 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 24
     - Spare flops with their clock tied low are unclocked registers, 24 clock pins in the partition and
       32 at the top. The flow's constraint check at floorplan stops on them, and sign-off's
       ``constrained`` check fails at both levels.
     - high
     - Each spare flop is a sink of its region's ungated clock tree and is reset from that domain's
       synchronized reset. Its D is tied low. The trial takes one group through placement and the early
       checks.
     - the spare trial (runs/r19); sign-off ``constrained`` and ``clocks`` at both levels
     - passes (runs/r19, r21)
   * - 25
     - The scan stitcher stops on a flop whose clock traces to no chain, and on a flop whose scan input is
       already tied. Spares off the chains would fail full scan, and a spare taken into use could not be
       tested.
     - high
     - SCE on ``scan_en``, and each spare flop stitched into its domain's chain. The partition's chains
       grow by 24 flops (22 on chain 0 and 2 on chain 1), and the top's chain 8 by 32.
     - scan shift through every chain at the new lengths, with a chain one flop short failing; the
       floorplan check's chain items
     - passes (runs/r21)
   * - 26
     - One tie cell for a group's 21 inputs is a net far over the kit's fanout limit of 8. It fails
       sign-off ``electrical``, and the flow's tie repair splits it with tie cells that are not fixed.
     - medium
     - Three tie cells a group, with at most 8 loads each.
     - sign-off ``electrical`` at both levels; the floorplan check's tie-load item
     - passes (runs/r21)
   * - 27
     - A metal-only change started from the routed database before fill fails ``base_layers``, which
       compares the fill too.
     - medium
     - The metal-only change starts from the filled final database, the one the GDS comes from, and adds
       no fill.
     - sign-off ``frozen`` of release 1.2.1's level ``dte_top_eco2``, which starts from the filled
       ``6_final``, with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0
     - passes (runs/r23)
   * - 28
     - The goal that release 1.1's figures are kept or bettered cannot hold for area, utilization, placed
       cells and leakage, which the spares raise by design.
     - low
     - Every target holds. A slack, skew, insertion, Gray-bus or IR figure worse than release 1.1's gets
       its cause in the run record. Area, utilization and cell counts are compared with the spares left
       out.
     - the before-and-after table of the release 1.2 run record
     - passes (runs/r20, r21)

Release 1.2.1
-------------

Release 1.2.1 adds a live clip bit per output stream to ``STATUS`` [21:18] and makes it on release 1.2's
filled final top, in the metal layers alone, on the top's spare cells (specification, sections Combiner
and Spare cells). Its plan was reviewed the same way, and the cases below are numbered on from the release 1.2
table. The last row rested on a wrong premise and is kept with its check.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 19 8

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 29
     - The bridge's response register loads only when an access completes and holds through a mux in
       front of D otherwise. A read term joined behind that mux makes the held response follow
       ``clip_status`` while the acknowledge crosses to ``pclk``, so a clipping strobe in that window
       changes data that the ``pclk`` side takes as stable, and ``equiv`` fails.
     - medium
     - The term joins the read data of bit 18 + K ahead of the load mux, at the pin that the stage finds
       by simulating the released netlist.
     - sign-off ``equiv`` of the ECO level; the bench's read of ``STATUS`` with a clipping strobe in the
       crossing
     - passes (runs/r23)
   * - 30
     - The term puts two more gates and the wire to a fixed spare site on every path into D[21:18], the
       table-data reads included, and no cell may be resized or added to repair a setup miss there.
     - high
     - The joining point follows 1.2's slow path report of the four D pins. Bits 19 and 21 join on the
       register side, where the table data has a gate of its own, and bits 18 and 20, which have none,
       join at the load mux's data pin, where the table data had +0.93 and +1.00 ns.
     - the one-bit trial with ``slack`` (runs/r22); sign-off ``slack`` of the ECO level in both modes and
       the endpoint table of its run record
     - passes (runs/r22, r23)
   * - 31
     - ``make signoff`` rebuilds 1.2's ``6_final`` before the change, and ``frozen`` compares the ECO
       layout with that rebuild. A rebuild that differs from the released base (one moved fill cell is
       enough) would still pass ``base_layers``, and the 1.2.1 GDS would need new base masks with no
       check saying so.
     - medium
     - A digest of the released base layers (every instance's master, place and orientation, fill
       included) is committed from the 1.2 release build, and the stage stops before the change when the
       rebuilt start differs from it.
     - the stage on the rebuilt start; ``make eco-guard-fault``, which moves one fill cell of the start by
       one site and must stop the stage
     - passes (runs/r23)
   * - 32
     - A one-bit trial against the four-bit patched RTL leaves ``clip_status[1]`` to ``[3]`` unmatched
       and read bits 19 to 21 different, so ``equiv`` fails and the trial shows nothing.
     - low
     - The trial runs against a one-bit version of the patch (``eco/trial/rtl.patch``), synthesized the
       same way.
     - the trial record (runs/r22)
     - passes (runs/r22)
   * - 33
     - The select was taken to be launched by a ``pclk`` register, which would fail shift-mode hold at
       the response register by the clock gap. The bridge captures the access address into
       ``access_address`` on ``core_clk``, so the select path is ``core_clk`` to ``core_clk``.
     - none
     - No change.
     - the trial's shift-mode hold at the new paths (runs/r22); sign-off ``slack`` of the ECO level in
       shift mode
     - passes (runs/r22, r23)

Release 1.3
-----------

Release 1.3 keeps the three newest raw words of each path's last history read and reads only the bank
of the new tap while the path's integer delay holds, to save the history SRAMs' read power in the
partition (specification, section History). The partition grows in width inside the top's released
outline. Its plan was reviewed the same way, and the cases below are numbered on from the release
1.2.1 table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 19 8

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 34
     - At the released core, the three-word stores with their tree, repair and compare state put the
       partition at about 55 %, outside the floorplan check's band of 52 +- 2 %, and the partition's
       repair buffers cannot give the 20,000 um2 that would be needed. A two-word store fits no better
       and misses the power goal.
     - high
     - One miss flag per path replaces a copy of the last delay. The partition grows in width only, at
       its released height, inside the top's outline; the locked die-area goal is 2,020,000 um2. An own
       check holds the top's die and every pin to release 1.2.1's.
     - the trial (runs/r24); ``make check-floorplan-routed``; sign-off ``goals`` at both levels;
       ``make top-pin-check`` and its fault
     - passes (runs/r24, r25)
   * - 35
     - ``B_MEN``'s setup at slow is 0.32 to 0.97 ns, where ``B_ADDR``'s is negative. An enable formed
       through the served-record mux, a compare and a bank decode would fail it on an SRAM clock placed
       early.
     - medium
     - The bank enables are formed a cycle ahead from the path's miss flag and registered, and a commit at
       the tick edge makes path 0's read a full one. ``B_REN`` and ``A_WEN`` are tied high, so ``B_MEN``
       is the one enable pin to time.
     - the trial's ``B_MEN`` setup at slow and hold at fast (runs/r24); sign-off ``slack``
     - passes (runs/r24, r25)
   * - 36
     - Loading each path's store at its read slot would take the words of the path two slots ahead,
       since path p's words reach the tap-order stage two cycles after its read, so path 0 would reuse
       path 2's taps whenever the two delays differ.
     - low
     - Path p's store is loaded in the cycle in which its own words are in the tap-order stage, and the
       hit flag travels down the pipeline with the read.
     - ``make history-reuse-check`` (the four paths at different delays against release 1.2.1's
       history, with the store loaded at the slot as a planted fault); the locked bench with the same
       fault in sign-off ``faults``
     - passes (runs/r24, r25)

Release 1.4
-----------

Release 1.4 adds the 4,096-sample derivative, ``dte_top_4k`` with four ``dte_lane_4k`` partitions, beside
the base (specification, section The 4,096-sample derivative). Its plan was reviewed the same way, by one
reviewer who had no part in it. The reviewer read the plan, the released specification, the released RTL
of the history, the path state and the loader, the kit's SRAM Liberty and LEF and the run records, and
ran nothing. Four findings held and are fixed in the plan, and the cases below are numbered on from the
release 1.3 table. The first full pass of the derivative (runs/r30) ran the tests and runs below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 19 8

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 37
     - The per-macro enables are registered a cycle ahead of the read, so path 0's are formed before a
       commit at the tick edge moves its delay. A full read opens only the macro of each pair that holds
       the tap, so a birth of path 0 at 3,000 samples, with its old taps in one half and its new ones in
       the other, reads the wrong macros. The store takes the wrong words with its hit flag set, and at
       unity gain the path's output is wrong at the next three ticks. A move of exactly 2,048 samples
       flips the half of every tap.
     - high
     - At a commit on its tick edge path 0 enables both macros of every bank, and the half bit that
       travels with each read is taken from the read's own address, never from the enables.
     - ``make history-reuse-check`` with births to 3,000 samples and by 2,048 samples against a history
       without reuse; the derivative bench's runs with births at large delays; ``make history-read-check``
       on the derivative over every macro's enables, with a bad input that opens the other macro
     - passes: sign-off ``faults`` at both derivative levels, the history-read fault ``reads_other_half``
       and the reuse bench's derivative faults (runs/r30)
   * - 38
     - The east strip is sized for the table SRAMs and their halos and leaves about 18 um beside them,
       15 um of it halo. At the north end of a 2.88 mm die the banks face about the upper 360 um of
       partition 3's east edge, which in the derivative holds logic over its full height and the partition's east
       pins. Release 1.3's first trial top stopped in global routing with 166 pins facing the banks
       across a 25 um gap (runs/r24).
     - medium
     - The partition's east pins, and an east ``core_clk`` pin, stay in about the lowest 300 um of the
       edge, clear of the table banks and their halos. The floorplan check holds the east pins of every
       partition copy clear of them.
     - the floorplan check's item for the east pins against the table banks, with its bad input; the
       derivative top's global route without overflow
     - passes: the east pins end 14.2 um below the banks' halos; the top's global route leaves one track
       over on one gcell edge, which detailed routing clears with no violation (runs/r30)
   * - 39
     - ``make signoff`` was to sign off all four levels. The base's levels miss the mutant bar with
       survivors that the sign-off command cannot judge, the derivative runs the same units, and a mutant
       that enables the macro of a pair that holds no tap changes only the banks' pins. CI already takes
       about 18 minutes on the base (17 min 53 s at release 1.3.2), and the derivative adds its own lock,
       design, bench and early runs.
     - medium
     - ``make signoff`` runs sign-off and the project's own checks at all four levels. The derivative's
       survivors are settled from the check's logs, each with a test or the input it needs, and the
       README calls a level not signed off while its bar is missed. The history-read check covers the
       per-macro enables. The derivative's share of CI is measured, and what CI leaves to ``make
       signoff`` is written down with the reason.
     - sign-off ``mutants`` at both derivative levels; ``make history-read-check`` on the derivative with
       a bad input that opens the other macro; the measured CI time
     - open: the bar is missed at both levels (25 and 24 of 30, runs/r30), and each survivor is settled in
       the testbench README; CI time in the README
   * - 40
     - The base's 12 spare groups at even steps over a 4.85 mm partition leave 185 um along the band
       between a point and its nearest group, against the 150 um rule. The base also puts them at mid
       height of the band under the banks, which in the derivative is the south row of macros.
     - low
     - About 15 groups over the middle band and the two end regions, which leave about 145 um.
     - the floorplan check's spare reach item on the derivative's partition
     - passes: 15 groups, 145.0 um at most along the band (runs/r30)

Checked and found sound by the reviewer: the record's fields add to 64 bits and the 23-bit rate reaches
2^-10 sample per sample (about 293 km/s), port A overwrites *n* - 4,095 while the oldest tap at 4,088 is
*n* - 4,091, reuse across words 511 to 512 and 1,023 to 0 stays in one bank one word on, the fill counter
and the delay limits, the latency of 18 cycles (19 with the tap-order split, 24 with every stage split at
the cubic order), the kit's clock-to-output figures and the 0.5 ns miss of a 1,024-word bank, macro rows
that face each other, which the LEF's X symmetry allows, the SRAM area and the 3.27 mm2 partition,
insertion of about 3.5 ns against 5.1 ns, the IR drop and the cell ceilings.
