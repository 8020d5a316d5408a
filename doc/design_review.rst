=============
Design review
=============

The plan's review, made before design work from the requirements and the
plan alone, found thirteen faults (R1 to R13). Each finding below is
a case that failed on the plan as first written, the fix now in the
specification, and the test or run that covers it. A second reading of the
plan (S1 to S5) found five more cases, which were fixed in the specification
before the RTL was written. The state column gives each finding as judged
on the final runs of release 1.0 (R16, and R17, which rebuilt R16's
databases exactly), and the figures in it are release 1.0's. Release 2.0
is laid out anew at both levels and signed off in run R22, and release
2.1, with the same RTL and bench, in run R25; in both the bench, every
sign-off check and the project's own checks passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - With e = y - d x target, an update w += mu sign(e) x drives the main
       tap away from the target on every sample. A model written from the
       same sentence agrees with the RTL.
     - serious
     - w -= mu sign(e) x, stated as arithmetic in the specification.
     - bench run ``converge``, weights started off target; the model shows
       the flipped sign does not converge, and the sign mutant must fail
       the run.
     - passed: bench run ``converge`` in the top's sign-off bench (run R17), sign mutant caught (run R04)
   * - R2
     - A track 0.1% slower than the sample rate has one slot in 1000 with no
       symbol; sending every slot as valid repeats a symbol or jumps mu.
     - serious
     - The interpolator skips that slot with valid low, and its timing
       error and gradient are masked.
     - bench run ``offsets`` (offsets 0 to -0.5%); the model checks the
       decisions against the written bits and the skip count per track.
     - passed: bench run ``offsets`` in the top's sign-off bench (run R17)
   * - R3
     - D = 0 with the read before the write returns a word 256 sample
       times old.
     - moderate
     - Each group writes first and reads later.
     - bench run ``delays`` at D = 0, 1 and 255.
     - passed: bench run ``delays`` in the top's sign-off bench (run R17)
   * - R4
     - A gap restarted the fill count, so one missing group at D = 255
       dropped 255 good sample times on every track.
     - moderate
     - A gap is an empty slot: nothing is written, addresses hold, frames
       wait. The fill count restarts only at enable and D changes.
     - bench run ``gaps`` at D = 0, 200 and 255.
     - passed: bench run ``gaps`` in the top's sign-off bench (run R17)
   * - R5
     - A window read in flight when rst_n falls got no response; after an
       aresetn pulse a late completion answered the next read.
     - serious
     - Exactly one response to every accepted transfer, SLVERR if the core
       was reset under it; late completions discarded after aresetn.
     - bench run ``resets``, each reset swept over a window read, a window
       write and a register write, then an access in the first cycle after.
     - passed: bench run ``resets`` in the top's sign-off bench (run R17)
   * - R6
     - Scanned reset synchronizers carry random fill in shift and clear
       their domain, so chains unload reset values.
     - serious
     - In scan mode each synchronizer output is replaced by its raw reset
       pin.
     - scan shift simulation through all 40 chains on the final netlists.
     - passed: scan shift through all 40 chains on both levels' final
       netlists, 318 to 363 flops a chain and 13,215 in all (run R17)
   * - R7
     - After a disable, a weight write to the last-read word is overwritten
       by the in-flight write-back after an OKAY.
     - serious
     - Idle means enable low and every partition drained; until then window,
       D and MBIST requests get SLVERR.
     - bench run ``window``, write at every delay 0 to 16 cycles after the
       disable, then read back.
     - passed: bench run ``window`` in the top's sign-off bench (run R17)
   * - R8
     - MBIST from the test access port ran while the host wrote weights or
       enabled the channel, and an rst_n pulse restarted MBIST from a held
       request.
     - serious
     - One busy state for both start sources; A_BIST_EN changes only with
       enables low a cycle each side; a new TAP request only after the
       previous one was seen low.
     - bench run ``mbist``.
     - passed: bench run ``mbist`` in the top's sign-off bench (run R17)
   * - R9
     - Both upper partitions' buses ran west along one 60 um channel with
       too few tracks.
     - serious
     - MBIST local to each partition, parameters on a register bus,
       ``u_eq3`` routed down the column channel.
     - top-level global route with zero overflow in every channel.
     - passed: top global route with zero overflow on every layer (run
       R16, whose databases R17 reproduced)
   * - R10
     - The macros on end have east-west Metal4 bars parallel to the Metal5
       straps, so most bars reach no strap.
     - serious
     - A macro grid of TopMetal1 straps under 38.8 um pitch, stacked down
       to Metal4, over those macros.
     - partition grid and macro checks, IR map at the macro pins.
     - passed: grid and macro checks at sign-off on both levels; static IR
       drop 0.049% functional and 0.030% in shift against the partition's
       share of 0.2%, and 0.69% functional and 0.38% in shift against the
       top's share of 1.4% (runs R16 and R17)
   * - R11
     - SRAM data and mask hold at slow is about 1.05 ns; one flop and one
       delay cell fall short, and BIST pins were not counted.
     - moderate
     - Macros clocked about 0.3 ns early, unused masks tied high, two delay
       cells a pin budgeted.
     - hold-buffer share at both levels; hold at slow on the SRAM pins.
     - passed: hold met in every mode and corner at sign-off, SRAM pins
       included, +0.026 ns worst in the partition and +0.025 ns in the top;
       hold buffers 1.53% of cell area at each level against 10% (runs R16
       and R17)
   * - R12
     - Aligned capture clocks turned a 2 ns group spread into 1.77 ns of
       hold on about 440 boundary bits.
     - moderate
     - The five groups' insertion delays stay within 0.3 ns at both
       corners.
     - hold at fast in capture; scan-group arrival script.
     - passed: scan-group insertion within 0.227 ns at slow and 0.094 ns
       at fast, closest groups 2.802 ns and 3.498 ns apart; hold met in
       capture and func at sign-off, +0.025 ns worst over every mode (runs
       R16 and R17)
   * - R13
     - 14.544 - 7.3 ns leaves less than one clk period, so clk flops at the
       AXI ports miss setup.
     - moderate
     - Every s_axi port is an aclk register; the core-ready signal passes
       an aclk flop.
     - setup at slow in func on the s_axi budgets; first access after
       rst_n in the ``resets`` run.
     - passed: setup at slow in func met on the s_axi budgets at sign-off,
       +0.147 ns worst over every path (runs R16 and R17), and the
       ``resets`` run (run R17)
   * - S1
     - A skip followed by a small negative timing correction put two
       symbols in one sample interval; mu wrapped and the track slipped by
       one symbol for good.
     - serious
     - Six samples of history and a position range of -0.5 to 1.5 with a
       skip only at 1.5 and a floor at -0.5.
     - bench run ``offsets``, with a directed track that skips and is then
       pulled back.
     - passed: bench run ``offsets`` in the top's sign-off bench (run R17)
   * - S2
     - An asynchronous reset assertion cleared request, address and data
       flops at different times around a clock edge, so a register write
       could land with a half-cleared address, and a macro access could be
       cut short.
     - serious
     - Every internal reset is asserted synchronously; requests and macro
       enables are blocked one cycle earlier; coefficients survive rst_n.
     - ``resets`` run; the crossings check of sign-off on the reset
       synchronizers.
     - passed: ``resets`` run and the crossings check at sign-off (run R17)
   * - S3
     - Aligned capture on five tester clocks leaves only the 50 ps hold
       uncertainty for pin skew between groups.
     - moderate
     - Only one group's scan clock pulses in each capture cycle; the
       capture constraints time each group alone.
     - capture-mode timing; integration notes state the tester rule; the
       capture procedure on the final netlists, one group pulsed.
     - passed: capture procedure on the final netlists, each of the five
       groups pulsed alone matched the synthesized netlists' next state and
       the stopped groups held (run R17); capture timing met at sign-off,
       hold +0.025 ns worst over every mode (runs R16 and R17)
   * - S4
     - A leading-row change while streaming used stale words as valid, and
       the fill count was one group short.
     - moderate
     - LEAD_ROW changes only while idle; a group is forwarded only once
       D + 1 valid groups, itself included, have been written.
     - bench run ``rowswap``; ``delays`` at D = 1.
     - passed: bench runs ``rowswap`` and ``delays`` in the top's sign-off bench (run R17)
   * - S5
     - A TAP MBIST start and an enable write accepted in the same cycle let
       the channel stream while MBIST owned the macros.
     - serious
     - A TAP start is taken only with no register access arriving or
       outstanding and the channel idle, and sets busy in that cycle.
     - bench run ``arbitration``.
     - passed: bench run ``arbitration`` in the top's sign-off bench (run R17)

