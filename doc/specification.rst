=========================
Yotei-RDC specification
=========================

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel. Each data track has two readers, one in each head row. The leading
row sees the tape first, so its samples are delayed until they line up with
the trailing row. Both readers of a track are then interpolated to one timing
phase, filtered by an adaptive FIR each, and summed. The FIR weights are held
in SRAM, one set for each track and lateral-offset bin, and are adapted by
sign-error LMS. The block is built in IHP SG13G2 with a core clock of
137.5 MHz.

The ports and registers are specified in the interface description
(Yotei-RDC interface). This document gives the function, the arithmetic, the
schedule, the clocks and the floorplan. Every figure that verification needs
is stated here once.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned size
     - memories
   * - top
     - ``yotei_top``
     - 1
     - about 12,000 own cells
     - two RM_IHPSG13_1P_256x64_c2_bm_bist (delay line)
   * - partition
     - ``yotei_eq``
     - 4, ``u_eq0`` to ``u_eq3``
     - about 19,000 cells at ``TAPS`` = 5
     - three RM_IHPSG13_1P_256x48_c2_bm_bist (coefficients)

``TAPS`` is the number of FIR taps a reader, set to 5 by a parameter of
``yotei_eq``. Five to eight taps are acceptable, and six were planned for a
partition of about 18,000 cells. Synthesis of the partition gives 22,238
logic cells at ``TAPS`` = 6 and 19,692 at ``TAPS`` = 5, buffers and tie
cells not counted, so each tap costs about 2,500 cells and 5 comes nearest
the plan. The coefficient word is 24 x ``TAPS`` = 120 bits, which still
fits three 256x48 macros. The RTL also builds at ``TAPS`` = 6, and the
macro split below holds for 5 and 6 only.

Data flow
=========

Sample bus
----------

The front end delivers one group of four cycles for each sample time. In the
cycle with ``smp_phase`` = k, lane j of ``smp_data`` carries track 4k + j:
row 0 in bits 16j+7..16j and row 1 in bits 16j+15..16j+8, each a signed
8-bit sample. A group is four consecutive cycles with ``smp_phase`` 0, 1, 2
and 3 and ``smp_valid`` high in all four. Any other group, including one
with ``smp_valid`` low in some cycle or phases out of order, is a gap. A gap
is an empty slot, not lost tape: nothing is written, the delay-line
addresses hold, and the partitions' frames wait for the next valid group.

Delay line
----------

The leading row is row 0 when ``CTRL.LEAD_ROW`` is 0 and row 1 when it is 1.
The four leading samples of every cycle of a valid group are gathered into a
128-bit word, one sample time of all 16 tracks (track t in bits 8t+7..8t).
The word is stored in two 256x64 macros side by side (tracks 0 to 7 in the
first). Each group makes exactly one write and one read: the gathered word
is written at the write pointer first, and the word at write pointer minus D
is read in a later cycle of the same group, so D = 0 returns the word just
written. The pointer then advances by one, modulo 256. D is ``DELAY`` (0 to
255 sample times).

The trailing samples of a group pass a fixed pipeline of the same length, so
valid group g (counted from 0 after the channel is enabled or D changes)
pairs its trailing samples with the leading samples of valid group g - D.
Group g is forwarded to the partitions only if g >= D, that is once D + 1
valid groups, the current one included, have been written. Earlier groups
are dropped (``in_valid`` low). A group is taken only if ENABLE was already
high in its phase-0 cycle at the ports, because the CTRL write that sets
ENABLE may change LEAD_ROW on the same edge, and a group whose first phases
were split by the old row must not be used. Stale words from an earlier D,
row choice or enable are therefore never used.

Frames and lanes
----------------

Lane p of every forwarded cycle goes to ``u_eq``\ p. In the cycle that
carries phase k, ``in_data`` holds local track k of partition p (global
track 4k + p), with the row-0 sample in bits 7..0 and the row-1 sample in
bits 15..8 whichever row leads. A frame is two forwarded groups, A and B.
``in_frame`` is high with the first cycle of group A. The top counts frames
from the first forwarded group after enable or a D change. When ENABLE
falls, a frame whose group B has not arrived is discarded, and its samples
never reach the datapath.

