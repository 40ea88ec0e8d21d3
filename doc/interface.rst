Interface
=========

This page gives what is seen at the ports of ``dte_top`` and ``dte_lane`` and in the register map.
The behaviour behind it is in the specification (:doc:`specification`). Times are in cycles of the clock
that the port belongs to, and an edge means a rising edge of that clock.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - 122.88 MHz core clock from the chip PLL
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     -
     - 61.44 MHz recovered clock of each lane
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - async
     - reset of one lane receiver, active low
   * - ``laneN_data[15:0]``
     - in
     - ``lane_clkN``
     - lane word, I then Q, two's complement
   * - ``laneN_marker``
     - in
     - ``lane_clkN``
     - high with the I word of a marker sample
   * - ``txN_data[31:0]``
     - out
     - ``core_clk``
     - output stream N, Q in [31:16], I in [15:0]
   * - ``txN_strobe``
     - out
     - ``core_clk``
     - high for one cycle with each sample of stream N
   * - ``pclk``
     - in
     -
     - 50 MHz APB clock
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB3 response
   * - ``scan_en``
     - in
     - static
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode: resets come from the pins and clock gates open on ``scan_en``
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - see below
     - scan chains, used only in test modes

The lanes enter on the west edge, the output streams leave on the east edge, and APB, clocks, resets and
test ports sit on the south edge.

The scan chains are one clock domain each:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - content
   * - 2N (0, 2, 4, 6)
     - ``core_clk``
     - core-clock flip-flops of ``u_laneN``
   * - 2N+1 (1, 3, 5, 7)
     - ``lane_clkN``
     - lane-clock flip-flops of ``u_laneN``
   * - 8
     - ``core_clk``
     - core-clock flip-flops of the top
   * - 9
     - ``pclk``
     - APB-clock flip-flops of the top

In the RTL the scan outputs are tied low. Chains are stitched after placement, so the RTL and the
stitched netlist agree only with ``scan_en`` at 0.

Partition ports
---------------

``dte_lane`` is placed four times. Every input is registered at its pin and every output comes from a
register at its pin, except the clocks, resets, ``scan_en``, ``test_mode`` and the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - edge
     - meaning
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - west
     - lane clock and lane reset
   * - ``lane_data[15:0]``, ``lane_marker``
     - in
     - west
     - lane word and marker, on ``lane_clk``
   * - ``core_clk``, ``core_rst_n``
     - in
     - east
     - core clock and core reset
   * - ``dsk_tick``
     - in
     - east
     - one cycle in four: the sample tick. The tick edge is the second edge after the start of the cycle
       in which ``dsk_tick`` is high. A ``dsk_release``, ``seg_commit`` or ``seg_clear`` acts at the tick
       edge of the first ``dsk_tick`` in its own cycle or after it.
   * - ``dsk_release``
     - in
     - east
     - one-cycle pulse: pop the held marker at the next tick and run
   * - ``dsk_drop``
     - in
     - east
     - leave the running set and discard the head entry, marker or not; held high it discards every entry
   * - ``dsk_head_marker``
     - out
     - east
     - not running, and the head entry is a marker
   * - ``dsk_fill[4:0]``
     - out
     - east
     - fill level of the elastic buffer as seen on ``core_clk`` (0 to 16)
   * - ``dsk_framed``
     - out
     - east
     - the receiver has seen a marker since its reset (synchronized to ``core_clk``)
   * - ``dsk_live``
     - out
     - east
     - the write pointer moved within the last 16 core cycles
   * - ``dsk_running``
     - out
     - east
     - the lane is in the running set
   * - ``dsk_pop_marker``
     - out
     - east
     - marker bit of the entry popped at the last tick (0 when not running)
   * - ``seg_valid``
     - in
     - east
     - one staged record for this lane on the ``seg_`` bus
   * - ``seg_op[1:0]``, ``seg_path[1:0]``
     - in
     - east
     - record operation (change, birth, death) and path number
   * - ``seg_delay[10:0]``
     - in
     - east
     - integer start delay of a birth, in samples
   * - ``seg_rate[23:0]``
     - in
     - east
     - delay rate, signed, in 2^-32 samples per sample
   * - ``seg_phase_rate[31:0]``
     - in
     - east
     - phase rate, in 2^-32 turns per sample, computed by the loader
   * - ``seg_gain[11:0]``, ``seg_ramp[10:0]``
     - in
     - east
     - gain target (unity 0x800) and ramp step
   * - ``seg_commit``
     - in
     - east
     - one-cycle pulse: staged records become active at the next tick
   * - ``seg_clear``
     - in
     - east
     - one-cycle pulse: every staged record is discarded at once, and every path turns off at the next
       tick
   * - ``sum_i[19:0]``, ``sum_q[19:0]``
     - out
     - east
     - lane sum of the four paths, signed
   * - ``sum_valid``
     - out
     - east
     - high for one cycle with each lane sum. It rises with the lane sum of tick *t* 10 + ``INTERP_ORDER``
       edges after tick edge *t*.
   * - ``sts_empty_err``, ``sts_full_err``, ``sts_frame_err``
     - out
     - east
     - one-cycle pulse for each empty buffer at a tick of a running lane, full buffer at a write, or
       framing error; a running lane leaves the running set with it
   * - ``sts_limit[3:0]``
     - out
     - east
     - one-cycle pulse at a tick where that path's delay is held at a limit. Bit *p* rises *p* + 1 edges
       after the tick edge.
   * - ``sts_active[3:0]``
     - out
     - east
     - the path is active, or has a staged record that is not yet committed
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - as at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - west and east
     - chain 0 on ``core_clk``, chain 1 on ``lane_clk``

