Bandsaw-DTE specification
=========================

Bandsaw-DTE is the delay trajectory engine of a channel emulator for vehicular and high-speed-train radio
channels. Four lanes of complex samples arrive from deserializer PHYs, each on its own recovered clock.
Each lane is delayed along four moving paths. Each path is interpolated at its fractional delay, rotated by
its Doppler phase and scaled by its gain, and the four paths of a lane are summed. A 4x4 combiner mixes the
four lane sums into four output streams. The process is IHP SG13G2 and the core clock is 122.88 MHz, four
times the sample rate of 30.72 Msps.

The design has two levels. The lane partition ``dte_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). The top ``dte_top`` holds the four partitions, the deskew controller, the
segment loader with its trajectory table, the combiner and the APB3 register port. Ports and registers are
listed in :doc:`interface`. A derivative with 4,096 samples of history, ``dte_top_4k``, is given in
section The 4,096-sample derivative.

.. contents::
   :local:
   :depth: 1

Numbers and formats
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - quantity
     - bits
     - format
   * - lane sample I, Q
     - 16 + 16
     - two's complement; full scale is 32767
   * - history word
     - 32
     - {Q, I}
   * - delay
     - 43
     - unsigned, 11 integer and 32 fraction bits, in samples
   * - delay rate
     - 24
     - signed, LSB 2^-32 sample per sample (range about +-0.002)
   * - carrier phase
     - 32
     - unsigned, one turn is 2^32
   * - phase rate
     - 32
     - LSB 2^-32 turn per sample, taken modulo one turn
   * - gain
     - 16
     - unsigned, unity is 0x8000, never above it
   * - gain target in a record
     - 12
     - unsigned, unity is 0x800; larger values count as 0x800; the active target is this value times 16
   * - ramp step
     - 11
     - gain LSBs per sample; 0 jumps to the target at the next tick
   * - carrier ratio
     - 24
     - unsigned, LSB 2^-8, carrier frequency over sample rate
   * - rotated path
     - 18
     - signed, LSB of a lane sample
   * - lane sum
     - 20
     - signed, LSB of a lane sample; four rotated paths cannot wrap it
   * - output stream sample
     - 16 + 16
     - signed, saturated to -32768 and 32767

Every arithmetic step below is exact on integers unless it names a rounding. The RTL keeps every
intermediate value wide enough not to wrap, so the reference model and the RTL agree bit for bit. ``>>>`` is
an arithmetic shift right, so ``(v + 2^(k-1)) >>> k`` rounds half up.

Sample timing
-------------

A sample period is four ``core_clk`` cycles. The deskew controller in the top counts the slots and sends
``dsk_tick`` to every partition, where it is registered, so all lanes run in lockstep. The edge at which a
partition writes a sample into its history is a *tick edge*. ``TICK_COUNT`` counts tick edges from the end
of core reset, and tick *t* is the tick edge after which it reads *t*.

Core reset ends at the second ``core_clk`` edge that sees ``core_rst_n`` high, where the reset synchronizer
releases the core. The slot counter leaves slot 0 at the next edge, and the first tick edge, tick 1, is the
fourth ``core_clk`` edge after the end of core reset. Tick *t* therefore falls 4 *t* cycles after the end
of core reset, and ``TICK_COUNT`` reads *t* from tick edge *t* until tick edge *t* + 1. For example, if core
reset ends at edge *r*, a read whose access cycle (section APB port) begins at edge *r* + 9 returns 2. With
``test_mode`` at 1 the reset comes straight from its pin, and core reset ends where ``core_rst_n`` rises.
On silicon a rise of ``core_rst_n`` close to an edge can pass the synchronizer one edge later, which moves
the whole grid by one cycle.

At every tick each lane writes one sample into its history: the entry that its elastic buffer pops while
the lane runs, and zero while it does not. Every path of every lane then computes one output from the
history and from its path state, whether or not the lane runs.

Lane partition
--------------

Receiver
~~~~~~~~

The receiver registers ``lane_data`` and ``lane_marker`` at the west pins on ``lane_clk``. A marker is
high with the I word of a marker sample, and the next word is that sample's Q word, so markers also fix the
I/Q pairing. After a lane reset the receiver is unframed and discards words until a marker arrives. From
then on it pairs words, I first, and writes each pair with the marker bit of its I word into the elastic
buffer.

A marker on a word that should be a Q word is a framing error. The pending I word is dropped, the marked
word is taken as the I word of a new marker sample, and the error is passed to the core side, where
``sts_frame_err`` pulses and a running lane leaves the running set.

Markers must be at least 20 samples apart on every lane, and they must mark the same sample on every lane.
The deskew window below needs the spacing. We use 64 in the testbench.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer is a 16-entry asynchronous FIFO of 33-bit entries (I, Q, marker), written on
``lane_clk`` and read on ``core_clk``. Its pointers are 5-bit Gray counts with two-stage synchronizers in
both directions. The storage is flip-flops, with a clock gate for each entry.

The read side has two states:

* *Aligning*: while the lane does not run, the read side discards the head entry, one a cycle, until a
  marker is at the head, and then holds it (``dsk_head_marker`` is high). ``dsk_drop`` discards the head
  entry in any state, marker or not. Held high, it discards every entry, which is how a disabled lane is
  kept empty.
* *Running*: ``dsk_release`` is a one-cycle pulse. If the lane holds a marker at the next tick, it pops it at
  that tick and runs. A running lane pops one entry at every tick.

A running lane leaves the running set when the following happens. The first three are errors: each pulses
its ``sts_`` output for one cycle, and the second and third pulse also while the lane does not run.

* its buffer is empty at a tick (``sts_empty_err``);
* the write side finds it full and drops a pair (``sts_full_err``);
* the receiver reports a framing error (``sts_frame_err``);
* ``dsk_drop`` is high (no error);
* its lane reset is asserted (no error; the read side is held in reset).

``dsk_fill`` is the fill level that the read side sees. ``dsk_live`` is high while the synchronized write
pointer has moved within the last 16 core cycles, so it falls within about 20 cycles of a stopped lane
clock. ``dsk_pop_marker`` is the marker bit of the entry popped at the last tick, and 0 when the lane does
not run.

The read side loads an entry into its head register once its copy of the write pointer has passed it, so
an entry can be popped at a tick edge that comes four or more ``core_clk`` edges after the lane edge that
wrote it. The write side finds the buffer full when the entries written, less the pops made before the
lane edge two edges earlier, come to 16. The full error then stops the pops from the first tick edge at
or after the fourth ``core_clk`` edge after the lane edge of the dropped pair. These counts take each
synchronizer to pass a change at the first edge after it.

The lanes carry the sample stream at the core's sample rate. A running lane pops one entry at every tick
while its receiver writes one pair every two ``lane_clk`` cycles, so the fill stays where the release
left it while a lane clock runs at exactly half the ``core_clk`` frequency, and it moves by one entry for
every sample that the lane gains or loses against the ticks. At the release the last lane to be seen
holding its marker has three entries that it can pop in time, the marker among them, and its write side
counts four. A lane whose marker arrived *L* samples earlier has *L* more of each, give or take one with
the phases of the lane clocks. *L* is at most 9, or 10 for a lane that joins at the end of the skew
window (section Deskew controller). From the release on, a lane can lose 2 + *L* samples or gain
11 - *L* samples against the ticks before its buffer runs empty or drops a pair. That is 13 samples
(423 ns) in all, 2 behind and 11 ahead for the last lane.

Nothing moves the fill back while the lanes run. The markers only check that the running lanes pop the same
sample, so the buffer absorbs the drift of a lane clock from one release to the next realignment, however
many markers pass. A lane whose clock is off by a constant fraction *d* leaves at the first sample beyond
its margin, after (2 + *L*) / *d* to (3 + *L*) / *d* samples if it is slow, or (11.25 - *L*) / *d* to
(12.25 - *L*) / *d* samples if it is fast, depending on its phase against the ticks, and up to three
samples more while its full error takes effect. At 100 ppm the last lane leaves after 20,000 to 30,000
samples (0.65 to 0.98 ms) slow or 112,500 to 122,500 samples (3.7 to 4.0 ms) fast. A lane 8 samples ahead
that runs 2.5% fast leaves after 130 to 173 samples, up to three samples after its gain passes 3.25 to
4.25 samples. The lane clocks therefore have no frequency tolerance of their own. Each must be locked to
the reference of ``core_clk``, as a PHY's recovered clock is when the far end runs from that reference,
and the buffer absorbs only the phase wander of the lane clock within the margins above.

Beyond its margin a lane leaves the running set with an error:

* A lane that writes faster than the core reads drops the pair that finds 16 entries. ``sts_full_err``
  pulses, ``ERRORS`` bit 4 + N is set, and the lane stops popping at the tick given above.
* A lane that writes slower finds no entry at a tick. ``sts_empty_err`` pulses, ``ERRORS`` bit N is set,
  and the lane pops nothing from that tick on.

The lane then contributes zero while the others keep running. Its read side discards up to its next
marker and holds it, which starts a realignment (section Deskew controller). Strobes stop, and every lane
is released again at a marker with the fill of a new release. The error bit stays set until a W1C write
clears it. A lane whose clock stays off frequency leaves again each time it uses up its margin.