Offset bins
-----------

The top registers ``servo_pos`` whenever ``servo_valid`` is high. At the
first cycle of each group the held position is taken as that group's
position, so a position accepted in any cycle before the group's phase-0
cycle at the ports applies to that group, and one accepted in the phase-0
cycle or later applies to the next group. After ``rst_n`` the held
position is 0 until the first ``servo_valid``. The bin of track t for a
group is

    s = servo_pos + CAL[t]          (servo_pos unsigned 16-bit, CAL signed 16-bit, s signed 18-bit)

    bin = clamp(s >>> BIN_SHIFT, 0, 63)

``in_bin`` carries the bin of the sample's own track with every sample. A
partition uses the bin that arrives with sample B of the track's frame, and
a changed bin therefore takes effect at the track's next read.

Partition
---------

Each partition serves its four local tracks on frames of eight samples that
arrive in the order A0 A1 A2 A3 B0 B1 B2 B3 (letter for the group, digit for
the local track), consecutive unless a gap lies between the groups. The
reorder buffer hands them to the datapath as pairs in the order A0 B0 A1 B1
A2 B2 A3 B3, one sample a cycle, eight consecutive slots. Slot 2t is track
t's sample A and slot 2t + 1 its sample B. A frame is dispatched in the
cycle after its B3 arrives, so frames start eight or more cycles apart. A
group can start on any cycle, so that spacing can be odd. A frame that would
start an odd number of cycles after the previous one, 13 or fewer, waits one
cycle, so a frame whose write-backs are still due (section Coefficient loop
schedule) is always an even number of cycles ahead of the next.

The datapath applies, for each slot, the interpolator, the FIR of each
reader, the combiner and the slicer. Once a pair it updates the timing loop
and the track's coefficient word.

Arithmetic
==========

All values are two's complement integers. ``x >>> n`` is an arithmetic
shift right, which rounds toward minus infinity. ``sat_n(x)`` clamps x to
the signed n-bit range. Samples are 8-bit.

Interpolator and skip
---------------------

Each track keeps, for each reader, the last six samples x[n-5] .. x[n],
where x[n] is the sample of the current slot. The history shifts on every
slot, skipped or not. Each track also keeps a position p, in units of 2^-20
sample, that is the position of its next symbol relative to sample n-3. The
working range of p is -0.5 to 1.5 samples, which allows the timing loop to
move a symbol either way across a sample boundary without losing or
repeating it. For each slot:

* if p >= 1.5 (1,572,864), the slot is skipped: it leaves with valid low,
  its timing error and gradient are masked, and p becomes p - 2^20;
* otherwise the slot is output at p, and p becomes
  max(p + step - 2^20, -2^19), with step from the timing loop.

A track slower than the sample rate by 0.1% therefore loses one slot in
1000. Both slots of a pair use the same step.

Near half-sample phases (p close to -0.5, 0.5 or 1.5) the cubic interpolator
passes little of the signal near half the symbol rate. Decisions therefore
rely on the line code keeping every run at two symbols or more. With
unconstrained random symbols the reference model shows decision errors at
those phases, a few in every thousand symbols.

The output at p uses four of the six history samples and a fraction f:

.. list-table::
   :header-rows: 1

   * - p
     - samples (m = 0..3)
     - f
   * - p < 0
     - x[n-5], x[n-4], x[n-3], x[n-2]
     - p + 2^20
   * - 0 <= p < 2^20
     - x[n-4], x[n-3], x[n-2], x[n-1]
     - p
   * - p >= 2^20
     - x[n-3], x[n-2], x[n-1], x[n]
     - p - 2^20

The phase index is k = f >> 14 (0 to 63). The cubic Lagrange weights for
the four points at offsets -1, 0, 1 and 2 from the base point, scaled by 256
and rounded half up, are

    H0(k) = rnd(-k(k-64)(k-128), 6144)

    H1(k) = rnd((k+64)(k-64)(k-128), 2048)

    H2(k) = rnd(-(k+64)k(k-128), 2048)

    H3(k) = rnd((k+64)k(k-64), 6144)