The partition has parameter ``INTERP_ORDER`` (1 linear, 2 quadratic, 3 cubic). The top instantiates it
with its default.

Register map
------------

All registers are 32 bits wide, on word addresses, and live in the ``core_clk`` domain. Bits not listed
read as 0 and ignore writes. An access to an address not listed completes with PSLVERR, returns 0 and
has no effect. A write to an RO register completes with OKAY and has no effect. W1C bits are cleared by
writing 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4454_4531
     - identity
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - 0x0
     - [3:0] lane N takes part in alignment and in the outputs
   * - 0x008
     - ``CARRIER_RATIO``
     - RW
     - 0x0
     - [23:0] carrier frequency over sample rate, unsigned, LSB 2^-8
   * - 0x00C
     - ``ROUTE``
     - RW
     - 0x8421
     - bit 4K+N: lane N is added into stream K
   * - 0x010
     - ``START_TICK``
     - RW
     - 0x0
     - [31:0] tick at which the first segment of a start is committed
   * - 0x014
     - ``LOADER_CONTROL``
     - W
     - 
     - [0] START, [1] bank of the start, [2] STOP, [3] SWAP; each command bit acts when written as 1.
       The register reads as 0.
   * - 0x018
     - ``TABLE_ADDRESS``
     - RW
     - 0x0
     - [7:0] word, [8] bank
   * - 0x01C
     - ``TABLE_DATA_LOW``
     - RW
     - 0x0
     - write: writes {``TABLE_DATA_HIGH``, data} to the table word and steps the word; read: reads the
       table word, returns bits [31:0] and loads bits [63:32] into ``TABLE_DATA_HIGH``
   * - 0x020
     - ``TABLE_DATA_HIGH``
     - RW
     - 0x0
     - bits [63:32] of the next table write, or of the last table read; a read steps the word
   * - 0x030
     - ``STATUS``
     - RO
     - 0x0
     - [3:0] running lanes, [7:4] live lanes, [11:8] framed lanes, [12] aligned (strobes on),
       [13] loader playing, [14] bank owned by the loader (0 when none is), [15] a bank is owned,
       [16] swap pending, [17] start pending, [21:18] clip state of the last strobed sample of stream K in
       bit 18 + K
   * - 0x034
     - ``ERRORS``
     - W1C
     - 0x0
     - [3:0] empty at a pop, [7:4] full at a write, [11:8] framing error, each per lane;
       [12] skew error; [13] marker mismatch between running lanes; [17:14] saturation of stream K in
       bit 14 + K (release 1.1)
   * - 0x038
     - ``LIMITS``
     - W1C
     - 0x0
     - bit 4N+P: path P of lane N was held at a delay limit
   * - 0x03C
     - ``SKEW``
     - RO
     - 0x0
     - [3:0] skew of the last release in ticks, [31:16] number of releases since reset
   * - 0x040
     - ``TICK_COUNT``
     - RO
     - 0x0
     - [31:0] tick edges since the end of core reset (specification, section Sample timing)
   * - 0x044
     - ``RELEASE_TICK``
     - RO
     - 0x0
     - [31:0] ``TICK_COUNT`` value of the tick at which the last release popped the markers

``ID`` reads 0x4454_4531. The loader commands in ``LOADER_CONTROL`` are taken in the order STOP, START,
SWAP when several are written at once.

The saturation flags in ``ERRORS`` [17:14] are new in release 1.1, and release 1.0 reads 0 there. Bit
14 + K is set 1 ``core_clk`` cycle after the cycle in which ``txK_strobe`` marks a sample whose I or Q sum
clipped, and no other sample sets it (specification, section Combiner). A read sees the flag when its access
cycle (specification, section APB port) comes after the strobed cycle. As for the other ``ERRORS`` bits, a
W1C write in the cycle of a set leaves the bit set, and core reset clears the bits.

The clip bits in ``STATUS`` [21:18] exist from release 1.2.1 on, and release 1.2 reads 0 there. Bit 18 + K
is 1 when the last sample that ``txK_strobe`` marked had its I or Q sum clipped and 0 when it did not
(specification, section Combiner). It takes the state of each strobed sample 1 ``core_clk`` cycle after
the strobe, at the edge that sets the sample's flag, and holds it until the next strobe. A read sees the new
state when its access cycle comes after the strobed cycle, as for the flags. Core reset clears the bits,
and they read 0 until the first strobed sample after the next release.