Closure cases
=============

Reading the results of runs R11 to R13 gave six more cases (C1 to C6), each
a cause behind a sign-off miss.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 20 18

   * - id
     - failing case
     - fix
     - test or run
     - state
   * - C1
     - The delay-line macros lay across the foot of the logic column (785 of
       842 um), so nets between the upper logic, the south pins and the
       lower row crossed them or the 57 um gap: a 4.39 mm route for a
       685 um span, a 734 ps clock leaf, macro output loads of 82 fF and
       -9.81 ns before repair at global route (R12).
     - Both macros on end along the column's west edge in the two west
       corners, pins east, west ports between them; the specification gives
       the reasons.
     - top global and detailed route: overflow, route over span, slack
       before repair, clock slew at the sinks.
     - passed: global route without overflow, +0.01 ns before repair, 0
       markers; setup +0.147 ns and clocks pass at sign-off after the
       delay line's quiet flag was registered, which cut the calibration
       clock-gate enables' cone at the south pins (R15: -0.414 ns) (run
       R16); one delay-line SRAM output at 64.49 fF against 64 fF in R16's
       first sign-off, repaired by the functional ECO's margin, and the top
       signs off in both power cases (runs R16 and R17)
   * - C2
     - The top's grid fed the lower row over about 2 mm of TopMetal1 beside
       the partitions: 3.79% IR drop functional, 1.93% in shift (R12).
     - North-south TopMetal2 over every partition pin strap with vias along
       it, two north rails with the five taps a rail placed where the
       current is drawn.
     - IR estimate on the placed top; sign-off IR.
     - passed: 0.50% (VSS) and 0.43% (VDD) functional at 250.0 mW, 0.27%
       and 0.21% in shift at sign-off, against 1.4% (run R15); with the
       power taps brought to the north edge through the ground rail, 0.69%
       and 0.66% functional at 243.4 mW, 0.38% and 0.33% in shift (runs
       R16 and R17)
   * - C3
     - A partition's scan inputs were port budgets: timed against a zero
       clock arrival in shift and for setup against clk in the functional
       modes, so hold -0.812 ns in shift could not be padded (R12).
     - One head flop a partition chain in the top on the group's clock,
       balanced to the partition's flops; a shift-hold ECO stage after the
       functional ECO with functional setup checked again.
     - top sign-off in shift and capture; flat timing; scan shift through
       40 chains.
     - passed: shift hold +0.040 ns (slow) and +0.036 ns (fast) at
       sign-off after the shift ECO stage, with functional setup checked in
       the same run; flat timing passes in shift at both corners; scan
       shift passes through 40 chains (run R15). The scan groups stand
       2.802 ns apart at slow once the aclk root was built of strong
       buffers (R15: 1.862 ns) (runs R16 and R17)
   * - C4
     - Reader 0's accumulated register stood 430 um from its adder tree:
       setup -0.192 ns after three sizing attempts (R09).
     - Each accumulated register held on its adder's last gate during
       placement; timing-driven global placement.
     - partition sign-off.
     - passed: setup +0.208 ns at sign-off, accumulated[43] +0.78 ns
       (run R14); +0.150 ns on the clean rebuild (run R16)
   * - C5
     - 91 registers' next states differed from the RTL and 287 had no
       partner (R12).
     - Written arrays mapped word by word. The difference entered at
       synthesis, which merged registers of equal next state: the
       synthesized netlist failed the proof exactly as the final one did.
       The RTL now holds no such duplicate (``weight_stage[0]`` was
       ``memory_host``, and the interpolator's products carried two copies
       of their sign bit), and the remaining merged bits of
       ``held_positive`` and ``held_negative`` are listed as moved by
       synthesis.
     - partition register proof.
     - passed: 7 of 7 items, R14's final netlist against the cleaned RTL,
       and the partition signs off in both power cases (run R15); the
       clean rebuild's own synthesis passes it too (run R16)
   * - C6
     - ``scan_in[0]`` had no buffer; ``det_data[21]`` hold -0.042 ns at
       fast; top clock insertion 3.61 ns with 1.22 ns skew (R12).
     - The stitcher buffers every scan input; the clock ports sit between
       the macros, facing the row channel.
     - partition and top sign-off.
     - passed for ``scan_in[0]`` (run R14) and for ``det_data`` in func
       (hold +0.036 ns, run R15); capture hold +0.040 ns before the
       capture ECO stage, aclk flops 0.17 ns after the clk flops at slow,
       port skew 0.293 ns at sign-off (runs R16 and R17)