where rnd(N, D) = floor((2N + D) / (2D)). The interpolated sample is

    i = sat_8((H0 x0 + H1 x1 + H2 x2 + H3 x3 + 128) >>> 8)

FIR, combine and slicer
-----------------------

Each track keeps, for each reader r, a tap line t_r[0..TAPS-1] of
interpolated samples, t_r[0] the newest. It shifts only on an output slot,
where the new interpolated sample enters at t_r[0] before the FIR is
computed. Weights are 12-bit, with 1.0 as 1024. For an output slot

    a_r = sum over k of w_r[k] t_r[k]                         (r = 0, 1)

    y = sat_8((a_0 + a_1 + 512) >>> 10)

    d = +1 if y >= 0, else -1                                  (decision bit 1 for +1)

    e = y - d x TARGET                                         (TARGET 0 to 127)

The equalized sample y and the decision bit go to the detector bus. A
skipped slot sends valid low, its track tag, and zero data and decision.

Timing loop
-----------

The Mueller-Muller timing error of an output slot is

    te = y d' - y' d

where y' and d' are the track's previous output sample and decision. Before
the first output after enable, y' = 0 and d' = 0, so te = 0. A skipped slot
has te = 0 and leaves y' and d' as they were. Once a pair, with T the sum of
the pair's two errors, the loop updates

    freq = clamp(freq + ((T << 10) >>> KI_SHIFT), -16384, 16383)

    prop = clamp((T << 10) >>> KP_SHIFT, -32768, 32767)

    step = 2^20 + freq + prop

and the new step applies from the track's next pair. With ``CTRL.LOOP_EN``
low, prop is 0 and freq holds. The loop's sign was chosen so that a track
sampled late (p too large) gives a negative error on a decaying channel
response and p moves back.

Adaptation
----------

Once a pair, for each reader r and tap k, with s_A = sgn(e_A) for an output
slot A and 0 for a skipped one (likewise s_B), and t^A and t^B the tap lines
used by the two slots:

    g = s_A t^A_r[k] + s_B t^B_r[k]

    delta = (g + h) >>> LMS_SHIFT,   h = 2^(LMS_SHIFT - 1), or 0 for LMS_SHIFT = 0

    w_r[k] = sat_12(w_r[k] - delta)

sgn(0) is 0. With ``CTRL.ADAPT_EN`` low the word is written back unchanged.
The word is written back in every case, skipped slots included.

State at enable
---------------

When a partition's enable rises, every track's history, tap lines, p, freq,
prop, y' and d' are cleared to zero. The coefficient tables are not
touched, and they survive ``rst_n``.

Enable can rise while a frame from before is still in the pipeline, because
a frame that was complete when ENABLE fell is processed to the end. The clear
then waits until no frame is being dispatched, no slot is in flight and no
write-back is pending, so that the old frame cannot write track state after
it. Samples that arrive from the rise of enable up to and including the
cycle of the clear are dropped, and so is the rest of any frame whose A0 was
dropped. Intake resumes with the next sample that has ``in_frame`` high. If
the pipeline is empty when enable rises, the clear happens in that cycle and
nothing is dropped.

Coefficient word
----------------

Weight i of the word (i = 0 to 2 x TAPS - 1) occupies bits 12i+11..12i.
Weights 0 to TAPS - 1 are row 0 taps 0 to TAPS - 1, and weights TAPS to
2 x TAPS - 1 are row 1 taps 0 to TAPS - 1. Macro 0 holds the first four
weights (word bits 47..0) and macro 2 the last four in its bits 47..0. Macro
1 holds the rest from its bit 0 up. Each reader's weights thereby stay on
its own side of the datapath. The macro address is {local track, bin}.