Requests that meet on one address or resource
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - APB write to a table word of the bank that the loader owns
     - PSLVERR, no effect; ``TABLE_ADDRESS`` does not step
   * - APB read of a table word of the bank that the loader owns
     - PSLVERR, returns 0, no effect
   * - APB table access and loader read in the same cycle
     - cannot happen: the loader reads only the bank it owns, and APB reaches only the other one
   * - SWAP written before or in the cycle that the loader starts staging the next segment
     - the swap takes effect at the next segment boundary
   * - SWAP written after the loader has started staging the next segment
     - the swap takes effect at the boundary after the next one
   * - SWAP while a swap is pending, or with no bank owned
     - no effect, OKAY response
   * - START while the loader owns a bank (``STATUS`` [15]), pending or playing, without STOP in the same
       write
     - PSLVERR, no effect
   * - STOP
     - every path turns off at the first tick edge four or more ``core_clk`` edges after the start of its
       access cycle. A commit that the loader decided before that cycle acts at its own tick first.
   * - ``CARRIER_RATIO`` write while any path is active or staged, or a start is pending
     - PSLVERR, no effect
   * - ``CARRIER_RATIO`` write with every path off and no start pending
     - takes effect for the next records staged
   * - ``seg_commit`` and a record arriving in one cycle (inside ``dte_lane``)
     - cannot happen: the loader sends no record in the cycle of a commit and the cycle after it
   * - history port A write and port B read of one word (inside ``dte_lane``)
     - cannot happen: the schedule and the 2,040-sample delay limit keep them apart
   * - any APB access while ``core_clk``'s domain is in reset
     - PSLVERR with no wait state (one for an access whose setup phase begins at the first ``pclk`` edge
       after ``presetn`` rises), returns 0, no effect
   * - W1C write to ``ERRORS`` or ``LIMITS`` in the cycle an error is raised
     - the new error stays set
   * - W1C write to ``ERRORS`` bit 14 + K whose access cycle is the cycle in which ``txK_strobe`` marks a
       clipped sample
     - the flag stays set, and a W1C write one cycle later clears it
   * - ``ROUTE`` or ``LANE_ENABLE`` write between two strobes, with sums that clip under the new value
     - the output registers carry the clipped words without a strobe, which sets no flag and leaves
       ``STATUS`` [21:18] at the state of the last strobed sample. The next strobe judges its sample, and
       loads its state, under the new value.
   * - core reset while a saturation flag is set, or in the cycle it is set
     - the reset clears the flag and stops the strobes, so the flag reads 0 until a strobed sample clips
       after the next release
   * - ``STATUS`` read whose access cycle is the cycle in which ``txK_strobe`` marks a sample
     - bit 18 + K returns the state of the sample strobed before, and a read one cycle later returns the
       new one. A strobe after the access cycle, while the acknowledge crosses back, leaves the read's
       value as it was.
   * - core reset while a clip bit of ``STATUS`` is 1
     - the reset clears the bit, which reads 0 until the first strobed sample after the next release

The 4,096-sample derivative
---------------------------

``dte_top_4k`` and ``dte_lane_4k`` have the ports and registers of ``dte_top`` and ``dte_lane``, with the
differences in the two tables below (specification, section The 4,096-sample derivative). Software reads
``ID`` to learn which record format the trajectory table takes. The segment header is the base's.

.. list-table:: Differences at the ports and registers
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - base
     - derivative
   * - ``ID`` (0x000), reset and read value
     - 0x4454_4531
     - 0x4454_4534
   * - partition port ``seg_delay``
     - ``seg_delay[10:0]``, 0 to 2,040
     - ``seg_delay[11:0]``, 0 to 4,088
   * - partition port ``seg_rate[23:0]``
     - the record's 24-bit rate
     - the record's 23-bit rate, sign-extended
   * - history port A write and port B read of one word (inside the partition)
     - cannot happen: the schedule and the 2,040-sample delay limit keep them apart
     - cannot happen: the schedule and the 4,088-sample delay limit keep them apart

.. list-table:: Record of the derivative
   :header-rows: 1
   :widths: 14 56 30

   * - bits
     - field
     - base
   * - [63:62]
     - operation: 0 change, 1 birth, 2 death, 3 ignored
     - the same
   * - [61:60]
     - lane
     - the same
   * - [59:58]
     - path
     - the same
   * - [57:46]
     - integer start delay of a birth, 0 to 4,088; larger values count as 4,088
     - [57:47], 0 to 2,040
   * - [45:23]
     - delay rate, signed, in 2^-32 samples per sample, so at most 2^-10 in magnitude
     - [46:23], 24 bits, at most 2^-9
   * - [22:11]
     - gain target
     - the same
   * - [10:0]
     - ramp step
     - the same

For example, a birth of lane 1's path 2 at 3,000 samples with rate -1,000, gain target 0x800 and ramp
step 8 is the word 0x5AEE_3FFE_0C40_0008 in the derivative. The loader computes its phase rate as in the
base, which gives 1,000 with ``CARRIER_RATIO`` at 0x100.