MSE alarm
=========

The MSE alarm changes the register map. It was planned as a functional ECO
on release 1.0's top, so it had the same review before design work, from
the requirements, the plan with the change and the released design. Each
finding below was checked against the released RTL and documents and fixed
in the plan, which is now the specification's section MSE alarm and the
interface's section MSE alarm. Release 2.0 contains the alarm in its RTL
and is laid out anew at both levels, so the findings on the ECO method no
longer apply. The ECO's scripts and patches stay in the tree outside the
build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - E1
     - The first plan made MSE_LIMIT a 31-bit sum, which cannot be
       written: the top passes only ``s_axi_wdata[15:0]`` to the slave,
       and the write path is 16 bits. At W = 10 a limit of 0x0001_8000
       would be taken as 0x8000 and every window would alarm, and
       0x0002_0000 would read back 0 and turn the alarm off.
     - serious
     - MSE_LIMIT is a 16-bit mean square error per sample, L. A bit sets
       when floor(S / 2^W) > L, with the threshold L x 2^W + 2^W - 1
       formed once in the register file. The write path stays 16 bits,
       and the upper data pins stay unread.
     - bench alarm phases ``thresholds`` (W = 0 and 10) and ``wide``
       (W = 15), with L at 1, 96 and 65,535, a window just above the
       threshold and one at it; a write of bits above 15, which read back
       0. No sum can pass the threshold at L = 65,535, so those cases
       check that the bit stays clear.
     - closed: the bench phases ``thresholds`` and ``wide`` pass at
       release 2.0's sign-off on RTL and on the final netlists (R22)
   * - E2
     - The interface's rule for a write and a read in the same cycle
       (write first, the read returns the written value) is wrong for a
       write-one-to-clear register. With MSE_ALARM at 0x0001, a write of
       0x0001 and a read in one cycle return 0x0000, or 0x0001 if a
       publish sets the bit again.
     - moderate
     - The read returns the register after the write: cleared bits read 0
       unless a publish set them again (set wins), stated in the
       interface.
     - bench alarm phase ``edges``: a write and a read of MSE_ALARM in the
       same cycle, with and without a publish on the write's edge.
     - closed: the bench phase ``edges`` passes at release 2.0's sign-off
       on RTL and on the final netlists (R22)
   * - E3
     - New arms in the read multiplexer change the next state of every
       read-data bit, so copying the changed cones would replace the whole
       16-to-1 multiplexer over 496 MSE and 256 CAL bits, with its
       single-cycle path: several times the planned patch.
     - moderate
     - The RTL keeps the read multiplexer over the other registers and
       ORs the alarm's read data into the read-data register's input
       after it, decoded from the address. The multiplexer reads 0 at
       both new addresses and in STATUS bit 4.
     - sign-off's frozen figures (cells added and removed, nets routed
       again) against the estimate; equivalence of the ECO's netlist with
       the patched synthesis and with the patched RTL. Bench: reads of
       MSE_LIMIT, MSE_ALARM and STATUS in the register map (run
       ``window``) and in every alarm phase.
     - the read data is covered by the bench runs named there on release
       2.0's RTL. The frozen figures no longer apply: release 2.0 is laid
       out anew from the RTL with the alarm, and the ECO stays in the tree
       outside the build. Release 2.0's final netlists are equivalent to
       its synthesis and its registers to its RTL at sign-off (R22)
   * - E4
     - The final database is filled, so with every start cell locked no
       site is free for a new cell, and removing fill without a named
       exception fails the placement keep.
     - minor
     - Fill is removed before placement and put back after it. Fill and
       the swept gates are the only placement exceptions, each named with
       its reason.
     - the ECO's frozen placement item: no start cell moved, and removals
       only in those two classes.
     - no longer applies: release 2.0 is laid out anew from the RTL with
       the alarm, and the ECO stays in the tree outside the build