.. list-table::
   :header-rows: 1

   * - macro
     - ``TAPS`` = 5
     - ``TAPS`` = 6
   * - 0
     - row 0 taps 0 to 3
     - row 0 taps 0 to 3
   * - 1
     - row 0 tap 4, row 1 tap 0 (bits 23..0)
     - row 0 taps 4 and 5, row 1 taps 0 and 1
   * - 2
     - row 1 taps 1 to 4
     - row 1 taps 2 to 5

At ``TAPS`` = 5, bits 47..24 of macro 1 are written as 0 with their bit
mask off, so they keep whatever they held, and are never read. Only MBIST
uses them.

Coefficient loop schedule
=========================

A track's word is read at clock edge R and captured beside the macros at
R+1. The FIR uses it for sample A in the cycle after, and for sample B in
the one after that, with one multiplier array for each reader. The pair's
gradient is registered at R+6 and the word written back at edge R+7, to
the address that was read. The track's next read is at R+8 or later. Reads
fall on even slots and writes on odd slots, so the single-port bank is busy
every cycle of a frame and never has two requests at once. The last
write-back of a frame falls 13 cycles after its first slot, and the next
frame starts an even number of cycles after it until then, so its reads
keep to the free slots. The latency from read to
write is the same for every track.

.. list-table::
   :header-rows: 1

   * - edge
     - sample A
     - sample B
   * - R-2 .. R-1
     - dispatch from the reorder buffer, read set up, p fetched
     -
   * - R-1 .. R
     - position and skip, history select, interpolation weights, weighted
       points registered
     - dispatch
   * - R .. R+1
     - word read, interpolation sum, rounding and saturation
     - position and skip, weighted points
   * - R+1 .. R+2
     - word captured at R+1, products
     - interpolation
   * - R+2 .. R+3
     - sum of each reader
     - products
   * - R+3 .. R+4
     - combine, slice, error sign
     - sum of each reader
   * - R+4 .. R+5
     - timing error of A, first part of the pair's error sum
     - combine, slice, error sign
   * - R+5 .. R+6
     - gradient of the pair
     - pair's error sum, gain shifts and prop, y' and d' written at R+6
   * - R+6 .. R+7
     - rounding shift, subtract and saturate, write at R+7
     - freq add and clamp, freq and prop written at R+7

The pair's error sum and gain shifts are registered at R+6, and freq and
prop are written at R+7. The track's next sample A reaches its position
stage at R+7 at the earliest, so the timing correction lands on the next
pair whatever gaps lie between frames. We rejected round-robin processing
(one track a cycle, each track every four cycles), because with a fixed
read-to-write latency the reads then take one slot of each residue modulo
4, and no odd latency keeps reads and writes apart.

Parameter writes (TARGET, LMS_SHIFT, KP_SHIFT, KI_SHIFT, and ADAPT_EN and
LOOP_EN in CTRL) reach the datapath two cycles after their ``cfg_req`` and
act from that cycle on, without waiting for the frames in flight. Each value
is used at its own stage, so a frame in flight can see old and new values.
For example, samples A and B of one pair can be sliced against different
targets, or one loop update can take prop with the old LOOP_EN and freq with
the new.

Output
======

Each partition sends one 12-bit lane of ``det_data`` a cycle: the equalized
sample in bits 7..0, the decision in bit 8, the local track tag in bits 10..9
and valid in bit 11. Lane p comes from ``u_eq``\ p, and its track is
4 x tag + p. Idle cycles carry all zeros.

Mean-square-error monitors
==========================

For every valid detector-bus sample, the top computes e = y - d x TARGET as
the partition does and adds e^2 to the accumulator of its track. After 2^W
valid samples of a track (W = ``MSE_WINDOW``, 0 to 15) the sum is published
in ``MSE[t]`` and the accumulator restarts. Accumulators and counts clear
when the channel is enabled. Published values hold until replaced.
A limit on the published sums raises an alarm (section MSE alarm).

MSE alarm
=========

The monitors publish each track's error sum in ``MSE[t]``. So that
firmware can learn that a track's equalization has degraded without
polling sixteen registers, the top compares every published sum with a
limit and keeps a sticky bit for each track. One read of STATUS tells
firmware that some track went over, and one read of MSE_ALARM which. The
alarm is wholly in the top, and the partitions have no part in it.

