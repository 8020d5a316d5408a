==============
Hand-off notes
==============

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel, built in IHP SG13G2 with a core clock of 137.5 MHz. It reaches the
chip as one hard block, ``yotei_top``, which holds the top's own logic, the
two delay-line SRAMs and four placements of the hardened equalizer
partition ``yotei_eq`` (``u_eq0`` to ``u_eq3``). These notes give what a
chip team needs to place, connect, time, power and test the block. The
function is in the Yotei-RDC specification, the ports and registers in the
Yotei-RDC interface, and what the neighbouring blocks must provide in the
Integration notes.

These notes go with release 2.1 (run R25). Measured figures come from run
R25, in which both levels were built from the release's files in an empty
build folder, signed off in both power cases with the release bars and
written out as the views of the release. A figure from an earlier run
names it. Values that the scripts or the constraints set are called design
values. The last section lists every open item with its figure.

Views
=====

``make handoff`` writes one folder a level from that level's final
database: the GDS, the abstract LEF, a netlist without supply pins (fill
and decap cells left out, antenna diodes kept) and one with them, Liberty
and SPEF at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners, a stand-alone SDC for each of func, shift, capture and
mbist at each corner, and a scan description with every chain's clock,
ends, length and inversion. The partition's LEF and Liberty are the ones
the top was built with. A manifest in each folder records the commit,
whether the checkout had local changes, the run name and the SHA-256 of
every source and view. ``make handoff-sdc-check`` reads each hand-off SDC
and the project's SDC of its mode on the hand-off netlist and SPEF at the
slow and fast corners, and requires the same worst slack and the same slack
at every port. On the views of run R25 it reads::

   handoff_sdc: PASS, worst slack and every port's slack agree within 0.1 ps in 16 mode and corner pairs (worst slack apart by 0.049 ps at most)

The GDS holds the rows' filler and decap cells but no density fill (see
Open items).

Outline and layers
==================

The top is 3369.12 x 2135.70 um (7,195,430 um2) with its core 7.68 um in
from the west and east edges and 7.56 um from the south and north, and the
partition 1209.60 x 967.68 um with a core of 1194.24 x 952.56 um. Both
outlines are design values, fixed at RTL freeze.
The top's own logic and both delay-line SRAMs fill a column 810 um wide
along the west edge, and the partitions form a 2 x 2 array east of it, all
in R0, with their lower-left corners at (850.08, 98.28) um for ``u_eq0``,
(2119.68, 98.28) um for ``u_eq1``, (850.08, 1125.96) um for ``u_eq2`` and
(2119.68, 1125.96) um for ``u_eq3``. The Yotei-RDC specification, section
Floorplan, gives the reasons.

The partition routes signals from Metal2 to Metal5, with its pins on
Metal4, and nothing of it lies above TopMetal1 (R25 routing check). Its
grid is Metal1 rails, Metal5 straps 1.6 um wide on a 22.68 um pitch over
the north SRAM only, and TopMetal1 straps 2.2 um wide on a 30 um pitch,
which are its supply pins. Its abstract blocks Metal1 to TopMetal1 over
x 7.68 to 1206.385 um and y 0 to 960.75 um (R25 abstract) and leaves
TopMetal2 open.

The top routes signals up to TopMetal1, with its pins on Metal3 (west) and
Metal4 (south). Its grid is Metal1 rails, TopMetal1 straps 5.0 um wide on a
36 um pitch outside the partitions (none over a partition), and TopMetal2
for the rails, the straps over the partitions and the taps (section Power).
Its abstract blocks every layer from Metal1 to TopMetal2 over the area it
occupies, so the chip routes nothing across the block and meets it only at
its pins and taps.

Pins
====

The top has signal pins on its south and west edges only, and its supply
taps on the north edge. The floorplan places the signal pins at a fixed
pitch in the order below, each bus from bit 0 up, so their positions are
design values.