On silicon a change close to an edge can pass one edge later. An entry may then need five edges before
the tick that pops it, the write side may count only the pops made before the lane edge three edges
earlier, and the full error may act one edge later. A lane whose entry for a tick is written exactly four
edges before it can therefore find its buffer empty at that tick, or at any later tick of which the same
holds. A lane that writes faster than the core reads drops its first pair at some write from the first
that finds 16 entries by the later count to the first that finds them by the first-edge count. The two
lie apart by the time in which the lane gains half a sample, about 1/(2 *d*) samples at a drift *d*,
which is 20 samples at 2.5%.

History
~~~~~~~

History holds 2,048 complex samples in four two-port 512x32 SRAMs. Let *w* count the samples written,
modulo 2,048. Sample *w* lives in bank *w* mod 4 at address *w* div 4, so four consecutive samples lie in
four different banks.

Port A writes at every tick edge. Port B serves one path in each of the four cycles after it. We number
the cycles from the tick edge, so cycle *k* ends *k* cycles after it, cycle 0 is the tick cycle and cycle 4
is the next tick cycle. The address and bank enables of path *p* are presented in its read slot, cycle
*p* + 1, and the SRAMs read at the edge that ends it. The read data of each bank is registered in
flip-flops at the SRAM pins in the next cycle, and in the cycle after that, the path's tap-order stage, the
words are rotated into tap order and masked.

.. list-table:: History read of path p
   :header-rows: 1

   * - path
     - bank enables formed
     - read slot
     - tap-order stage
   * - 0
     - cycle 0, the tick cycle
     - cycle 1
     - cycle 3
   * - 1
     - cycle 1
     - cycle 2
     - cycle 4
   * - 2
     - cycle 2
     - cycle 3
     - cycle 5
   * - 3
     - cycle 3
     - cycle 4, the next tick cycle
     - cycle 6, cycle 2 of the next tick

Path 3 therefore reads at the next tick edge, while port A writes the next sample. The SRAMs have no
collision logic, so port B must never read the word that port A writes in the same cycle. At path 3's
read, port A writes sample *n* + 1, whose word held sample *n* - 2,047. The oldest tap read is
*n* - 2,043 at the largest delay of 2,040, so the two never meet.