Registers
---------

The alarm has two registers and one STATUS bit. Their access rules, and
every case in which requests meet on them, are in the interface
description (Yotei-RDC interface, section MSE alarm).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x038
     - MSE_LIMIT
     - RW
     - 15..0 L, mean square error per sample, reset 0
   * - 0x03C
     - MSE_ALARM
     - RW1C
     - 15..0, bit t for track t (the track of ``MSE[t]``)
   * - 0x00C
     - STATUS
     - RO
     - 4 ALARM, the OR of MSE_ALARM

Bit t of MSE_ALARM belongs to the track published in ``MSE[t]``, which
arrives on detector-bus lane t mod 4 with local track tag t / 4 (rounded
down). It is set when that track publishes a sum S with floor(S / 2^W) > L
while L is not zero, W being ``MSE_WINDOW``. In integers this is

    S > L x 2^W + 2^W - 1

so the threshold is L shifted up by W with the W bits below it all ones,
at most 31 bits. With L at 0, the reset value, no bit is ever set. A set
bit stays set until firmware writes a 1 to it or ``rst_n`` clears it.

We keep the limit as a mean per sample, so that one value of L holds at
every window. It also fits the register port's 16-bit write path, in
which the slave takes ``s_axi_wdata[15:0]`` only and ``s_axi_wdata[31:16]``
stay unread. A limit on the sum itself would need up to 30 bits at W = 15,
which that path cannot carry.

.. list-table::
   :header-rows: 1

   * - W
     - L
     - threshold L x 2^W + 2^W - 1
     - the bit sets from
   * - 10
     - 96
     - 99,327
     - S = 99,328, a mean of 97 over 1,024 samples
   * - 0
     - 96
     - 96
     - S = 97. The sum is one squared error, so the first that sets it is
       100 (e = 10 or -10), and an error of 9 or -9 (81) does not
   * - 15
     - 65,535
     - 2,147,483,647 (2^31 - 1)
     - never, since no 31-bit sum exceeds it

A squared error is at most 128^2 = 16,384 (y = -128 with TARGET 0), so a
sum is at most 16,384 x 2^W, which is 536,870,912 at W = 15. A limit of
16,384 or more therefore never sets a bit at any window, and 16,383 sets
one only on a window in which every error is -128.

Logic
-----

The comparison runs in the cycle after the publish, so the alarm adds
nothing to the accumulate and publish path, which is the monitor's longest.
Each track has a publish flag, which is high for the one cycle after its
sum was published. A lane carries one sample a cycle, so at most one of its
four flags is high, and it selects that track's ``published`` register
into the lane's one 31-bit comparator. The comparator's result with L not
zero sets the track's sticky flop on the next edge. Every published sum is
therefore compared exactly once, at the edge after its publish.

The threshold is formed once, in the register file, and held in a 31-bit
register. That register is loaded on the edge that writes MSE_LIMIT or
MSE_WINDOW, from the written value and the other register, so it always
matches the two registers. A comparison at edge E thus uses L and W as they
stood before E, and a write on edge E applies from the next comparison.

The alarm's state is a publish flag a track, the 16 sticky flops of
MSE_ALARM, the 16-bit MSE_LIMIT and the 31-bit threshold register, 79
flops in all. Most of its logic is each lane's 31-bit select of the
published sum and its 31-bit comparator. The
flops are on the top group's eight scan chains with the rest of the top's
flops.

Read data
---------

The register file's read multiplexer covers the other registers and gives
0 at 0x038 and 0x03C and in STATUS bit 4. The alarm's read data
(MSE_LIMIT, MSE_ALARM and STATUS bit 4, decoded from the address) is ORed
into the read-data register's input after it. The address decode in front
of the multiplexer answers 0x038 and 0x03C with an error, and the alarm's
own decode clears that error at those two addresses only. The alarm thereby
adds no arm to the 16-to-1 multiplexer over 496 MSE and 256 CAL bits and
nothing to its single-cycle path.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - relation
   * - ``clk``
     - 7.272 ns
     - func, mbist
     - core
   * - ``aclk``
     - 14.544 ns
     - func, mbist
     - clk divided by 2 outside the block, rising edges aligned, synchronous
   * - ``tck``
     - 100 ns
     - all
     - asynchronous
   * - ``scan_clk_top``, ``scan_clk_eq0`` .. ``scan_clk_eq3``
     - 20 ns
     - shift, capture
     - asynchronous to clk