The sample and detector buses share one span at the foot of the logic
column, west to east in the order of the front end and the detectors, on
Metal4 pins 0.3 um wide and 1.0 um deep at a pitch of 5.28 um. The centres
run from x = 146.40 um for ``smp_data[0]`` to 479.04 um for
``smp_data[63]``, then ``smp_phase[0]``, ``smp_phase[1]`` and ``smp_valid``
at 484.32, 489.60 and 494.88 um, then ``det_data[0]`` at 500.16 um to
``det_data[47]`` at 748.32 um.

Every other signal pin sits on the west edge, in the span between the two
delay-line SRAMs, on Metal3 pins 1.0 um deep and 0.3 um wide at a pitch of
2.10 um. Within the register port the buses follow the alphabetical order
of their names.

.. list-table::
   :header-rows: 1

   * - west edge, south to north
     - centres, y (um)
   * - ``servo_pos[0]`` to ``[15]``, ``servo_valid``
     - 831.60 to 865.20
   * - ``clk``, ``aclk``, ``scan_clk_top``, ``scan_clk_eq0`` to
       ``scan_clk_eq3``, ``rst_n``, ``aresetn``
     - 867.30 to 884.10
   * - ``s_axi_`` araddr, arprot, arready, arvalid, awaddr, awprot,
       awready, awvalid, bready, bresp, bvalid, rdata, rready, rresp,
       rvalid, wdata, wready, wstrb, wvalid
     - 886.20 to 1119.30
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 1121.40 to 1129.80
   * - ``scan_en``, ``scan_in[0]`` to ``[39]``, ``scan_mode``,
       ``scan_out[0]`` to ``[39]``
     - 1131.90 to 1302.00

