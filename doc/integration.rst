=================
Integration notes
=================

Yotei-RDC sits between the ADC front end and the sequence detectors of the
read channel, with the servo channel and the host's register bus beside it.
These notes list what the chip around it must provide.

Front end and detectors
=======================

The front end must deliver groups of four consecutive cycles with
``smp_phase`` 0 to 3, and must sample each track at least as fast as the
fastest track's symbol rate. The interpolator only ever skips a slot, so a
track whose symbols come faster than its samples cannot be followed. A
track 0.5% slower than the sample rate loses one valid output in 200.

KP_SHIFT 3 with KI_SHIFT 8 (register LOOP) pulls in that offset. On a
channel of amplitude 40 with a PW50 of two symbols, a track 0.5% slow is
pulled in and then skips about one output in 200. With weaker gains, such
as KP_SHIFT 8 with KI_SHIFT 12, a track can settle with p on its floor of
-0.5 sample and stay there until the channel is enabled again.

A group with ``smp_valid`` low is an empty slot and costs nothing but its
own time. The detectors must take one 12-bit lane from each partition every
cycle and use bit 11 as valid, since skipped slots and gaps leave valid low.

The sample and detector buses leave the south edge of the top in one span,
west to east ``smp_data[0]`` to ``smp_data[63]``, ``smp_phase``,
``smp_valid``, then ``det_data[0]`` to ``det_data[47]``, so the front end
and the detectors can sit in one column below the block.

Clocks and resets
=================

``aclk`` must be ``clk`` divided by two, with its rising edges aligned to
rising edges of ``clk``. The path between the AXI slave and the register
file is timed as a synchronous path, so any other relation breaks it.
``rst_n`` must be held low for at least four ``clk`` cycles and ``aresetn``
for at least two ``aclk`` cycles. The coefficient tables keep their
contents through ``rst_n``.

Test
====

In scan shift the tester holds ``rst_n``, ``aresetn`` and ``trst_n``
inactive, drives ``scan_mode`` and ``scan_en`` high, and runs the five scan
clocks at 50 MHz with their rising edges 4 ns apart: ``scan_clk_top`` at
0 ns, ``scan_clk_eq0`` at 4, ``scan_clk_eq1`` at 8, ``scan_clk_eq2`` at 12
and ``scan_clk_eq3`` at 16 ns. In capture the tester pulses only one group's
scan clock in each capture cycle and holds the others low, so paths between
groups never depend on the skew between the tester's clock pins.

The tester or the chip's scan router must change each ``scan_in`` bit no
earlier than the rising edge of its group's scan clock and have it stable
no later than 5.0 ns after that edge, and it must sample each ``scan_out``
bit no earlier than 5.0 ns before the group's next rising edge (a quarter
of the 20 ns shift period outside the block each way). Both times count from the group's mean clock
arrival at its registers, which the block holds within 0.3 ns of the other
groups'. In the functional modes the same ports keep a quarter of the clk
period (1.818 ns). Chains 0 to 7 belong to the top, and chains 8 to 39 to
the partitions, each starting with a head flop in the top.

MBIST can be started from the register port or from the test access port
(instruction MBIST_START, then Run-Test/Idle). A start is refused while the
channel is enabled or not yet drained.

Power
=====

Each supply rail enters the top through five TopMetal2 taps on its north
edge, all reaching the edge itself: the ground taps lie on the outer
ground rail, and each power tap is a 20 um finger from the inner power
rail through a gap in the ground rail, just east of its ground tap, so a
chip-level feed on TopMetal2 from the north meets both nets without a
crossing. The static IR-drop budget of 2% at 1.25 times peak power is 1.6% at
the power that sign-off simulates. It is shared as 1.4% for the top and
0.2% for each partition, since their drops add. The partition measured
0.043% in the functional case and 0.029% in shift (run R14).