Setup uncertainty is 3% of each period (0.219, 0.437, 3.0 and 0.6 ns) and
hold uncertainty 50 ps. Inside a partition there is one clock port,
``clk``, timed at 7.272 ns in func and mbist and at 20 ns in shift and
capture.

Every internal reset is asserted and released synchronously to its clock by
a two-flop synchronizer, so that the flops of a domain never clear at
different times around an edge. The core reset follows its synchronizer
through two more flops, so with f the first clk edge that samples rst_n
low and r the first that samples it high again, the core reset acts at
edge f + 3 and ends at edge r + 3. The first of the two flops blocks new
coefficient-window,
configuration and MBIST requests and holds the macro enables low one cycle
before the core reset takes effect, so no macro sees an access that a reset
cuts short. The AXI slave is reset by its synchronizer's output directly.
Because clk and aclk are synchronous, the slave takes the core reset's
state from the core-reset synchronizer's output and the flop after it, with
no synchronizer of its own.
``rst_n`` must be held low for at least four clk cycles, and ``aresetn``
for at least two aclk cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - alone, it does
   * - ``rst_n``
     - clk
     - Clears the channel, the register file, the MBIST controller and the
       partitions. The coefficient and delay-line contents are kept. The AXI
       slave raises a ready output only when the core will stay out of
       reset for the next two clk cycles, so its ready outputs are low from
       the edge at which the core reset acts until the reset ends, and it
       answers a transfer caught under it with SLVERR.
   * - ``aresetn``
     - aclk
     - Clears the AXI slave and drops any handshake in progress, with
       every valid and ready output low from the second aclk edge that
       samples aresetn low. The register file and the channel keep
       running. A register-file
       completion that arrives after the reset is discarded, and ready stays
       low until none is outstanding.
   * - ``trst_n``
     - tck
     - Puts the test access port in Test-Logic-Reset. The channel is
       unaffected.

Modes are func, shift, capture and mbist. With ``scan_mode`` high, each of
the five groups (the top and the four partitions) is clocked by its own scan
clock through a clock multiplexer in the top, aclk's flops by
``scan_clk_top``, and each reset synchronizer's output is replaced by its
raw reset pin, which the tester holds inactive in shift. The macro enables
are held low in scan mode. In shift the five scan clocks come from the
tester 4 ns apart (top at 0, ``u_eq0`` at 4, ``u_eq1`` at 8, ``u_eq2`` at 12,
``u_eq3`` at 16 ns). In capture, only one group's scan clock pulses in each
capture cycle and the others stay low, so paths between groups never depend
on the skew between the tester's pins. The block holds the insertion delays
of the five groups within 0.3 ns of each other at both corners.

Clock gates are the kit's sg13g2_slgcp_1 behind a wrapper, with the test
enable on ``scan_en``.

Every flop except those of the test access port is on a scan chain, and
each group has eight chains of at most 500 flops with their ends at top
ports. A partition's eight chains are stitched inside the partition, each
from a buffer at its ``scan_in`` pin. At the top, each of them starts at a
head flop of the partition's group (``scan_head[8p + c]`` for chain c of
``u_eq``\ p), a plain flop beside the partition's scan pins, clocked from
the partition's clock wire and balanced to the partition's flops. It takes
``scan_in[8p + 8 + c]`` and drives the partition's ``scan_in[c]``, so chains
8 to 39 are one flop longer at the top than inside the partition. The head
flops were added after RTL freeze: without them the partition's scan inputs
were port budgets that the top could time only against a zero clock arrival
in shift, and against clk for setup in the functional modes, where the
partition's scan enable is low (run R12: hold -0.812 ns at
``u_eq0/scan_in[7]`` in shift). With them every partition scan input is an
ordinary register-to-pin path of its own group in every mode, and the
group's ``scan_in`` and ``scan_out`` ports are timed against registers of
that group at the top.