A fill counter, updated at every tick edge, counts the samples popped since the lane started running,
saturating at 2,048, and is cleared at a tick at which the lane pops nothing. A tap *n* - *k'*
(*k'* = *D* + *k* below) reads as zero unless *k'* is less than the fill counter. The output therefore
never depends on what the SRAMs held before the release.

*Tap reuse.* While the integer delay *D* of a path holds from one tick to the next, its taps 1 to 3 are
its taps 0 to 2 of the tick before, and only tap 0 is new. The new tap 0, x(*n* + 1 - *D*), is four
samples newer than the tap that left, x(*n* - *D* - 3), so it lies in the same bank one row on. Each path
has a store that keeps the three newest raw words of its last read, taps 0 to 2 as they came from the
banks and before the mask. On a hit the slot reads only the bank of the new tap 0, and taps 1 to 3 come
from the store. On a miss the slot reads the banks of all four taps, as every read did before release
1.3. Either way the store then takes the new taps 0 to 2.

A bank whose tap the fill mask will zero is not read at all, on a hit or a miss. A path at delay *D*
therefore reads no bank until the fill counter passes *D*, and a lane that does not run reads nothing,
since its fill counter is cleared at every tick. The one exception is a commit at the tick edge, which
makes path 0 read all four banks (see below).

For example, take a path born at delay 100, with a rate that holds its integer delay, at the tick edge that
writes sample 1,000 on a lane that has run for a long time. Its taps are samples 900, 899, 898 and 897, in
banks 0, 3, 2 and 1, and the birth makes this read a miss, so all four banks are read. At the next tick the
taps are 901 to 898. Only bank 1 is read, at row 225, where sample 897 was at row 224, and samples 900 to
898 come from the store. At the tick after that only bank 2 is read, for sample 902. Had the lane been
released only 50 ticks before the birth, the fill counter would zero every tap of this path, and it would
read no bank for about another 50 ticks.

A flag for each path records that its store holds the words of its last read at its present integer delay.
The flag is set when the bank enables of the path's read are formed. Any of these clears it:

* a write-back that moves the path's integer delay, at the step in the path's slot
* a birth of the path
* a tick without a pop
* reset

A read with its flag cleared is a miss. Path 0's enables are formed in the tick cycle, before a commit or
a missing pop at that tick edge could act on its flag and its delay. Its read is therefore a miss at every
tick without a pop. At a commit on its tick edge, which may move path 0's delay, it reads all four banks
whatever the fill mask says. A change, a death or a clear keeps the delay and leaves the
flags of paths 1 to 3 as they were. While a lane does not run, every tick is one without a pop and every
read is a miss that reads no bank. This holds from reset to the first release, and from a drop to the
next release. The reads of the release tick itself can be hits on the stores of those misses, which is
safe because the fill mask still decides their taps. The delay rate is at most 2^-9 sample per sample in
magnitude, so the integer delay of a path moves at most once in 512 ticks.

The bank enables of a slot are formed in the cycle ahead of it and registered, so that ``B_MEN`` is driven
from a flip-flop. They are formed from the path's flag, its integer delay, the write counter and the fill
counter, and the tick edge's commit and pop also decide path 0's. The new tap 0 is sample *n* - *D* for
the newest sample *n* at the slot. In the tick cycle the write counter and the fill counter are one tick
short of their values at path 0's slot, which the bank of path 0's new tap and its fill mask allow for. A
hit flag travels with the read through the SRAM pin registers into the tap-order stage, where it selects
taps 1 to 3 from the store. Each store is three 32-bit words, loaded through a clock gate of its own that
opens only while its path's words are in the tap-order stage.

Each SRAM port is enabled by its ``MEN`` pin alone. ``A_WEN`` and ``B_REN`` are tied high, because the
power analysis takes the state probabilities of the pins as independent. An enable driven onto two pins
was counted at only the square of its duty, which put the reads of the first trial at a third of the real
number (runs/r24).

The fill mask is still applied after the raw words, to every tap whether it came from a bank or from the
store. A stored word is never stale. Between a path's read at the tick of sample *n* and its next read,
port A writes only sample *n* + 1, into the word that held *n* - 2,047, and every word that the path keeps
or reads is *n* - 2,043 or newer. A bank that is not read leaves an older word in its pin register, and
that word can enter the store, but only at a tap that the fill mask zeroes. Such a word never serves a
later hit, because a masked tap stays masked as it ages: its distance *D* + *k* grows by one at each tick,
and the fill counter counts the same ticks. The taps are therefore those of a full read in every cycle,
and latency, throughput and every output are unchanged.

Path state
~~~~~~~~~~

Each of the four paths has an active record and a shadow record.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - field
     - bits
     - use
   * - ``active``
     - 1
     - the path contributes; an inactive path keeps its state and contributes zero
   * - ``dying``
     - 1
     - the path turns off when its gain reaches zero
   * - ``delay``
     - 43
     - integer part *D* sets the read pointer, fraction bits [31:16] are ``mu``
   * - ``rate``
     - 24
     - delay rate
   * - ``phase``
     - 32
     - carrier phase
   * - ``phase_rate``
     - 32
     - phase rate
   * - ``gain``
     - 16
     - current gain
   * - ``target``
     - 16
     - gain target
   * - ``ramp``
     - 11
     - ramp step

A record on the ``seg_`` bus (``seg_valid``) writes the shadow record of ``seg_path`` and marks it staged.
A second record for the same path before the commit replaces the first. A record with ``seg_op`` 3 is
dropped as it arrives, so it neither stages nor replaces a staged record. ``seg_commit`` makes every staged
record act at the next tick *c*, before the outputs of tick *c* are computed:

* birth (``seg_op`` 1): ``active`` 1, ``dying`` 0, delay = ``seg_delay`` with a zero fraction, phase 0,
  gain 0, and the rate, phase rate, target and ramp of the record;
* change (``seg_op`` 0): the rate, phase rate, target and ramp of the record; delay, phase and gain keep
  their values, and an inactive path stays inactive;
* death (``seg_op`` 2): target 0 and ``dying`` 1 on an active path, no effect on an inactive one.

``seg_clear`` discards every staged record as it arrives and turns every path off at the next tick (``active``
0, gain 0). A record that arrives after it and before that tick stays staged.

After the outputs of tick *t* are computed, each active path moves to its state at tick *t* + 1:

1. The next delay is the delay plus the sign-extended rate. If it lies in [0, 2,041 x 2^32), the delay
   takes it and the phase adds the phase rate modulo 2^32. Otherwise delay and phase both keep their values
   and ``sts_limit`` pulses for the path. With the rate unchanged the path stays at the limit, so the Doppler
   stays equal to minus the actual delay rate (zero) times the carrier.
2. The gain moves toward the target by the ramp step, and stops at the target. A ramp step of 0 sets the
   gain to the target.
3. A dying path whose new gain is 0 becomes inactive.

The integer delay therefore stays within 0 to 2,040 samples.

Interpolator
~~~~~~~~~~~~

The taps of a path at tick *t* are t0 = x(*n* - *D*), t1 = x(*n* - *D* - 1), t2 = x(*n* - *D* - 2) and
t3 = x(*n* - *D* - 3), where *n* is the sample written at tick *t*. The interpolated value lies ``mu``
of a sample from t1 toward t2, so at zero delay the output is x(*n* - 1) and the lane has one sample of
inherent delay. I and Q are interpolated alike. ``mu`` is 16 bits, unsigned.

The Farrow coefficients are computed in half LSBs, so they are exact:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - ``INTERP_ORDER``
     - kind
     - coefficients (times 2)
   * - 1
     - linear
     - v1 = 2 (t2 - t1), v0 = 2 t1
   * - 2
     - quadratic, piecewise parabolic with alpha = 1/2
     - v2 = t3 - t2 - t1 + t0, v1 = -t3 + 3 t2 - t1 - t0, v0 = 2 t1
   * - 3
     - cubic, Catmull-Rom
     - v3 = t3 - 3 t2 + 3 t1 - t0, v2 = -t3 + 4 t2 - 5 t1 + 2 t0, v1 = t2 - t0, v0 = 2 t1

Horner form starts with a = v(order) and repeats a = ((a x ``mu`` + 2^15) >>> 16) + v(k) for k from
order - 1 down to 0. The output is y = (a + 1) >>> 1. At ``mu`` = 0.5 the quadratic form overshoots to 1.5
times full scale on the pattern (-FS, +FS, +FS, -FS), so y needs 17 bits (at most 49,151 in magnitude for
the quadratic order and 40,959 for the cubic).

Rotator
~~~~~~~

Sine and cosine come from a quarter-wave table of 257 entries, Q(i) = round(32767 sin(2 pi i / 1024))
for i = 0 to 256, rounded half away from zero. With k = phase[31:22], quadrant k[9:8] and index j = k[7:0],
sin(k) is Q(j), Q(256 - j), -Q(j) or -Q(256 - j) for quadrants 0 to 3, and cos(k) = sin(k + 256 mod 1024).

The gain scales them first: gc = (gain x cos + 2^14) >>> 15 and gs = (gain x sin + 2^14) >>> 15. Then

* r_i = (y_i gc - y_q gs + 2^14) >>> 15
* r_q = (y_i gs + y_q gc + 2^14) >>> 15

An inactive path has r = 0. The rotated path fits 18 bits, since ``|y|`` is at most 1.5 full scale and the
rotation adds at most the square root of 2.

The multipliers are signed. Each multiply-add is one pipeline stage, written as a signed product plus the
added term, which enters the partial-product tree ahead of the final adder. Synthesis builds the tree and
the final adder, and the rounding constants ride in the added term. A plain signed array, with 15 rows of
adders, would be too slow here. The reference document on signed array multipliers ("Area Efficient, Low
Power Array Multiplier for Signed and Unsigned Number", sections 3.3 and 3.3.2) describes the sign
handling of the partial products and a carry-select final adder, which are the fallback if a stage misses
timing after placement: the stage is then split into a tree stage and a final-adder stage.

Path sum
~~~~~~~~

The path sum adds the four rotated paths of a tick into a 20-bit I and Q lane sum, which leaves the
partition registered as ``sum_i``, ``sum_q`` with ``sum_valid``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Latency is counted from the tick edge R at which the elastic buffers release sample *n* to the edge at
which the output pins carry a sample containing it, with every path at zero delay and unity gain. Sample
*n* appears as tap t1 when sample *n* + 1 is written, one period later.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - sample *n* popped and written to history
     - R
   * - sample *n* + 1 written
     - R+4
   * - path 0 taps read, registered at the SRAM
     - R+5, R+6
   * - tap rotation and Farrow coefficients
     - R+7
   * - two Horner multiply-adds (quadratic)
     - R+8, R+9
   * - rotator multiply, rotator add and rounding
     - R+10, R+11
   * - path 0 into the accumulator, path 3 into the accumulator
     - R+12, R+15
   * - partition output register
     - R+16
   * - top input register
     - R+17
   * - combiner add, saturation and output register
     - R+18

So the output of tick *t* leaves the pins 14 cycles after its tick edge, and the latency is 18 cycles
against the limit of 24. Each interpolator order has one Horner multiply-add for each power of ``mu``, so the
linear order takes 17 cycles and the cubic 19, at the same throughput; in general the output of tick *t*
leaves 12 + ``INTERP_ORDER`` cycles after its tick edge. If a multiply-add had to be split into a tree stage
and a final-adder stage, splitting all of them would give 21 cycles for the quadratic order and 23 for the
cubic, still within the limit. The latency depends on this schedule alone, so it is the same after every
reset and relock.

Top
---

Deskew controller
~~~~~~~~~~~~~~~~~

The deskew controller owns the slot counter, the tick, ``TICK_COUNT`` and the running set. It sees each
partition's ``dsk_`` outputs one cycle after they leave the partition and judges them at every tick. A lane
is *expected* when it is enabled in ``LANE_ENABLE`` and live. Disabled lanes get ``dsk_drop`` held high.

*Aligning.* After core reset, and whenever a realignment drops the lanes, each lane discards to its next
marker. The controller judges the lanes once a tick, and skips the judgement right after a release or a
drop, which still shows the lanes as they were. Each marker is measured from its arrival: the entries
behind a held marker (``dsk_fill`` less one) are its age in ticks. A marker can have waited before the
attempt began, such as one that was already in its buffer when the lanes were dropped, or one held
across a restart on an enable, and its age counts that wait. The window opens at the first judgement at
which an expected lane holds a marker. The count there is the age of the oldest marker held, and it rises
by one at each judgement after it. A lane that starts to hold a marker is measured at the count less its
own marker's age. The measured skew is the largest measure at the last judgement at which a lane started
to hold a marker.

* The controller releases the lanes when every expected lane holds a marker and at least two entries. If
  an enabled lane is not live yet (a lane still unframed after its reset), it waits for count 10, at which
  the window closes, before it releases, so that such a lane can still join the window. ``dsk_release``
  goes to every lane, and the lanes holding a marker pop it at the next tick, R, and run. ``RELEASE_TICK``
  takes R and ``SKEW`` the measured skew.
* If the count reaches 10 while an expected lane holds no marker, or a lane that starts to hold one
  measures 10 or more, the controller drops every lane and waits for the next first marker. It sets the skew
  error, unless the window opened within 10 ticks of the end of the previous drop or of a change of
  ``LANE_ENABLE``. Such a marker may have been discarded on one lane and kept on another, which is no skew,
  so that attempt is simply repeated.
* A lane enabled while the controller aligns starts the attempt again. A lane disabled while the window
  is open still counts in that attempt's count and measured skew.

Ages and counts are whole ticks, so a skew of 8 samples and any fraction measures as 8 or 9 ticks and is
accepted, and a skew of 10 samples or more measures as 10 or more and is an error. A lane whose first write
after framing crosses within a cycle of the judgement at count 10 is live there or not, as its write pointer
synchronizer resolves, so with a 10-sample skew it either fails the window or joins the release ten samples
late, which its 16 entries hold. With an 8-sample skew the earliest lane holds at most 12 entries at the
release, inside its 16.

*Running.* A realignment starts when

* an enabled lane that does not run holds a marker (it was framed again after leaving, or was enabled
  late);
* the running lanes popped different marker bits at one tick (marker mismatch error), which catches a
  lane that slipped by a whole number of samples without an empty or full buffer;
* no enabled lane runs any more.

Strobes stop as soon as a realignment starts. A lane that does not run and holds a marker gets ``dsk_drop``
at the judgement that starts the realignment, and so does a lane that comes to hold one while the running
lanes are waited for. It discards that marker, so its buffer cannot fill during the wait. The running lanes
are dropped only once every running lane has passed the marker in question, or else a running lane that
still holds that marker in its buffer would stop at it while the returning lane goes on to the next one. For
a returning lane, the running lanes have passed its marker when the ticks since their last marker pop plus
their largest fill come to 10 or less, and the drop is then immediate. Otherwise the controller waits until
every running lane has popped a marker, at most 12 ticks, and then drops. After a marker mismatch it waits
until every running lane has popped a marker since the mismatch. Markers at least 20 samples apart keep
these cases apart.

A lane that leaves the running set for any other reason contributes zero while the others keep running.
We realign every lane when one comes back, because a lane that returns later than the others cannot be
lined up with lanes that already run without more than 16 entries of buffer. A lane whose clock stopped is
not live, so it holds no alignment up, and it rejoins after its clock returns when its next marker reaches
the head of its buffer. The latency from the release is the same as at start-up. Path integrators and the
segment loader advance at every tick whether or not lanes run.

*Strobes.* The output of tick *t* carries a strobe when the lanes were released at or before tick *t* and
no realignment started since. The first strobe after a release therefore leaves the pins 14 cycles after
R (12 + ``INTERP_ORDER``). It carries tick R's output, whose taps other than t0 are still zero, and at zero
delay the marker sample arrives one strobe later, 18 cycles after R.

Segment loader
~~~~~~~~~~~~~~

The trajectory table has two banks, each a single-port 256x64 SRAM. The loader plays segments from the bank
that it owns while the host writes the other. A bank is a list of segments, each a header word followed by
its records, starting at word 0.

.. list-table:: Segment header
   :header-rows: 1

   * - bits
     - field
   * - [63]
     - last segment of the bank
   * - [36:32]
     - number of records, 0 to 16
   * - [31:0]
     - duration in samples; values below 16 count as 16

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - operation: 0 change, 1 birth, 2 death, 3 ignored
   * - [61:60]
     - lane
   * - [59:58]
     - path
   * - [57:47]
     - integer start delay of a birth, 0 to 2,040; larger values count as 2,040
   * - [46:23]
     - delay rate
   * - [22:11]
     - gain target
   * - [10:0]
     - ramp step

For each record the loader computes the phase rate as
``phase_rate = -((rate x CARRIER_RATIO + 2^7) >>> 8) mod 2^32``, so the Doppler always equals minus the delay
rate times the carrier. It sends the record to its lane on the ``seg_`` bus, at most one record a cycle.

*Start.* Writing START takes the bank named in the command, which the loader then owns, and stages its
first segment. The segment is committed at the first tick *t* with *t* - ``START_TICK`` >= 0 (32-bit,
signed) once staging is done, so a host that sets ``START_TICK`` at least 16 ticks ahead starts at exactly
that tick.

*Playing.* A commit sends ``seg_commit`` to every lane, so all records of a segment act at one tick. Staging
of the next segment starts in the cycle after the commit of the current one, and the next commit comes
exactly the current segment's duration later. Staging takes at most 2 + 2 x 16 cycles, which the shortest
segment of 16 samples (64 cycles) covers. After the last segment of a bank the loader goes on with word 0
of the same bank, unless a swap is pending.

*Swap.* SWAP hands the bank that the loader does not own to the loader. The loader takes it, and the host
loses it, in the cycle in which the loader starts staging that bank's first segment, one segment ahead of
its boundary. Staging starts in the cycle after each commit. A SWAP that the loader has seen by that cycle
makes the staging take the other bank's first segment, which becomes active at the next boundary. A SWAP
that arrives later, while segment *k* plays, waits for the next staging and takes effect at the end of
segment *k* + 1. ``STATUS`` shows which bank the loader owns and whether a swap is pending.

*Stop.* STOP sends ``seg_clear`` to every lane, so every path turns off at the next tick, and the loader
releases its bank.

*Carrier ratio.* ``CARRIER_RATIO`` takes a write only while every path is off, no record is staged and no
start is pending. Otherwise the write ends with PSLVERR and has no effect, because a changed ratio would
apply to some paths and not to others, and Doppler must follow one carrier.

Combiner
~~~~~~~~

Output stream K is the saturated sum of the lane sums that ``ROUTE`` selects for it, I and Q apart, and
leaves as ``txK_data`` = {Q, I} with ``txK_strobe``. A disabled lane adds zero. The combiner has no
multipliers, because the latency budget has no room for them, and its saturation is the only clip in the
data path.

Each stream has a sticky saturation flag, ``ERRORS`` bit 14 + K. It is set when a sample that
``txK_strobe`` marks had its I or Q sum outside the 16-bit range before saturation, and a clip of I alone or
of Q alone is enough. A sum of exactly 32,767 or -32,768 is not a clip and sets no flag, while 32,768 and
-32,769 are clips.

Only the strobed sample counts. The output registers load the combiner in every cycle, so between strobes
they can carry words that clipped, for example the held lane sums under a ``ROUTE`` or ``LANE_ENABLE`` value
written after the last strobe, or the sums of running lanes while strobes are off for a realignment. None of
these loads sets a flag. A disabled lane adds zero to the sum that is judged, as it does to the output.

A capture register beside the output registers takes each stream's clip together with its strobe, so it is
high in exactly the cycle in which ``txK_strobe`` is high with a clipped sample on ``txK_data``. The register
file sets the flag from it at the edge that ends that cycle. The flag is therefore set 1 ``core_clk`` cycle
after the cycle in which ``txK_strobe`` is high: with the strobe high in cycle *n*, the flag is high from
cycle *n* + 1. A read whose access cycle is *n* returns 0 for the flag, and one whose access cycle is *n* + 1
or later returns 1. A W1C write whose access cycle is *n* leaves the flag set, because the set and the clear
come at the same edge, and one whose access cycle is *n* + 1 clears it. Core reset clears the flags with the
other ``ERRORS`` bits. Release 1.0 has no flags and reads 0 in ``ERRORS`` [17:14].

Each stream's clip state is shown in ``STATUS`` bit 18 + K. It is 1 when the last sample that
``txK_strobe`` marked had its I or Q sum clipped, by the same rule as the flag, and 0 when it did not. A
clip status register (``clip_status``) beside the capture register loads the capture in every cycle in
which ``txK_strobe`` is high and holds its value in every other cycle. The state of a strobed sample therefore
arrives at the same edge as its flag, the one that ends the strobed cycle. With the strobe high in cycle
*n*, a read whose access cycle is *n* returns the state of the sample strobed before, and one whose access
cycle is *n* + 1 returns the state of the sample strobed in cycle *n*. While strobes run, that state lasts
until the next strobe, in cycle *n* + 4, has been loaded, so reads in cycles *n* + 1 to *n* + 4 return it.
A read takes its data in the access cycle and the bridge holds it while the acknowledge crosses back, so a
strobe after the access cycle never changes the value that the read returns.

Unlike the flag, the clip state is not sticky and has no clear. A strobed sample that does not clip sets it
to 0. Between strobes it holds, across a ``ROUTE`` or ``LANE_ENABLE`` write and while a realignment keeps
the strobes off, even when the output registers carry words that clipped. Core reset clears it, and it
reads 0 until the first strobed sample after the next release. The clip bits exist from release 1.2.1 on,
and release 1.2 reads 0 in ``STATUS`` [21:18].

APB port
~~~~~~~~

The APB3 slave runs on ``pclk`` and passes one access at a time to the register file on ``core_clk``, with
a request and acknowledge handshake. Address, write data and direction are held in registers that no reset
clears, and they stay stable while the request crosses, so an access either completes whole or has no
effect. ``pready`` is low until the response returns.

The slave raises the request at the ``pclk`` edge that ends the setup phase, or, if it still sees the
acknowledge of the previous access there, at the first later edge at which it does not. The request passes a
two-stage synchronizer, and the register file takes the access in the ``core_clk`` cycle that begins at the
third edge after the request rose, the *access cycle*. A read returns the registers as they stand in the
access cycle, and a write acts at the edge that ends it. The acknowledge rises at that edge too, or one cycle
later for a table read, whose data comes from the SRAM. It passes a two-stage synchronizer back, and
``pready`` rises at the third ``pclk`` edge after it. At the specified clocks the acknowledge of a register
access rises 24.4 to 32.6 ns after the request, inside the second ``pclk`` period, so ``pready`` rises
exactly four ``pclk`` cycles after the request and the access cycle follows from ``pready`` alone. These
counts take each synchronizer to pass a change at the first edge after it.

On silicon a change close to an edge can pass one edge later. With one late edge at each synchronizer of
the handshake the counts widen as the table shows. The late access cycle ends at the fifth ``core_clk``
edge after the request, 32.6 to 40.7 ns after it, so ``pready`` rises four cycles after the request when
that edge comes before 40 ns and five when it comes after, and a late acknowledge adds one more. The
acknowledge of the previous access falls at the third or fourth ``core_clk`` edge after its ``pready``,
at most 32.6 ns later, and is seen gone at the third or fourth ``pclk`` edge after that.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - count, from the ``pclk`` edge of the request
     - first edge
     - one late edge at each
   * - access cycle begins at ``core_clk`` edge
     - 3rd
     - 3rd or 4th
   * - ``pready`` of a register access, ``pclk`` cycles
     - 4
     - 4, 5 or 6
   * - ``pready`` of a table read, ``pclk`` cycles
     - 4 or 5
     - 4, 5 or 6
   * - previous acknowledge seen gone, ns after its ``pready``
     - 60 or 80
     - 60, 80 or 100

From the request edge and ``pready`` the access cycle is then known to within one cycle. A
``TICK_COUNT`` read can return the count of the cycle after the one that the first-edge counts give, an
``ERRORS`` or ``STATUS`` read can show the flag or clip state that a strobe in that counted cycle loads,
and a W1C write counted in the strobed cycle can clear the flag of that strobe (section Combiner).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - what it clocks
   * - ``core_clk``
     - 122.88 MHz (8.138 ns)
     - chip PLL, one south pin
     - everything after the elastic buffers, 18 SRAMs
   * - ``lane_clk0`` to ``lane_clk3``
     - 61.44 MHz (16.276 ns)
     - PHY recovered clocks, south pins
     - receiver and elastic-buffer write side of each lane
   * - ``pclk``
     - 50 MHz (20 ns)
     - APB host, south pin
     - APB side of the register bridge

All clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

Each reset is asserted asynchronously in its own domain and released through a synchronizer there. A
domain on the other side of a crossing gets a synchronized copy, which asserts and releases on that
domain's clock, so no flip-flop of that domain changes between its edges.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum
     - what it does alone
   * - ``core_rst_n``
     - 200 ns
     - Resets every ``core_clk`` flip-flop, the register file included. Through synchronized copies it also
       resets each lane's receiver and write side, which become unframed, and the APB bridge's ``pclk``
       side, which answers every access with PSLVERR until core reset has ended. The ``pclk`` side's copy
       asserts and releases at the second ``pclk`` edge after the pin does, so an access whose ``pready``
       was already due when the pin fell completes as usual. That copy also drops a pending request, so an
       access still waiting for ``pready`` when the copy falls ends with PSLVERR, and the core side does
       not run it after the reset. Paths turn off and the loader stops. The receivers take words from the
       third or fourth ``lane_clk`` edge after ``core_rst_n`` rises, so a marker in the first two lane
       cycles is lost and one in the third can be.
   * - ``lane_rst_nN``
     - 100 ns
     - Resets lane N's receiver and write side, which become unframed. A synchronized copy resets the
       read side, so the lane leaves the running set without an error. The other lanes keep running.
       The receiver takes words from the fifth ``lane_clk`` edge after ``lane_rst_nN`` rises, so a
       marker in the first four lane cycles is lost and the lane frames on the next one.
   * - ``presetn``
     - 200 ns
     - Resets the APB slave and, through a synchronized copy, the core side of the handshake. Registers
       keep their values. An access already passed to the core side completes or never starts. The slave
       leaves reset at the second ``pclk`` edge after ``presetn`` rises. An access whose setup phase begins
       at the first ``pclk`` edge after the rise is taken one edge late, as if its request rose one edge
       after the end of its setup phase, so its ``pready`` or its PSLVERR comes one ``pclk`` cycle later
       than the counts give.

Each minimum covers four cycles of the slowest clock that holds a copy of the reset, plus the synchronizer.

There are two timing modes. ``func`` is the functional mode. ``shift`` is scan shift at 25 MHz on every
clock pin, with every clock in one group and ``scan_en`` and ``test_mode`` held at 1. The design has full
scan (``sg13g2_sdfrbpq_1``) and clock gates with a test enable (``sg13g2_slgcp_1``). With ``test_mode`` at
1 each synchronized reset comes straight from its pin. Scan chains stay within one clock domain, and no
chain ends on a synchronizer's first stage. The stitcher orders the flops of a chain in bands of rows that
alternate in direction, and the last band runs toward the side of the chain's scan output pin. With the
bands always starting at the west, the partition's ``core_clk`` chain once ended at the west end, 3.7 mm
from ``scan_out[0]``.

Floorplan and clocking
----------------------

Data flows west to east, one lane to a row. The four partitions are horizontal stripes stacked from south
(lane 0) to north (lane 3) in one orientation, with channels of at most 40 um between them. Each lane enters
its partition's west edge straight from the west pins, and its sum leaves the east edge into a top strip
along the east side of the die, so no lane signal crosses another partition.

Inside a partition the four history SRAMs stand in a row along the north edge, bank 0 to the west, in
orientation N, so that their pins face the logic band below. The receiver and elastic buffer sit at the
west end, the path engine under banks 1 and 2, and the path sum with the ``seg_`` and ``sum_`` pins at the
east end.

The lane reset's synchronizers, its ``core_clk`` copy and the test-mode multiplexers on ``lane_rst_n`` are
held in the region west of bank 0, beside the receiver and elastic buffer that they reset and close to the
pin. Left free, the multiplexers were placed east of the region, and the repair ran the pin's net out to
them through 20 buffers and back, 2.1 ns. The partition's timing view then gave ``lane_rst_n`` a setup arc
of 1.58 ns, which the top's 1.2 ns bound to the pin (Timing constraints, section Exceptions) cannot meet.
For the same reason a port buffer that placement adds again on an input is placed beside its pin and joins
the region of its loads.

.. image:: images/dte_lane_routed.png
   :width: 800

The picture is the routed partition of release 1.3, north up, with the four banks along the north edge
and the cells shown by their placement density. The picture is a generated file, drawn by ``make images``
from the final DEF of the partition signed off at commit e558934 (runs/r25) and copied here, so it must
be drawn and copied again after a new layout.

The east strip holds the two table SRAMs with the segment loader between them at its north end, the rest
of the top's own logic below them along the partitions' east edges, and the combiner against the east pins
at mid height. The lane clock pins sit at the west end of the south edge, and each lane clock runs up the
west margin to its partition's ``lane_clk`` pin. A short buffer chain in front of that pin delays the lane
clock to arrive with ``core_clk``, so that the scan shift sees both clocks together at every partition.
Every top port that switches gets a top buffer beside its pin, so the west and south margins carry
standard-cell rows of their own.

Every signal pin of the top stands where release 1.2.1 put it, so a wider partition moves none. The
floorplan places each pin at its released place, layer and size from a committed table of release 1.2.1's
pins (``flow/dte_top/pins.tsv``, written by ``scripts/top_pins.py`` from that release's final DEF). It
stops on a port without a row, a row without a port, and a die other than the table's. The supply pins are
not taken from the table, because the power grid makes them at its strap ends. ``make top-pin-check``
compares the routed top's die and every pin with the table, and it must fail on a copy of the routed top
with one pin moved by one track (``make top-pin-check-fault``).

.. list-table:: First sizes
   :header-rows: 1

   * - item
     - estimate
   * - partition content
     - 602,600 um2 of SRAM (4 x 685.49 x 219.77) and about 430,000 um2 of cells (20,000 cells, 3,000 of
       them scan flip-flops, plus 15% for the tree and repair)
   * - partition outline at 52%
     - 2.0 mm2, 3.70 x 0.54 mm
   * - top margins
     - 80 um west and 50 um south, with rows for port buffers, lane-clock repeaters and hold cells; 20 um
       north
   * - die (2:1)
     - about 4.70 x 2.35 mm, with a 0.90 mm east strip

The partition's outline follows from the synthesized netlist and is then held. The first netlist's 361,839 um2 of cells
(scan flip-flops counted at their own area) and 602,601 um2 of SRAM need a core of 1,854,700 um2 at 52%,
which at the estimate's aspect and on whole rows (3.78 um) and sites (0.48 um) is 3555.36 x 521.64 um
(3564.96 um wide for the frozen netlist).
The clock tree, repair buffers, input diodes and taps add about 4% of the core, so the core was held
2% wider than that, at 3634.56 x 521.64 um, where the placed partition filled 52.0% and the routed one
52.9%. Two rows of margin on each side gave a die of 3649.92 x 536.76 um through release 1.2.1.

Release 1.3 keeps the height of 521.64 um, because it sets the top's outline, and widens the core for the
history stores. They add 384 flip-flops and their clock gates to a partition, and synthesis gives 21,981
cells against release 1.2.1's 20,877. At the released width the routed partition of the trial would fill
about 55% (runs/r24), outside the floorplan check's band of 52 +- 2%. The top's released die bounds the
width, since its east strip must still take the 784.48 um table banks with a 15.12 um halo on each side,
which allows a partition core of at most 3746.72 um. The core of release 1.3 is 3741.60 x 521.64 um,
107.04 um wider than before, and the routed partition fills about 53.7% of it. Two rows of margin on each
side give a die of 3756.96 x 536.76 um (2.0166 mm2). The banks sit in one row under the north margin with
15.12 um halos, centred in the core, with bank 0 at x = 462.24 um.

The top stacks four partitions with 37.80 um channels (10 rows) between 49.14 um of south and 18.90 um of
north margin, which makes the die 2328.48 um high, and twice that wide, 4656.96 um, the same in every
release. After the 80.16 um west margin and the partitions, the east strip is 819.84 um wide (926.88 um
through release 1.2.1).

The two 784.48 um wide table SRAMs stand at the north end of the strip, one above the other. Bank 1 sits
on the core's north edge facing south, and bank 0 stands below it mirrored, facing north, with a band of
30 rows for the loader between them that both sets of pins face. Their lower left corners are at
(3854.88, 1965.60) um for bank 0 and (3854.88, 2199.96) um for bank 1. Through release 1.2.1 the banks
stood at the south end, bank 0 against the south edge. The narrower strip leaves about 18 um on each side
of the banks, where release 1.2.1's left 71 um, and at the south end partition 0's 166 east pins
(y = 57 to 339 um), the APB pins below bank 0 and the loader all needed those channels. Global routing of
the trial top overflowed there, with 494 nets for 387 tracks (runs/r24). At the north end the banks face
the upper half of partition 3, which holds its history SRAMs, and the top of its east pins: in release
1.3.2 those pins reach 2063.14 um, and 69 of them face bank 0 across its halo (the floorplan check of the
derivative, run on the base's routed top). Partition 0's ports, the APB pins and the lane sums' routes
to the combiner keep the whole width of the strip. The floorplan check
expects the banks in the north of the east strip.

The power grid has Metal1 rails, Metal5 straps over the SRAMs (whose supply pins run on Metal4) and the
logic, and TopMetal1 straps in each partition, whose supply pins are on TopMetal1. The top adds its own
Metal1 to TopMetal1 grid in the east strip and the west and south margins, and TopMetal2 straps across the
die, joined to the partitions' TopMetal1 pins and fed at their ends on the west and east die edges.
Partitions route signals on Metal1 to Metal5, the top up to TopMetal1.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 30 70

   * - item
     - budget
   * - ``core_clk`` insertion
     - top pin to partition pin at most 1.0 ns (a spine up the east strip, one tap for each partition),
       partition pin to sinks at most 2.2 ns: 3.2 ns against the 5.1 ns limit
   * - ``core_clk`` skew
     - 0.6 ns in a partition and 0.8 ns over top and partitions, as reported with 5% OCV. OCV on about
       3 ns of unshared insertion takes 0.3 ns, so the tree's own spread stays under 0.3 ns in a partition
       and 0.45 ns overall
   * - lane clock insertion
     - partition pin to sinks at most 1.5 ns against 2.7 ns, skew 0.5 ns
   * - lane input hold
     - the 1.0 ns minimum input delay must cover the top route from the south pin plus the partition's
       insertion, so hold buffers go on the lane data inside the partition
   * - Gray pointer buses (8)
     - bit-to-bit skew at most 1.0 ns, delay at most 6.0 ns (``set_max_delay 6.0 -ignore_clock_latency``)
   * - history read
     - 6.6 ns clock-to-output plus register setup and 5% OCV within 8.138 ns less 0.244 ns
   * - partition to top
     - every port registered on both sides, one full cycle for the wire
   * - static IR drop
     - 3% per rail: 2% in a partition and 1% at the top
   * - cells
     - about 20,000 a partition and 12,000 at the top

The output and APB budgets count from the mean clock arrival at the port registers, so the output
registers sit at the east pins, within 300 ps of the mean ``core_clk`` arrival. The lane inputs count from
the lane clock at its pin.

The history banks' clock pins are sinks of the partition's ``core_clk`` tree like the registers, and they
stay where the tree builder balances them. Through release 1.2.1 they were moved one buffer up the tree. On
the wider partition of release 1.3 that put them 0.2 to 0.4 ns ahead of the registers and took the
partition's ``core_clk`` spread to 0.46 ns against its 0.3 ns budget, while without the move the read
registers behind the banks keep +0.4 ns of setup at the slow corner. The top's tree is built from buffers
and inverters of sizes 8 and 16 alone, as the partition's is. With the smaller sizes in its list the builder
put them into the spine, and the partition pins came at 1.15 to 1.21 ns against the 1.0 ns budget. Both
trees are built on sign-off's via resistance (Timing constraints, section Parasitics).

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change of the logic can be made in the metal
layers alone. A group is 15 cells in two abutted rows, 33.6 x 7.56 um, with 237.7 um2 of cells. Its
instances are named ``spare_NN_<role>``, with NN counted from 00.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 10 22 24 44

   * - row
     - roles
     - cell
     - inputs
   * - lower
     - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - D tied low, the clock, reset and scan pins live
   * - upper
     - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - tied low
   * - upper
     - ``nand0``, ``nand1``
     - ``sg13g2_nand2_1``
     - tied low
   * - upper
     - ``nor0``, ``nor1``
     - ``sg13g2_nor2_1``
     - tied low
   * - upper
     - ``aoi``
     - ``sg13g2_a21oi_1``
     - tied low
   * - upper
     - ``mux``
     - ``sg13g2_mux2_1``
     - tied low
   * - upper
     - ``xor``
     - ``sg13g2_xor2_1``
     - tied low
   * - upper
     - ``buf``
     - ``sg13g2_buf_1``
     - tied low
   * - upper
     - ``tie0`` to ``tie2``
     - ``sg13g2_tielo``
     - drive the nets ``spare_NN_low0`` to ``spare_NN_low2``

The 21 tied inputs of a group, every gate input and both flops' D, are spread over the three tie nets
with at most 8 on each, the kit's fanout limit. Gate outputs are left unconnected.

The floorplan script adds the groups after the macros and pins and before global placement. Each group
goes to the nearest free rows to an aim point inside its region, found by a query of the rows, and is
fixed, so the placer works around it and no later stage moves it.

.. image:: images/dte_lane_spares.png
   :width: 800

The picture is the routed partition of release 1.3 with its spare groups in red, drawn by ``make images``
at commit e558934 (``scripts/spare_picture.py``, runs/r25). Each group is drawn with a margin of four
pixels so that it shows at this width.

In the partition, group 00 stands at the receiver and groups 01 to 11 along the logic band under the SRAM
row. All 12 sit at the band's mid height, on the rows at y 143.64 and 147.42 um, at even steps of
311.8 um from the core's west edge (302.9 um through release 1.2.1).

.. list-table:: Spare groups of ``dte_lane``
   :header-rows: 1
   :widths: 10 22 30 12 14 12

   * - group
     - region
     - lower left x (um)
     - clock
     - reset
     - chain
   * - 00
     - receiver, the west end beside bank 0 (x below 447 um)
     - 146.88
     - ``lane_clk``
     - ``lane_reset_n``
     - 1
   * - 01 to 11
     - logic band
     - 458.40, 770.40, 1082.40, 1393.92, 1705.92, 2017.44, 2329.44, 2640.96, 2952.96, 3264.96, 3576.48
     - ``core_clk``
     - ``core_reset_n``
     - 0

Along the band every point lies within 150 um of a group (about 139 um at most, counted in x). The band
is 283 um tall, so across its height the farthest point is about 197 um from a group, which a single row
of 12 groups cannot bring under 150 um. The partition's 180 spare cells take 2,852 um2. In release 1.2's
floorplan report they raised the utilization from 51.0% to 51.1%.

At the top the 16 groups stand where the top's own logic and port buffers sit. The bands of the east strip
are 150 um tall and follow below the table banks, so in release 1.3 they moved north with the banks. In the
loader band and in each band of the strip the three groups stand at quarter steps of the band's width.

.. list-table:: Spare groups of ``dte_top``
   :header-rows: 1
   :widths: 10 36 30 12 12

   * - group
     - region
     - lower left (um)
     - clock
     - chain
   * - 00 to 02
     - loader band between the two table banks
     - x 4034.40, 4230.24 and 4426.56, y 2139.48
     - ``core_clk``
     - 8
   * - 03 to 05
     - register file band below table bank 0
     - x 4034.88, 4234.08 and 4433.28, y 1871.10
     - ``core_clk``
     - 8
   * - 06 to 08
     - deskew band below it
     - y 1719.90
     - ``core_clk``
     - 8
   * - 09 to 11
     - combiner band below that
     - y 1572.48
     - ``core_clk``
     - 8
   * - 12, 13
     - west margin, beside the port buffers of lanes 0 and 1 and of lanes 2 and 3
     - x 7.68, y 487.62 and 1636.74
     - ``core_clk``
     - 8
   * - 14, 15
     - south margin, beside the buffers of the lane clock and reset ports and of the test ports
     - x 63.84 and 2851.68, y 7.56
     - ``core_clk``
     - 8

Every top group is reset from the core domain's synchronized reset. The top's 240 spare cells take
3,803 um2.

The flops are live. A flop with its clock tied low is an unclocked register, which would stop the
flow's constraint check at floorplan and fail sign-off's ``constrained`` check. Each spare flop is
therefore a sink of the ungated clock tree of its domain, like any other flop, and is reset from that
domain's synchronized reset, the net that the domain's other flops use after the ``test_mode`` bypass.
SCE is on ``scan_en``, and the scan stitcher puts the flop on its domain's chain by location, with Q
driving the next flop's SCD. In functional operation an unused spare flop holds 0, and one taken into
use is already clocked, reset and testable. The spares add 22 flops to the partition's chain 0, 2 to its
chain 1 and 32 to the top's chain 8. In release 1.3's layout (runs/r25) these chains hold 2,537, 592
and 1,530 flops, and the top's chain 9 holds 89.

A metal-only change starts from the level's filled final database, the one that the GDS comes from, and
adds no fill. No cell is added or moved. A spare gate is taken into use by cutting its inputs off their tie
nets and wiring them, and its output gets a new net. A spare flop keeps its clock, reset and scan
connections, takes a new D in place of the tie, and its Q drives the new logic as well as the next flop's
SCD. A flop that needs an enable takes its group's mux as a hold mux. A change of the partition is made
once in ``dte_lane``, so it reaches all four lanes, and the top then takes the new partition views.

Release 1.2.1 made the live clip bits (section Combiner) as such a change on the top, with 18 of the
top's 240 spare cells from six groups and no other cell. Each clip status register was a spare flop with
its group's mux as the hold mux, in the deskew and combiner bands. Gates of groups 00 and 03 formed the
``STATUS`` select and joined each bit's read term to the read data ahead of the bridge's response mux.
The mapping, with each used spare, its function and its nets, is ``eco/mapping.tsv`` at release 1.2.1's
commit, 0f7fa00.

.. list-table:: Spares of release 1.2.1
   :header-rows: 1
   :widths: 12 44 44

   * - group
     - cells
     - function
   * - 00
     - ``nand0``, ``inv1``, ``nand1``, ``xor``, ``mux``, ``aoi``, ``inv0``
     - the read terms of bits 18 to 21, beside the read multiplexer in the loader band
   * - 03
     - ``nor0``, ``nand0``, ``inv0``
     - the ``STATUS`` select, and bit 19's term
   * - 07
     - ``flop0``, ``mux``
     - ``clip_status[0]``
   * - 10
     - ``flop0``, ``mux``
     - ``clip_status[1]``
   * - 09
     - ``flop0``, ``mux``
     - ``clip_status[2]``
   * - 11
     - ``flop0``, ``mux``
     - ``clip_status[3]``

From release 1.3 the clip bits are part of the RTL and are synthesized with the rest of the top, so
every spare cell of both levels is as built again.

The 4,096-sample derivative
---------------------------

Channels to satellites and across large cells need more delay than the 2,040 samples (66.4 us) that
``dte_lane`` holds. The derivative ``dte_top_4k`` places four ``dte_lane_4k`` partitions whose history
holds 4,096 samples (133.3 us at 30.72 Msps), and a path's integer delay runs from 0 to 4,088 samples.
This section gives only what differs from the base, and derives the derivative's sizes and budgets. The
clocks, modes, top ports with their edges and budgets, the throughput, the latency schedule, the clock and
IR targets, the 2:1 outline, identical partitions at 52% and channels of at most 40 um are the base's, as
is every rule above that this section does not change. The base, ``dte_top`` with ``dte_lane``, stays
release 1.3.2's design and is built, signed off and handed over beside the derivative.

.. list-table:: Names
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - base
     - derivative
   * - top module and level
     - ``dte_top``
     - ``dte_top_4k``
   * - partition module and level
     - ``dte_lane``
     - ``dte_lane_4k``
   * - partition instances
     - ``u_lane0`` to ``u_lane3``
     - ``u_lane0`` to ``u_lane3``
   * - sign-off configurations
     - ``signoff/dte_top.toml``, ``signoff/dte_lane.toml``
     - ``signoff/dte_top_4k.toml``, ``signoff/dte_lane_4k.toml``
   * - locked limits
     - ``signoff/dte_top.limits.toml``, ``signoff/dte_lane.limits.toml``
     - ``signoff/dte_top_4k.limits.toml``, ``signoff/dte_lane_4k.limits.toml``

The units take the history size as a parameter. ``dte_lane_4k`` and ``dte_top_4k`` are modules of their
own, and ``dte_top_4k`` instantiates the hardened ``dte_lane_4k`` with no parameter override. Clock,
reset, mode and port names and prefixes are the base's. ``core_clk`` reaches 34 SRAMs in the derivative,
the 32 history macros and the two table banks.

History macros
~~~~~~~~~~~~~~

A bank of the derivative holds 1,024 words. The kit has two-port macros of that depth, but their read is
too slow for the registers at their pins, so each bank is a pair of the base's 512x32 macros.

.. list-table:: Two-port macros, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - ``B_DOUT`` clock to output
     - size (um)
     - area (um2)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (the base's)
     - 6.56 ns
     - 685.49 x 219.77
     - 150,650
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 7.41 ns
     - 685.49 x 385.37
     - 264,167
   * - ``RM_IHPSG13_2P_1024x16_c2_bm_bist``
     - 7.21 ns
     - 402.61 x 385.37
     - 155,154

The delays are the smallest entries of each macro's rising ``B_DOUT`` table in the kit's slow Liberty, at
the least input transition and load, and the sizes are those of its LEF.

The read data has one period less the setup uncertainty, 8.138 - 0.244 = 7.894 ns, from the bank's clock
to the registers at its pins. The 512x32 macro takes 6.89 ns of it with the 5% late derate, and the
register's setup of 0.37 ns (Timing constraints, section Partition port budgets) brings that to 7.26 ns,
which leaves 0.64 ns for the wire and for the skew between the bank's clock and the registers'. The
released partition, with its bank clocks balanced to the read registers, keeps about +0.4 ns of setup
there at the slow corner (runs/r25).

The 1,024x32 macro is 0.85 ns slower, 0.89 ns with the derate, so in the same place it would miss by about
0.5 ns. It misses even with no wire and no skew, since 7.41 x 1.05 + 0.37 = 8.15 ns. The 1,024x16 macro is
0.65 ns slower (0.68 ns with the derate) and would miss by about 0.3 ns. Only a bank clock about 0.6 ns
ahead of its registers would close a 1,024-word read, and that takes the partition's ``core_clk`` spread
past its 0.3 ns budget and its skew past the 0.6 ns target. Release 1.3's banks, 0.2 to 0.4 ns early,
already took the spread to 0.46 ns (section Floorplan and clocking).

Each bank is therefore a pair of 512x32 macros with the base's read timing. That is 8 macros a lane and
32 in the derivative, and 1,205,200 um2 of SRAM a partition (8 x 150,650 um2). A pair takes 301,300 um2
where one 1,024x32 macro would take 264,167 um2, so the read timing costs about 148,500 um2 of SRAM a
partition.

History
~~~~~~~

Let *w* count the samples written, modulo 4,096. Sample *w* lives in bank *w* mod 4 at word *v* = *w*
div 4, and word *v* lies in macro *v* div 512 of the bank's pair, its *half*, at address *v* mod 512. In
bits, the bank is *w*\ [1:0], the address *w*\ [10:2] and the half *w*\ [11]. Four consecutive samples
still lie in four different banks, and a tap's bank, half and address all follow from its own sample
number. The two macros of a pair share the bank's address and write data, and each has its own enables.

Port A writes the popped sample at every tick edge into the one macro that holds its word. Port B serves
the paths in the base's slots, and each access enables these macros:

.. list-table:: Macros enabled by an access
   :header-rows: 1
   :widths: 40 60

   * - access
     - macros enabled
   * - port A write at a tick edge
     - in the bank of the popped sample, the macro that holds its word
   * - full read (a miss)
     - in each bank whose tap the fill mask keeps, the macro that holds the tap
   * - reuse read (a hit)
     - in the bank of the new tap 0 alone, the macro that holds it
   * - path 0's read at a commit on its tick edge
     - both macros of every bank

Each macro's ``B_DOUT`` is registered in flip-flops at its pins in the cycle after the read, 32 a macro
and 256 a lane, where the base has 128. The read also registers a half bit for each bank, taken from the
read's own address. Every select of the tap-order stage is then known in the read cycle: the half of
each bank, the oldest tap's bank, the hit flag and the fill mask's valid bits. The read cycle decodes
them into a one-hot select of each tap's macro among the eight, zero for a tap that the mask zeroes or
that a hit takes from the store, and registers it beside the words at the pins. The tap-order stage is
then an AND-OR of registered terms, the words under their selects and, on a hit, the store under the hit
flag and the valid bit. The stores keep masked words, which gives the taps of the base's order of
operations, because a tap that the mask zeroes is zeroed again at every later hit of its path. Nothing
sits between ``B_DOUT`` and the registers at its pins, so the read path keeps the base's timing.

The enables of a slot are formed as in the base, from the path's flag, its integer delay, the write
counter and the fill counter, which give the half of each tap as well as its bank. The new tap 0 of a
hit still lies in the bank of the tap that left, one word on. That word can lie in the other macro of
the pair (word 511 to word 512) or wrap to the first word (1,023 to 0), and the reuse read enables the
macro that holds it. For example, when a path's taps are samples 2,047 to 2,044, all at word 511, its
next hit reads sample 2,048 at word 512 of bank 0, which is address 0 of that bank's upper macro.

*Commit at the tick edge.* The enables are registered a cycle ahead of the read, because ``B_MEN`` has a
positive setup (0.32 to 0.97 ns at slow, where ``B_ADDR``'s is negative). The address is formed in the
read cycle itself and can follow a commit that lands at the tick edge. Path 0's enables are formed in
the tick cycle, before such a commit moves its delay, so they cannot know the halves of its new taps. At
a commit on its tick edge path 0 therefore enables both macros of every bank, whatever the fill mask
says, and the half bit that travels with each read is taken from the read's address, never from the
enables.

For example, take path 0 at delay 100 on a lane that has run for a long time, with sample *w* = 1,000
the newest at its slot. Its taps are samples 900 to 897, at words 225 and 224, all in the lower macros.
A birth at 3,000 committed at that tick edge moves the taps to *w* = 2,096 to 2,093 (1,000 - 3,000 +
4,096), at words 524 and 523, which are addresses 12 and 11 of the upper macros. Enables formed in the
tick cycle from the delay of 100 would have opened the lower macros alone. A move of exactly 2,048
samples keeps every tap's bank and address and flips every half. At delay 2,148 the taps are *w* = 2,948
to 2,945, at addresses 225 and 224 of the upper macros, and a read that took its halves from the enables
would return at every tap the sample 2,048 newer than the right one.

*Collisions and stored words.* At path 3's read, port A writes sample *n* + 1 into the word that held
sample *n* - 4,095. The oldest tap read is *n* - 4,091 at the largest delay of 4,088, so the two never
meet. Between two reads of one path port A writes only that sample, so a word in a path's store, which is
*n* - 4,091 or newer, is never stale. The limit of 4,088 is 4,096 less 8, as the base's 2,040 is 2,048
less 8, and it keeps the base's four samples between the word written and the oldest tap.

The fill counter saturates at 4,096, and a tap *n* - *k'* reads as zero unless *k'* is less than the
counter. Step 1 of the path state's update keeps the base's rule with the new limit, so the delay takes
its next value only if that lies in [0, 4,089 x 2^32). Otherwise the delay and the phase keep their values
and ``sts_limit`` pulses.

.. list-table:: Widths that change
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - base
     - derivative
   * - write counter (*w*)
     - 11 bits
     - 12 bits
   * - fill counter
     - 12 bits, saturating at 2,048
     - 13 bits, saturating at 4,096
   * - delay of a path
     - 43 bits, 11 integer and 32 fraction
     - 44 bits, 12 integer and 32 fraction
   * - integer delay
     - 0 to 2,040 samples
     - 0 to 4,088 samples
   * - start delay of a birth, in the record and on ``seg_delay``
     - 11 bits
     - 12 bits
   * - delay rate in the record
     - 24 bits, at most 2^-9 sample per sample
     - 23 bits, at most 2^-10 sample per sample
   * - history read registers a lane
     - 128
     - 256

Record and delay rate
~~~~~~~~~~~~~~~~~~~~~

The segment record stays 64 bits (Interface, section The 4,096-sample derivative). Its start delay needs
12 bits and takes the top bit of the delay rate, which keeps 23, and a start delay above 4,088 counts as
4,088. The rate then reaches 2^22 x 2^-32 = 2^-10 sample per sample, which is 30,000 samples a second at
30.72 Msps. As a radial speed that is the speed of light times 2^-10, about 293 km/s, against about 8 km/s
for a satellite in low orbit. At that rate the integer delay of a path moves at most once in 1,024 ticks.
The loader sign-extends the rate to the partition's 24-bit ``seg_rate`` and computes the phase rate from it
as in the base. ``ID`` reads 0x4454_4534, where the base reads 0x4454_4531, so that software can tell the
two record formats apart.

Latency
~~~~~~~

The latency stays 18 cycles. The tap selects are decoded in the read cycle (R+6) and the tap-order stage
(R+7) keeps an AND-OR of registered terms ahead of the Farrow coefficients. A first layout with the half
select, the rotation, the reuse select and the fill mask in series in that stage missed setup at slow by
0.21 ns after routing, and the decoded form meets it with +0.21 ns (runs/r29). Should the stage still
miss it may be split in two, which gives 19 cycles. With that split and every multiply-add split at the
cubic order the latency would be 24 cycles, at the limit. The latency depends on the schedule alone, so
it is the same after every reset and relock.

Floorplan
~~~~~~~~~

The sizes below are first estimates. The partition's outline follows from its first netlist on whole rows
(3.78 um) and sites (0.48 um), as the base's did, and the goals on ``die_area_um2`` at both levels go
into the locked limits at the derivative's RTL freeze, after its first full pass.

.. list-table:: First sizes
   :header-rows: 1
   :widths: 30 70

   * - item
     - estimate
   * - partition content
     - 1,205,200 um2 of SRAM and about 495,000 um2 of cells
   * - partition outline at 52%
     - 3.27 mm2, about 4.85 x 0.67 mm
   * - top margins and channels
     - 80.16 um west, 49.14 um south and 18.90 um north, with channels of 37.80 um, as in the base
   * - east strip
     - 819.84 um, as in release 1.3, for the 784.48 um table banks with their 15.12 um halos
   * - die (2:1)
     - about 5.75 x 2.88 mm (16.5 mm2)

Release 1.3's routed partition has 446,527 um2 of cells (runs/r25). The 128 more read registers are
8,128 um2 of scan flip-flops (63.5 um2 each) and the 128 half selects 2,322 um2 of 2:1 muxes (18.1 um2
each), which with 15% for tree and repair bring it to about 458,500 um2. The estimate of 495,000 um2 keeps
the rest for the per-macro enables, the wider counters and what the first netlist brings. At 52% the
partition then needs (1,205,200 + 495,000) / 0.52 = 3.27 mm2.

With a partition die of *w* by *h* um, the top's die is 80.16 + *w* + 819.84 = 900.00 + *w* um wide and
49.14 + 18.90 + 3 x 37.80 + 4 *h* = 181.44 + 4 *h* um high. The 2:1 outline gives *w* = 8 *h* - 537.12,
and with *w* *h* = 3.27 mm2 that is *h* = 673.7 um and *w* = 4,852.9 um. The die is then 5,752.9 x
2,876.4 um (16.5 mm2).

Inside the partition the four pairs stand in columns from west to east, bank 0 to the west. Each column
holds its pair, the lower macro in a row along the north edge in orientation N with its pins down, and the
upper macro in a row along the south edge, mirrored (MX) with its pins up, which the macro's LEF symmetry
allows. Both rows face a middle band that holds the read registers. The two rows take 439.54 um of a core
about 658.6 um high, which leaves about 219 um between the macros and about 189 um between their 15.12 um
halos. The four columns with their halos take about 2,863 um of the core's 4,837.8 um, and about 1,975 um
is left to the two end regions. The receiver and the elastic buffer sit at the west end, the path engine in
the middle band and east of the columns, and the path sum with the ``seg_``, ``sum_`` and ``sts_`` pins at
the east end.

In the base, the part of partition 3's east edge that faces the table banks is mostly its SRAM row, and
69 of its east pins face bank 0 across the halo. In the derivative the east end is logic over its full
height, and the strip leaves about 18 um
beside the table banks, 15.12 um of it halo. The banks with their halos reach 378.0 um down from the top
of the die, as in release 1.3, so on the derivative's die they face the upper 359 um of partition 3's
east edge and leave its lowest 315 um clear. The partition's east pins, and its ``core_clk`` pin if it
stays on the east edge, are therefore held to about the lowest 300 um of the edge. The base already places
its 166 east pins over 282 um, and the derivative has 167, since ``seg_delay`` has one more bit. The
floorplan check holds the east pins of every partition copy clear of the table banks and their halos.
Release 1.3's first trial top stopped in global routing with 166 pins facing the banks across a 25 um gap
(runs/r24).

Spare groups keep the base's rule that every point of the logic lies within 150 um of a group, measured
along the band. At mid height of the middle band and in the two end regions, 15 groups at even steps of
about 322 um leave at most (4,837.8 - 15 x 33.6) / 30 = 144.5 um. The base's 12 would leave 184.8 um, and
its row at mid height of the band under the banks would fall into the south row of macros.

The top stacks the four stripes as the base does, lane 0 to the south, with the table SRAMs and the loader
at the north end of the east strip and the rest of the top's own logic below them along the partitions'
east edges.

Clocking
~~~~~~~~

The plan estimated the derivative's partition tree from the base's, which takes 1.84 ns from its east
``core_clk`` pin over 3.76 mm: about 2.4 ns over 4.85 mm, past the 2.2 ns budget. A pin at the middle of
the south edge would halve the farthest distance inside the partition, but the top would then have to
feed each partition along the channel below it, about 2.4 mm from the east strip, with repeaters and so
with rows and a grid in the channels, which the base has only in its margins.

The first trees decided for the east pin, which keeps the base's spine. The partition's pin stands in the
lowest 300 um of its east edge with the other east pins, and the tree builder takes it to the banks and
registers of the whole 4.85 mm core in 2.08 to 2.09 ns at the slow corner, within the base's budget of
2.2 ns. The top's spine is longer than the base's, because the die is 575 um taller: from the top's
``core_clk`` pin on the south edge to partition 3's pin it runs 2.55 mm, against 2.07 mm in the base. It
reaches the four partition pins in 1.16 to 1.21 ns, past the base's top budget of 1.0 ns. The
derivative's budget for the spine is therefore 1.3 ns, and its partition keeps 2.2 ns, so the two
budgets add up to 3.5 ns of the 5.1 ns insertion limit. The spread and skew budgets stay the base's.
These are the figures of flat timing of both tops as they stand (runs/r31):

.. list-table:: Clock figures of the derivative, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - budget or limit
     - base
     - derivative
   * - top pin to partition pin
     - 1.0 ns, 1.3 ns in the derivative
     - 0.87 to 0.97 ns
     - 1.16 to 1.21 ns
   * - partition pin to sinks
     - 2.2 ns
     - 1.84 to 1.88 ns
     - 2.08 to 2.09 ns
   * - insertion in all
     - 5.1 ns
     - 2.87 ns
     - 3.31 ns
   * - spread in a partition and overall
     - 0.3 and 0.45 ns
     - 0.261 and 0.378 ns
     - 0.242 and 0.300 ns
   * - skew with OCV, in a partition and overall
     - 0.6 and 0.8 ns
     - 0.361 and 0.553 ns
     - 0.369 and 0.570 ns
   * - lane clock inside a partition
     - 1.5 ns (limit 2.7 ns)
     - 1.45 to 1.49 ns
     - 1.42 to 1.47 ns

The reset pins keep the base's split of the 6.0 ns bound, 4.8 ns inside the partition and 1.2 ns at the
top. Inside the partition the reset multiplexers stand at the east ports beside ``core_rst_n``, and each
reset net gets a tree of buffers by location with repeaters every 400 um. The farthest flops, at the
elastic buffer's read side 4.4 mm to the west, are reached in the shift mode with 0.9 ns to spare in the
partition's own timing, and flat timing reads 0.48 ns of recovery slack in the shift mode.

Lane clocks enter at the west end as in the base. The top delays each lane clock to arrive with
``core_clk`` at the partition pins, and flat timing reads the shift-mode offsets between the two at the
partition pins. They lie within the partition's padding of -0.4 to 0.4 ns, from -0.113 to 0.160 ns at
the slow corner, with at least 0.240 ns to spare, so the chip must hold its own skew between ``core_clk``
and the lane clocks in the shift mode below 0.24 ns (Integration, section The 4,096-sample derivative).

Budgets and figures
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - derivative
   * - cells
     - about 22,700 a partition and 9,600 at the top, against ceilings of 45,000 and 24,000 in the locked
       limits. The estimate is release 1.3.2's 21,981 and 9,538 synthesized cells with 128 read registers,
       128 half selects and the per-macro enables in each partition.
   * - history read
     - as in the base, 6.56 ns clock to output plus register setup and 5% OCV within 8.138 ns less
       0.244 ns
   * - static IR drop
     - 2% in a partition and 1% at the top, with 8 history macros a partition under the Metal5 straps.
       Release 1.3.2 reads 0.033% and 0.200% (runs/r27).
   * - outline
     - goals on ``die_area_um2`` at both levels, locked at the derivative's RTL freeze after its first full
       pass. That pass routed the partition at 4861.44 x 680.40 um (3,307,724 um2, 52.2%) and the die at
       5806.08 x 2903.04 um (16,855,282 um2, 2:1), against the first estimates of 3.27 and 16.5 mm2
       (runs/r30).
   * - power
     - reported against the base's 31.21 mW a partition and 136.54 mW for the top (runs/r31), with no goal.
       The derivative reads 33.96 and 147.76 mW (runs/r31).

Each read and each write still opens one 512x32 macro for each word, as in the base, except path 0's reads
at a commit on its tick edge, which open eight. We therefore expect the history macros' share of the power
to stay near the base's, with the 128 more read registers and the leakage of four more macros added.

Verification
~~~~~~~~~~~~

The reference model takes the history size, and the bench builds on either top. The derivative's runs add
delays that cross 2,048 and reach 4,088, births at large delays and by 2,048 samples, tap reuse across
words 511 to 512 and 1,023 to 0, and the fill counter to 4,096. The history-read check judges every
macro's enables, so a read of the macro of a pair that holds no tap counts as wrong, except at path 0's
read at a commit on its tick edge, where both macros of every bank are read. The reset, random-start
reset, bench-jitter, scan, four-state, floorplan, pin and flat-timing checks run on the derivative as on
the base, and ``make signoff`` builds all four levels and runs sign-off and the project's own checks on
each.