Every signal pin of ``yotei_eq`` is on its south edge, on Metal4, 0.3 um
wide and 1.0 um deep, at a pitch of 8.64 um, with ``clk`` at the middle
(x = 604.80 um from the partition's lower-left corner) and ``rst_n`` next
east of it (R25 abstract). West of ``clk`` lie, from x = 293.76 um,
``in_bin``, ``in_data``, ``in_frame``, ``in_valid`` and ``out_data``. East
of ``rst_n`` lie, up to x = 1149.12 um, ``cfg_ack``, ``cfg_addr``,
``cfg_drained``, ``cfg_rdata``, ``cfg_req``, ``cfg_wdata``, ``cfg_we``,
``mbist_done``, ``mbist_fail``, ``mbist_start``, ``scan_en``, ``scan_in``,
``scan_mode`` and ``scan_out``, each bus from bit 0 up.

Clocks
======

``clk`` runs at 7.272 ns (137.5 MHz) and ``aclk`` at 14.544 ns, both in
func and mbist. ``tck`` runs at 100 ns in every mode, asynchronous to the
others. The five scan clocks, ``scan_clk_top`` and ``scan_clk_eq0`` to
``scan_clk_eq3``, run at 20 ns in shift and capture, asynchronous to clk.
Sign-off adds 3% of each period as setup uncertainty, 50 ps as hold
uncertainty and 5% early and late derates on cells and wires.

``aclk`` must come from a divider of ``clk`` whose output rises with every
other rising edge of ``clk``, and both must reach the block's pins together.
The constraints create both clocks at their pins at time zero, and the
paths between the AXI slave on aclk and the register file on clk are timed
as ordinary paths without a synchronizer. Any skew between the two pins
therefore comes straight off the slack of those paths, and an aclk of any
other phase or source breaks them. In scan mode the aclk flops are clocked
by ``scan_clk_top``.

The top balances every tree to its registers, the partitions' flops behind
their clock pins included. The table gives the mean clock arrival at the
registers, measured from the clock pin.

.. list-table::
   :header-rows: 1

   * - insertion delay
     - slow
     - typical
     - fast
   * - ``clk`` at the top (R25)
     - 3.798 ns
     - 2.376 ns
     - 1.603 ns
   * - ``aclk`` at the top (R25)
     - 3.972 ns
     - 2.489 ns
     - 1.705 ns
   * - ``tck`` at the top (R25)
     - 0.450 ns
     - 0.284 ns
     - 0.192 ns
   * - ``clk`` inside a partition, from its own clock pin (R25)
     - 1.874 ns
     - 1.181 ns
     - 0.794 ns
   * - spread of the five scan groups (R25)
     - 0.284 ns
     -
     - 0.094 ns

The specification's 0.3 ns bounds the groups' mean insertion delays, not
the window over which each group's edge arrives at its flops. With the
tester's 4 ns stagger, the windows of the two closest groups are 2.498 ns
apart in shift at the slow corner and 3.300 ns at the fast corner (R25).
Against the required 2 ns, that leaves 0.498 ns at slow for skew between
the tester's scan-clock pins.

Port budgets
============

Every budget is counted from the mean arrival of its clock at the block's
registers, not from the clock pin, so the chip adds the insertion delays
above when it times its side. Every minimum is 0 ns, so each side closes
its own hold. The sign-off drives every input from an sg13g2_buf_4 and
loads every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``smp_*`` and ``servo_*`` in, ``det_data`` out
     - clk
     - 3.3 ns and 3.6 ns
     - 2.9 ns
   * - ``s_axi_*``
     - aclk
     - 7.3 ns
     - 7.3 ns
   * - ``tms`` and ``tdi`` in, ``tdo`` out
     - tck, inputs from its falling edge
     - 10.0 ns
     - 10.0 ns
   * - ``scan_in``, ``scan_out`` of group g
     - the group's scan clock, clk in func and mbist
     - a quarter period
     - a quarter period

In shift and capture the functional ports keep these budgets on
``scan_clk_top``. A quarter period is 5.0 ns in shift and capture and
1.818 ns in func and mbist. The reset pins have no budget of their own.
Inside, each is timed to reach its flops within one period of its clock,
without a hold check. The sample, servo, detector and register ports are
registered at the block's edge (Yotei-RDC interface, section Top ports).

Both ends of every partition port are registered, so the partition and the
top each have half the period, 3.636 ns in func and mbist and 10.0 ns in
shift and capture, again from the mean clock arrival, with 22 fF on every
partition output. In R25 the partition's worst output has 1.961 ns of
setup slack at the slow corner, and the port registers are within 0.154 ns
of their mean clock arrival in the partition and within 0.442 ns in the
top, against a limit of 0.5 ns in the functional modes and 0.6 ns in the
scan modes.

The worst setup slack at sign-off, over every mode and corner, is
+0.315 ns for the partition and +0.076 ns for the top (func and mbist,
slow, R25). The worst hold slack is +0.021 ns for the partition and
+0.037 ns for the top (func and mbist, fast, R25).

Resets
======

The three resets are active low. ``rst_n`` and ``aresetn`` may change at
any time, since each passes a two-flop synchronizer of its own clock, which
asserts and releases the reset inside synchronously. ``rst_n`` must stay
low for at least four clk cycles and ``aresetn`` for at least two aclk
cycles, with both clocks running. The core reset follows its synchronizer
through two more flops, so with f and r the first clk edges that sample
``rst_n`` low and high, it acts at edge f + 3 and ends at edge r + 3.
``trst_n`` puts the test access port in Test-Logic-Reset with IDCODE
selected and touches nothing else. It must change with tck, like ``tms``,
because its release is timed against tck. At power-up we apply all three.
The AXI slave holds its ready outputs low until the core reset has ended
on its side, so the host needs no wait of its own, and an access in the
first cycle after either reset ends is answered normally (bench run
``resets`` and the ``core_reset_port`` phase, R25).

.. list-table::
   :header-rows: 1

   * - event
     - clears
     - keeps
   * - ``rst_n``
     - The channel and the partitions, every read-write register (to 0, so
       ENABLE is low and D is 0), the MSE sums, and MBIST's DONE, FAIL and
       fail map. The AXI slave holds its ready outputs low while it lasts
       and answers a transfer caught under it with SLVERR.
     - The weights and the delay-line words (never used stale).
   * - ``aresetn``
     - The AXI slave and any handshake in progress. A register-file
       completion that arrives afterwards is discarded.
     - Every register, the channel and a running MBIST.
   * - scan shift
     - Every flop except the test access port's.
     - The SRAM contents, since scan mode holds the SRAM enables low
       (bench run ``shift``, R25).
   * - MBIST
     - Every SRAM word. After a complete run every weight reads 0 (bench
       run ``mbist``, R25).
     - Every register except MBIST_STATUS.

So after a scan test the block needs ``rst_n`` and ``aresetn`` before
functional use, and after MBIST the coefficient tables must be written
again.

Test
====

Scan
----

Every flop except those of the test access port is on one of 40 chains,
eight a group. Group 0 is the top (chains 0 to 7) and group p + 1 is
``u_eq``\ p (chains 8p + 8 to 8p + 15). Each partition chain starts at a
head flop in the top, clocked with its group and balanced to the
partition's flops, so it is one flop longer at the top's ports than inside
the partition. Counted at the top's ports, the top's chains hold 373 flops
(366 in the last) and each partition's 334 (R25). A load or unload
therefore takes 373 shift cycles.

For shift the tester holds ``rst_n``, ``aresetn`` and ``trst_n`` inactive
and ``clk`` and ``aclk`` low, drives ``scan_mode`` and ``scan_en`` high,
and runs the five scan clocks at 50 MHz with their rising edges 4 ns apart,
``scan_clk_top`` at 0 ns and ``scan_clk_eq0`` to ``scan_clk_eq3`` at 4, 8,
12 and 16 ns. With ``scan_mode`` high every reset synchronizer is bypassed
by its raw pin, so a reset pin that moves during a test clears its domain.
No chain crosses a group, and the paths between groups carry nothing in
shift, so the stagger needs no rule beyond the gaps and the pin-skew margin
given in section Clocks.

The scan ports are timed against registers of their own group at the top,
which for ``scan_in[8]`` to ``[39]`` are the head flops. Let T be the time
at which a rising edge of the group's scan clock reaches the group's
registers, that is the tester's edge plus the group's insertion delay. The
sign-off then covers each ``scan_in`` bit changing between T and
T + 5.0 ns and held until the next edge reaches the registers at T + 20 ns,
and each ``scan_out`` bit taken in the last 5.0 ns before that next edge. In
the functional modes the same ports are timed on clk with a quarter of its
period, so a chip that leaves them connected must meet that or hold them
still.

In capture the tester pulses one group's scan clock in each capture cycle
and holds the other four low, so no path between groups depends on the skew
between the tester's clock pins. ``scan_en`` is constant in the timing of
each mode, so it changes a whole shift period clear of any scan clock edge.
The final-netlist capture test drops ``scan_en``, waits 20 ns, pulses the
chosen group once, waits 20 ns and raises ``scan_en`` again before the
unload. On the netlists of run R25 each of the five single-group captures
matched an evaluation of the synthesized netlist, and the four stopped
groups came back unchanged.

MBIST
-----

MBIST runs March C- on all 14 SRAMs in parallel on clk. A start is taken
only while the channel is idle (ENABLE low, every partition drained and the
delay line finished) and no run is in progress. While a run lasts,
STATUS.MBIST_BUSY (bit 3 of 0x00C) is set, and enable, D, leading-row and
window accesses are refused.

From the register port, the host writes 1 to MBIST_CTRL.START (0x024) and
polls MBIST_STATUS (0x028) until DONE (bit 0) is set. FAIL is bit 1 and the
fail map bits 13 to 8, where bits 8 and 9 stand for the delay-line SRAMs
and bit 10 + p for ``u_eq``\ p. A start that is not taken is answered with
SLVERR.

From the test access port, the tester shifts MBIST_START into the
instruction register and stays in Run-Test/Idle. The request is high while
the port is there, and the core takes it once no register access is
arriving or outstanding and the channel is idle. The core takes a request
only after it has seen the previous one low, so staying in Run-Test/Idle
never restarts a run. A port request held while MBIST is busy, for
example with a run started from the register port, is taken when that run
ends, so a second run follows. The final-netlist test stays there for four
tck cycles, then shifts MBIST_STATUS and reads its word until DONE is set.

A run takes 2,568 clk cycles (18.7 us) from the accepted start to DONE
(Yotei-RDC specification, section Test access port and MBIST). In the
final-netlist test on the netlists of run R25, all 14 SRAMs passed from
both start sources. In each partition the first clk cycle with
``mbist_done`` high came 2,571 cycles after the cycle in which
``mbist_start`` was high. DONE was read 2,578 clk cycles after the
register start and 2,888 after the port start, polling included. The
bench, polling back to back, reads DONE 2,584 clk cycles after the start's
response (R25). A run cut short by scan mode ends with FAIL and fail map
0x3F, and the next run passes (bench run ``mbist``, R25).

Test access port
----------------

The port follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001, and has no boundary register. ``tdo`` changes on the falling
edge of tck and is driven low outside Shift-IR and Shift-DR, so it cannot
share a wire with another port's ``tdo``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1595_4001, selected after Test-Logic-Reset
   * - MBIST_START
     - 1000
     - one bit, and the MBIST request while in Run-Test/Idle
   * - MBIST_STATUS
     - 1001
     - 8 bits captured in Capture-DR, with DONE in bit 0, FAIL in bit 1 and
       the fail map in bits 7 to 2, shifted out from bit 0
   * - BYPASS
     - 1111 and every other code
     - one bit

The IDCODE holds version 1, part number 0x5954 and a manufacturer field of
0, with bit 0 set. The register port's ID register (0x000) reads
0x5954_0100.

Power
=====

Each rail enters through five TopMetal2 taps on the north edge, which are
the block's only supply pins, all reaching the edge. They sit on two rails
12 um wide along that edge. The ground rail is the outer one, from
y = 2123.20 to 2135.20 um, and each ground tap is a 40 um length of it,
one over the logic column and two over each partition column at its
quarter points. The power rail lies 5 um south of it, from y = 2106.20 to
2118.20 um, and each power tap is a finger 20 um wide from the power rail
to y = 2135.20 um through a gap in the ground rail (5 um each side), just
east of its ground tap. From the rails, TopMetal2 straps 8 um wide
run south over every partition supply strap and over the top's own
TopMetal1 straps, with vias along their length, so the lower row is fed on
TopMetal2. Positions and widths are design values. The table gives the
current of each tap in the two peak cases at sign-off (R25, summed from
the IR analysis's grid currents by ``flow/scripts/tap_currents.py``), the
sustained workload with all tracks streaming and adaptation running, and
random-fill shift with all five scan clocks at 50 MHz.

.. list-table::
   :header-rows: 1

   * - tap
     - x (um), VDD; VSS
     - functional, VDD and VSS
     - shift, VDD and VSS
   * - 1, logic column
     - 450.04 to 470.04; 405.04 to 445.04
     - 35.3 mA, 28.1 mA
     - 22.8 mA, 18.6 mA
   * - 2, west partitions
     - 1198.48 to 1218.48; 1132.48 to 1172.48
     - 45.5 mA, 42.0 mA
     - 23.1 mA, 21.7 mA
   * - 3, west partitions
     - 1798.28 to 1818.28; 1737.28 to 1777.28
     - 44.2 mA, 44.2 mA
     - 22.2 mA, 22.2 mA
   * - 4, east partitions
     - 2468.08 to 2488.08; 2402.08 to 2442.08
     - 43.3 mA, 46.3 mA
     - 21.0 mA, 22.7 mA
   * - 5, east partitions
     - 3067.88 to 3087.88; 3006.88 to 3046.88
     - 38.9 mA, 46.7 mA
     - 18.9 mA, 22.8 mA

The block draws 248.8 mW in the functional case and 129.6 mW in shift, of
which each partition takes 53.5 mW and 25.5 mW (R25). Power is taken at
the typical corner from zero-delay activity, which leaves out glitch power,
so these figures are estimates.
Inside, each partition takes its supply on 40 TopMetal1 straps a net,
2.2 um wide over the full height on a 30 um pitch, VDD from x = 14.58 um
and VSS from x = 29.58 um (R25 abstract). The partition's sign-off does not
give the current of each strap. Its total at 1.20 V is 44.6 mA in the
functional case and 21.3 mA in shift, from the power of R25.

The static IR-drop limit is 2% at 1.25 times the peak power, that is 1.6%
at the power that sign-off simulates. Because the drops of the two levels
add, it is shared as 1.4% for the top and 0.2% for each partition. Each
level is analyzed with ideal supplies at its own pins, the partition at its
TopMetal1 straps and the top at its taps.

.. list-table::
   :header-rows: 1

   * - static IR drop
     - limit
     - functional, VDD and VSS
     - shift, VDD and VSS
   * - ``yotei_eq`` (R25)
     - 0.2%
     - 0.051% (worst of both nets)
     - 0.038% (worst of both nets)
   * - ``yotei_top`` (R25)
     - 1.4%
     - 0.68%, 0.70%
     - 0.34%, 0.38%

Open items
==========

Both levels read SIGNOFF PASS in both power cases with the release bars
(R25), and the sign-off pending list is empty. The items below stay open.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what the chip must do
   * - density fill
     - the kit's density deck on release 1.0's partition GDS (R17 trial,
       not repeated since): Metal2 12.9%, Metal3 16.2%, Metal4 13.1%,
       Metal5 4.1% against a 35% minimum, TopMetal1 14.3% and TopMetal2 0%
       against 25%; the best of three fill attempts reaches Metal2 27.0%,
       Metal3 28.0%, Metal4 38.0%, Metal5 45.9%, TopMetal1 14.3%,
       TopMetal2 46.8%
     - The block carries no density fill and sign-off does not check
       density. The chip's fill must reach the minimums over the block,
       which none of the three attempts did between the routed wires of
       Metal2, Metal3 and under the TopMetal1 straps. Its capacitance is
       not in the SPEF.
   * - power
     - 248.8 mW functional, 129.6 mW in shift (R25)
     - Estimates at the typical corner without glitch power; the supply
       taps and the IR drop rest on them.
   * - antenna ratio with each SRAM's own wire counted and a diode
       counted only from the metal that joins it
     - two gate shapes of one clock gate's enable in the partition
       (``g_reader[0].u_fir.u_line_gate``) at 201 against 200; every
       other gate of both levels at most 200 (``make checks-antenna``,
       R25)
     - Nothing: a ratio up to 220 may stand. Release 2.0's GDS breaks
       this rule on five nets into the partition's SRAM inputs (228 to
       247) and must not be used; these views supersede it.
   * - diodes at SRAM-output repair buffers in the partition
     - 21 repair buffers that an SRAM output drives have no diode within
       40 um (R23's partition, which R25 built again with equal figures)
     - Nothing: the antenna check above passes with these nets as they
       are.
   * - antenna on wires to partition inputs
     - worst ratio 168.63 of 200 (84.3%, ``u_eq0/in_data[0]``), own
       check on R25
     - Nothing: these wires lie inside the block. The partition's
       abstract has no gate area, so sign-off's antenna check at the top
       skips them, and ``make checks-partition-antenna`` checks them with
       each input's gate area instead.
   * - SRAM layout
     - 2,304 off-grid Metal1 pin markers inside the kit's
       RM_IHPSG13_1P_BLDRV (R17 trial, full deck on the partition)
     - The kit's SRAMs are black boxes at sign-off. The markers are the
       kit's own and lie in the partition's 256x48 macros; the top's
       256x64 macros were not run through the full deck.