Test access port and MBIST
==========================

The test access port follows IEEE 1149.1 with a 4-bit instruction register
and instructions BYPASS, IDCODE, MBIST_START and MBIST_STATUS. It has no
boundary register, because the block's pins are not chip pins. MBIST starts
from the register ``MBIST_CTRL`` or from the test access port, runs March
C- on all 14 macros in parallel through their BIST ports, and reports done,
fail and a fail map. A run takes 2,568 clk cycles from the accepted start
to DONE: the ten operations of March C- on each of 256 words, and eight
cycles to hand the macros to the BIST ports and back. A start from either
source sets one busy state, which
refuses enable, D, leading-row and window accesses until the run ends.
A_BIST_EN changes only with both memory enables low for a cycle on each
side. A_BIST_BM is tied high, as are the delay line's A_BM, and every A_DLY.

The clk side takes a new request from the test access port only after it
has seen the previous one low, so a request held through an ``rst_n`` pulse
does not restart MBIST. A request from the test access port is accepted only
in a cycle in which no register access is arriving or outstanding and the
channel is idle, and busy is set in that same cycle. A port request held
while MBIST is busy is taken in the first such cycle after the run ends,
so a second run follows.

Floorplan
=========

The outlines are fixed at those of RTL freeze, and the area goals of each
level are set at them.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - area goal
   * - ``yotei_eq``
     - 1209.60 x 967.68 um (1.25:1)
     - 1194.24 x 952.56 um, 2,488 sites by 252 rows
     - at most 1,175,000 um2
   * - ``yotei_top``
     - 3369.12 x 2135.70 um (1.58:1)
     - 7.56 um in from every edge
     - at most 7,200,000 um2

The partition holds its cells and macros at 54% utilization, counted over
the core on the final placement. Two coefficient macros stand on end along
the west and east edges with their pins facing inward, and the third lies
along the north edge with its pins facing south. Every port is on the south
edge. The datapath sits in the middle, row 0's multipliers in the west half
and row 1's in the east half. Each reader's FIR sum ends in its own
accumulated register, which is placed on the last gate of that reader's
adder tree, so the adder drives a short wire and the long wire, if any, is
the register's output into the combine, which has a cycle of its own. The
combine of both readers then sits between them. The capture flops of each
macro sit against its pin edge, because the macro's clock-to-output is
5.3 ns at the slow corner.

The top has a logic column 810 um wide along the west edge, which holds the
top's own logic and both delay-line macros. The partitions form a 2 x 2
array east of it, ``u_eq0`` lower west, ``u_eq1`` lower east, ``u_eq2``
upper west and ``u_eq3`` upper east, all in R0. The channels between the
rows and between the columns are 60 um, a gap of 40 um separates the column
from the array, and a strip 100 um deep runs along the south edge.

The delay-line macros stand on end along the column's west edge (R90, pins
facing east), one in the south-west corner and one in the north-west
corner, so the column's logic is one region east of them. We chose this
from the data flow. Every net of the top runs between the south-edge buses,
the west-edge ports, the macros' pin edges and the partitions' south edges,
and with the macros at the west edge none of these has to cross a macro.
Each macro holds half of every delayed word, with its own write and capture
registers against its pin edge, and the lane multiplexers take both halves.
Lying across the foot of the column (R12) the macros covered 785 of its
842 um, and every net between the upper logic, the south pins and the lower
row crossed them on TopMetal1 or went round them: one such net was 4.39 mm
long for a span of 685 um. The sample and detector buses start east of the
lower macro, and the west-edge ports fill the span between the two macros,
facing the channel between the partition rows.

The seven clock ports (``clk``, ``aclk``, ``scan_clk_top`` and
``scan_clk_eq0`` to ``scan_clk_eq3``) sit together in that span, and each
group's clock mux is fixed beside its scan clock port, so a group sees the
same wire from its functional and its scan clock, and the muxes are about
equally far from all four partitions. Clock trees start below the muxes. A
partition's flops see its clock pin's arrival plus the partition's own mean
latency (about 1.8 ns at the slow corner), so the top's roots and the
nearer partitions' pins are padded with buffers until every group's flops
meet the latest one, in both modes. Each partition's clock wire runs as a
line of buffers every 500 um to the partition's clock pin. The eight scan
head flops of each partition are clocked from the end of that wire through
buffers of the tree's own kind, padded to the partition's flops' arrival.
The delay-line macros are clocked about 0.2 ns ahead of the top's flops and
the coefficient macros about 0.3 ns ahead of the partition's.

Clock insertion and on-chip variation
-------------------------------------

At the slow corner the top's flops see clk 3.774 ns after the ``clk`` pin,
and the partitions' flops are balanced to the same arrival, of which
1.778 ns is the partition's own tree behind its clock pin (R16). The
remaining 2.0 ns is the top's share. The distance from the
clock ports to the far partitions sets it, and the balance then carries it
to every other group.

The clock ports and the groups' clock muxes sit on the west edge at about
y = 870 um, between the delay-line macros, and each partition's clock pin
is at the middle of its south edge. The wire to ``u_eq1``'s pin therefore
runs about 2.7 mm east and 0.8 mm south along the south strip, and the one
to ``u_eq3``'s pin 2.7 mm east and 0.3 mm north along the row channel.
With a buffer every 500 um (six repeaters to ``u_eq1``, five to ``u_eq3``,
four to ``u_eq0`` and three to ``u_eq2``), the port buffer, the mux and the
wire take about 2 ns to the farthest pin, and ``u_eq1`` is the latest
group. The nearer partitions' pins are padded up to it. The top's own
flops would see clk about 1.9 ns after the pin through the mux and an
ordinary tree, against 3.6 ns for the partitions' flops, both on estimated
wires when the tree was built. The core root therefore takes 21 buffers and the register port root
32, so that the top's flops meet the latency written into the partition's
view (clock-tree stage of R16). That balance is what the scan groups and
the port budgets ask for: every group within 0.3 ns of the others, and
every budget counted from the mean arrival.

The constraints apply the 5% derate, early and late, to every cell and net
delay, and the timer gives the pessimism back only on the part of the clock
path that both ends of a path share. Each group's clock leaves from its own
mux, so between a top flop and a partition port register that shared part
is only the ``clk`` pin and its port buffer. Nearly the whole insertion is
unshared on both sides. A setup check takes the launch clock 5% late and
the capture clock 5% early, and a hold check takes them the other way
round, so each side costs about 5% of its unshared insertion.

.. list-table::
   :header-rows: 1

   * - path
     - launch side
     - capture side
     - clock cost, setup and hold alike
   * - top flop to partition input
     - 5% of 3.77 ns (top flop), 0.19 ns
     - 5% of 2.0 ns (partition clock pin), 0.10 ns
     - about 0.29 ns
   * - partition output to top flop
     - 5% of 2.0 ns (pin) plus 1.78 ns (inside the view's
       clock-to-output arc), 0.19 ns
     - 5% of 3.77 ns (top flop), 0.19 ns
     - about 0.38 ns

The partition's 1.78 ns is scaled only where its view carries it in a delay
arc. At a partition input it lies inside the view's setup and hold arcs,
which the derate on cell and net delays leaves as they are. The data path
adds 5% of its own delay on top of the clock cost.

About 0.2 ns of each figure comes from the top's share, 5% of 2.0 ns on
each side: on the partition's side as the wire to its pin, and on the
top's side as the balance buffers that match it. The requirements put the
clock ports on the west edge, so that share stays. The cost comes out of
the half period that each side of a partition port has (3.636 ns in func
and mbist), about a tenth of it, and every port path meets setup and hold
with it at sign-off (R17). This explains the figures only, and nothing in
the design changes for it.
