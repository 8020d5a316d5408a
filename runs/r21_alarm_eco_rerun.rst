==========================================
R21: release 1.1 alarm ECO, second pass
==========================================

Run R21 rebuilt the alarm ECO from release 1.0's final top with every fix
that R20 called for (``make alarm-gds``). Its repair script changed
during the run, for causes read in the run's own func rounds, each
stopped or judged and started again with the change. The routed stage
(7_1) ran with the scripts of commit 240dc71 on 8 threads; the first
func round ran routed incrementally with those of 217d856, then, routed
in full, the first and second rounds with those of 2013dd3 and a third
round with c558c0b, on 12 threads. No input of the routed stage changed
after it ran. Two layouts went to GDS: R21b (two func rounds, func
setup -0.054 ns) and R21c (three rounds, +0.063 ns), both from the same
routed stage.

A first start of the rebuild, with commit f70bd75 to d68b4de's scripts,
was stopped after 30 minutes, once R20a's recovery paths had been read
(below); a second start stopped at once on ``ODB-0373`` in the routed
stage's placed repair (a pin swap on a held split net), now skipped.
The routed stage's log lost its first part to a second start of the same
stage that truncated it; its summary and the repair figures below come
from the summary report and from the log as read during the run.

Recovery at the calibration flops
=================================

R20a failed recovery by 0.068 ns at four calibration flops of 1.0, from
``u_core_reset.delayed``. Against release 1.0's final top, the launching
flop's clock came 0.32 ns later: six of the new clock leaf buffers hung on
``clknet_4_8_0_clk_top_regs``, a level-4 net of the register tree, up to
790 um from its driver, and took it from 0.038 to 0.290 pF::

  1.0:   2    0.038    0.051    0.176    3.774 ^ clkbuf_4_8_0_clk_top_regs/X (sg13g2_buf_8)
  R20a:  8    0.290    0.226    0.264    3.978 ^ clkbuf_4_8_0_clk_top_regs/X (sg13g2_buf_8)

The rest of the reset tree, release 1.0's ``sg13g2_buf_1`` chain, came out
about 0.03 ns a stage slower, from nets routed again. The routed stage now
hangs a new leaf that lies over 150 um from its parent's driver on a trunk
buffer (``sg13g2_buf_8``) beside that driver, one trunk a parent, so the
parent gains one short load and the new flops one level (commit 240dc71).
R21's routed stage put in 12 trunk buffers, and its extraction reads the
recovery check at ``calibration[30]`` at +0.214 ns.

The routed stage
================

Summary (``7_1_alarm.summary.rpt``)::

  cells from the cones: 1479, splice gates: 17
  dead gates swept: 0
  clock pins: 79, new leaf buffers: 24, trunk buffers: 12
  scan: chain 0: 10 flops, ..., chain 7: 9 flops
  new cells in all: 1591
  new loads of 1.0's nets split behind a buffer (far or over the fanout limit): 579 nets
  placed setup before repair: -4.715 ns
  nets held with the start cells: 18415
  placed setup after repair: -0.109 ns
  nets touched: 2990, wires removed: 18341 (every signal net)

The placed repair inserted 139 buffers for 7 slew and 51 fanout
violations, then sized 138 new cells and inserted 70 buffers for setup
(-3.878 to -0.109 ns; R20: -5.361 to -0.107 ns). The detailed router went
from 10,229 violations to 0 in 10 iterations; the antenna check found 105
nets, mended with 142 diodes and one jumper, and two more routes (1,714 to
0, then 5 antenna nets and 5 diodes, 152 to 0) left the antenna check
empty. The stage took 5,950 s. Its extraction reads -1.369 ns of func
setup and +0.004 ns of hold; the recovery check is met (+0.214 ns). The
worst paths are now new logic alone, from the publish flags to
``u_register_file.mse_alarm``, 15 new gates on a path, such as::

     2    0.051    1.059    0.782    7.788 ^ eco_16541/Y (sg13g2_a221oi_1)
     1    0.061    0.937    0.881   12.003 ^ eco_17304/Y (sg13g2_o21ai_1)
                   0.937    0.009   12.012 ^ u_register_file.mse_alarm[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                    -1.369   slack (VIOLATED)

First func round, first try
============================

The first round with commit 240dc71's script buffered one driver of 1.0 over the slew
limit (``place10651``), sized 184 new cells (-1.369 to -1.052 ns at the
repair's own reading), sized 212 more with 1.0's nets freed (-0.825 ns),
and then buffered slow drivers of 1.0 on failing paths: 36 buffers on 13
drivers, one driver up to three times. The cause, found in a trial on
the routed stage's database: the repair stages read the previous
extraction and made no estimate, so the resizer had no parasitics source.
A buffer put in beside a driver left the driver's side with the whole
extracted wire (the driver read as slow as before, and its net had a new
name, so the next round buffered it again), and the loads' side read no
wire at all. The trial on ``eco_17304/Y``::

  extracted:                       wire 0.0583 pF
  buffer in, no estimate:          driver's side 0.0573 pF, loads' side 0.0000 pF
  buffer in, placement estimate:   driver's side 0.0002 pF, loads' side 0.0436 pF

The same cause explains R20b's second round as a trial (the first round's
script run again, outside the flow, on R20b's routed database): -0.397 ns before, -0.073 ns at the repair's reading,
-0.375 ns routed and extracted, the misses at new paths into
``u_register_file.mse_alarm``. The repair stages now estimate parasitics
from placement and read the extraction over the estimate (commits
514a184 and ef0be9c).

That try's detailed route began at 12,223 violations and stood at 41
after 13 iterations and 80 minutes; it was stopped there, and the round
started again with the estimate (commit 514a184). That start stopped at
once on ``EST-0104`` (inconsistent parasitics state) in the slew repair:
the estimate had been made before the fill was removed. A trial on the
routed stage's database found the order that works, with the same slack
read before the repair and the changed nets estimated: the fill removed
and the incremental global route begun, then the estimate, then the
extraction read again over it (commit ef0be9c).

First func round
================

With the estimate, the first round (commit ef0be9c) buffered one driver of
1.0 over the slew limit (``place10651``), and the pass on new cells sized
146 cells and put in 63 buffers, -1.369 to -0.979 ns at its own reading,
the worst then at a path of 1.0 into a delay-line SRAM's ``A_MEN``. The
pass that may buffer 1.0's nets, which stopped on ``RSZ-0074`` in R20 with
no estimate, now put in 52 buffers and sized 54 more cells, and read
+0.126 ns (from -0.979 ns), so no slow driver of 1.0 was left to buffer;
one hold buffer followed::

       0* |  ... |   -1.369 | ... |    487 | u_register_file.mse_alarm\[9\]$_DFF_PN0_/D
     688* |  ... |   -0.979 | ... |    487 | u_delay_line.g_macro\[0\].u_sram.u_macro/A_MEN
    final |  ... |    0.126 | ... |      5 | u_mbist_control.u_engine.captured\[109\]$_DFF_P_/D

The round's incremental global route took 35 minutes on one thread, and
its detailed route began at 13,788 violations and stood at 4,756 after two
iterations of about 12 minutes each when the end of the working session
stopped it. Before the round was routed again, trials read why a repair
of about 250 cells left that many violations.

Why the func round's route was slow
===================================

Trials of the round on the routed stage's database, on 4 threads, most
stopped after the incremental global route, read three causes:

- The incremental global route ripped up more than the repair touched.
  Without ``-allow_congestion`` it also took up the nets that crossed its
  overflowed regions, on one thread: 1,111 s, and 1,150 nets left without
  wires for the detailed router, where the repair had touched 624 and 30
  had none before. With it: 113 s and 656 nets. Release 1.0's layer
  adjustments set before the incremental route changed nothing (the same
  378 nets routed again, 223,567 um).
- Legalization moved the routed stage's new cells, which were only
  placed, not locked: 208 cells moved. With every cell that the repair
  left as it was locked, 53 cells moved and 327 nets were left for the
  router (2,472 cells locked), in 25 s of global route.
- The detailed router runs its first three iterations in its incremental
  mode, routing only nets without wires, over the whole die: a first
  iteration took 13 to 15 minutes on 8 threads for 656 to 682 nets.

The stage now routes with ``-allow_congestion`` and locks the cells it
left as they were (commits dff2874 and 72a1094). Two more stops followed,
each mended in the script and the round started again:

- With the first fix alone (commit dff2874), the main route went from
  8,455 violations to 0 in 14 iterations and 41 minutes, the antenna check
  found 24 nets, and the route after the diodes stopped on ``DRT-0352``
  (input route guides are congested): the congestion setting stays with
  the router, and the antenna repair's own incremental route saved its
  guides marked congested. The setting is now cleared after the stage's
  own route (commit 72a1094).
- With the locks (commit 72a1094), the placement check after
  legalization found a cell of 1.0 sized in place (``wire12036``,
  ``sg13g2_buf_8``) over a new clock leaf buffer of the routed stage,
  both locked. A cell that a new or sized cell overlaps is now left free
  to move aside (commit 01b99dd).

First func round, routed
========================

The round that ran through (commit 217d856) repaired as before, at its
own reading (``7_2_func.summary.rpt``)::

  before: setup -1.369 ns
  slow-slew drivers of 1.0 buffered: 1
  setup after the pass on new cells: -0.979 ns
  setup after the pass on 1.0's nets: 0.126 ns; cells of 1.0 sized in place: 40, put back: 8
  hold margin 0.029 ns
  cells overlapped by new or sized cells, left free: 119
  cells left as they were and locked with 1.0's: 2295
  nets of new or moved cells: 635, wires removed: 518, nets without wires: 682
  after, func: setup -3.887 ns, hold 0.033 ns

The main route went from 5,854 violations to 0 in 7 iterations; three
antenna rounds followed (15, 3 and 1 nets), each with a route of its own
over the whole die (679, 173 and 18 violations to 0), and the antenna
check and the router's report are empty. The stage took 7,141 s. (Its
database was replaced when the round was started again, below; its
figures here come from its summary, log and reports as read then.)

Its extraction reads -3.887 ns of func setup, against +0.126 ns at the
repair's reading and -1.369 ns before the round. The worst paths run
from the publish flags to ``u_register_file.mse_alarm`` through the
round's new and sized cells, whose nets came out routed several times
longer than their extent: ``eco_16218/Y`` spans 51 um and loads its
``sg13g2_a221oi_1`` with 0.10 pF (2.03 ns of slew), ``eco_16206/Y`` spans
134 um at 0.11 pF, ``net13380`` (``rebuffer13381/X``) spans 68 um at 0.11
pF. In R21's routed stage, where every net was routed again from a full
global route, the same kind of gate drove 0.05 pF. The likely cause,
read from these figures and not yet shown by a trial: the incremental
route takes the changed nets through the column where the ECO's cells
sit, among 1.0's wires, which the detailed router keeps fixed in its first
iterations, and the detours are the cost; the placement estimate that
the repair reads cannot see them.
Recovery also fails again (-0.58 ns from ``u_core_reset.delayed``): a
buffer of 1.0 on the reset tree, ``rebuffer13441``, now drives 0.33 pF
over a 347 um extent.

Second func round and later stages
==================================

The second func round (7_2b) started on the first round's routed database
with the same incremental route, and was stopped once the cause above
was read. A trial outside the flow took the first round's repaired
placement (its ``7_2_func.odb``), removed every signal wire and routed it
again from a full global route with 1.0's layer adjustments, as the
routed stage routes (6 threads). At its global route, with the parasitics
estimated from the global route, it reads::

  func setup (clk):  +0.054 ns   u_register_file.state[2] -> g_mse[0].u_mse.threshold[12]
  recovery:          +0.93 ns    u_core_reset.delayed -> calibration[238]

The worst paths are no longer the new logic's paths into
``u_register_file.mse_alarm``. The trial was stopped in its detailed
route (98 violations after five iterations) when the session ended, and
gave no routed figure. The repair stages now route every signal net again
in the same way (commit b67bb94), and the first func round was started
again with it; its figures follow.

First func round, routed in full
================================

The first func round ran again with the full route (commits 5f869d3 and
2013dd3: scripts of b67bb94, on 12 threads, and the routing allowance
stated on the round). Its repair read as in the round before, figure for
figure, since the repair's inputs had not changed; its route then removed
all 20,185 signal wires and routed again from a full global route (no
overflow, 3,106,396 um against 2,584,332 um in release 1.0's global
route), 10,227 violations at the first iteration and 0 at the twelfth,
then three antenna rounds (490 violations to 0). Router and antenna
reports are empty; the stage took 4,672 s. Its extraction reads::

  setup after the pass on 1.0's nets: 0.126 ns; cells of 1.0 sized in place: 40, put back: 8
  every signal net routed again: 20185 wires removed
  after, func: setup -0.756 ns, hold -0.062 ns

against -3.887 ns with the incremental route and +0.054 ns at the
trial's global route. The worst path ends at the publish gate of
``g_mse[3].u_mse.g_track[0]``, whose enable ``_14708_`` (a
``sg13g2_nor3_1`` of 1.0) drives 0.13 pF over three pins 291 um apart
in 1.95 ns; next come the new paths from the publish flags into
``u_register_file.mse_alarm`` (-0.38 to -0.04 ns), each through
``sg13g2_a221oi_1`` cells of the patch driving nets of 90 to 195 um, and
``_16311_`` of 1.0 (``sg13g2_nor4_1``, 1.68 ns) into
``acknowledge_data[13]`` (-0.11 ns). Hold misses at four endpoints of
1.0, from the calibration and accumulator flops into
``u_delay_line.capture`` (-0.06 ns at slow, -0.04 ns at fast).

Routed again in full, release 1.0's nets come out longer than in 1.0 and
change from one full route to the next. Of the 6,561 nets of 1.0 above
0.01 pF in both, the capacitance against 1.0's final extraction has a
median ratio of 1.04, 1.37 at the 90th percentile and 1.92 at the 99th,
and 348 nets gained over 0.03 pF; between the routed stage's extraction
and this round's (8,419 nets, nearly the same placement) the ratios are
0.99, 1.21 and 1.61, with 169 nets over 0.03 pF. The 897 clock nets of
1.0 are routed again too: against 1.0, ratios of 0.91 at the 10th
percentile, 1.30 at the 90th and up to 4.2 (``clknet_leaf_4_clk_top``,
0.084 to 0.242 pF), which moves clock arrivals that the repair had read.
(Read with a script on the stages' SPEF, not part of the flow.)

Two faults of the stage script were found on the way and mended: make
passed the second round's routing allowance to the first through
inheritance by prerequisites (so R20 and R21 ran both rounds with
0.3 ns; it is now stated for both), and the second round's new check for
slew, capacitance and fanout stopped the stage on a crash of
``sta::max_fanout_violation_count`` (signal 11), so fanout is left out of
that check.

Second func round, routed in full
=================================

The second round (7_2b, same scripts) repaired on the first round's
routed extraction with the routing allowance of 0.3 ns. Its setup pass on
the new cells read -0.727 ns, since the worst path ran through
``_14708_``, a cell of 1.0 that the pass may not size; the buffering of
slow drivers of 1.0 after it then put ``sg13g2_buf_4`` cells beside
``_14708_`` (1.944 ns), ``_13005_`` (1.214 ns) and ``_14707_``
(1.274 ns), and four delay cells mended the hold of 1.0's capture flops::

  before: setup -0.756 ns
  before: slew and capacitance violations: 1, 0
  setup after the pass on new cells: -0.727 ns
  setup after buffering 3 slow drivers of 1.0: 0.065 ns
  nets of new or moved cells: 211, wires removed: 30, nets without wires: 250
  every signal net routed again: 20624 wires removed
  after, func: setup -0.054 ns, hold 0.041 ns

The route went from 10,452 violations to 0 in six iterations, then three
antenna rounds (260, 7 and a few to 0), clean. Seven nets were held in the
repair, their global route not reaching their pins (``RSZ-0074``), among
them ``net13255`` of ``fanout13255``. The two paths left below zero run
from ``g_mse[0].u_mse.g_track[1].publish_flag`` into
``u_register_file.mse_alarm[12]`` and ``[4]`` (-0.05 ns), through
``eco_16995`` (``sg13g2_a221oi_1`` of the patch, 0.74 ns) and
``fanout13255`` (``sg13g2_buf_1``, 0.53 ns for 0.10 pF); the next path
meets by 0.09 ns. The shift and capture stages found hold at +0.041 ns
and setup met, and repaired nothing; the final stage and GDS followed
(21:30 UTC). This layout, R21b, misses func setup by 0.054 ns.

A third func round (7_2c, commit c558c0b) repairs on the second round's
extraction, where the new cells' paths are now the worst and get the
setup pass of their own that the second round spent on ``_14708_``.

A trial of another route for the later rounds was started and stopped to
free its cores for the third round: the nets that a round changes routed
from an incremental global route with 1.0's layer adjustments, every
other net detail-routed again from the guides that the source stage's
database keeps, and the clock nets that the round left kept with their
wires. It had not passed its first detailed-route iteration, and gave no
figure.

Third func round, routed in full
================================

The third round (7_2c, commit c558c0b) repaired on the second round's
extraction. With the new cells' paths now the worst, its setup pass on
them took the reading from -0.054 to +0.085 ns, and the pass on 1.0's
nets to +0.212 ns, with no cell of 1.0 sized::

  before: setup -0.054 ns
  before: slew and capacitance violations: 3, 0
  slow-slew drivers of 1.0 buffered: 1
  setup after the pass on new cells: 0.085 ns
  setup after the pass on 1.0's nets: 0.212 ns; cells of 1.0 sized in place: 0, put back: 0
  nets of new or moved cells: 109, wires removed: 67, nets without wires: 139
  every signal net routed again: 20777 wires removed
  after, func: setup 0.063 ns, hold 0.052 ns

The route ended clean after its antenna rounds (empty router and antenna
reports; 4,801 s on 12 threads). At its extraction func setup is met for
the first time in the ECO, +0.063 ns, the worst path from
``g_mse[0].u_mse.threshold[23]`` into ``u_register_file.mse_alarm[0]``;
hold +0.052 ns. The full route lost 0.15 ns of the repair's reading
(0.212 to 0.063 ns), within the allowance of 0.3 ns. This layout is R21c.

.. figure:: img/r21c_top_1_1_eco_cells.png

   R21c: the cells that the ECO added (red) on release 1.0's top, in the
   logic column west of the partitions (``make pictures-1.1`` at commit
   c558c0b, copied from ``runs/img/top_1_1_eco_cells.png``, which stays
   R20a's; the whole layout without marks is
   ``img/r21c_top_1_1_final.png``).

Diagnostic sign-off of R21b
===========================

R21b's final database and GDS (func setup -0.054 ns) were judged by the
sign-off command as a diagnosis, with ``--only logic,layout,timing,goals``
on 3 cores (the function group ran in CI on the patched copy, the decks
were left out to save their time; not recorded, 56 minutes). Eighteen
checks passed, among them frozen (5 of 5: no cell of 1.0 moved, which
R20a failed), equivalence with the patched synthesis, the register proof
against the patched RTL, placement, routing, antenna, grid, IR and
power. Four failed::

  SIGNOFF FAIL yotei_top_1_1-func (not signed off): 18 passed; failed: slack, clocks, electrical, goals

- slack: func and mbist setup at slow, -0.054 ns, the two paths into
  ``u_register_file.mse_alarm[12]`` and ``[4]`` above; recovery, which
  R20a failed, passes.
- electrical: slew at ``u_delay_line.g_macro[0].u_sram.u_macro/A_BIST_DIN[63]``
  (0.750 ns against the macro's 0.595 ns at slow, 0.383 against 0.380 at
  fast), a net of 1.0 that the full routes made longer, and at
  ``u_register_file.u_op_gate.u_cell/GATE`` (2.61 against 2.507 ns);
  fanout 9 against 8 at ``g_mse[0].u_mse.threshold[19]`` (a new flop)
  and ``eco_split_576`` (a new split buffer of the routed stage); and
  ``rst_n`` now meets logic with no buffer between (port_buffers).
- clocks: the port registers' spread, 0.984 ns against 0.5 ns at slow in
  func, from ``g_mse[0].u_mse.threshold[19]``, clocked at 4.938 ns against
  a mean of 3.953 ns (7 of 176 registers over; 0.977 ns against 0.6 ns
  in shift and capture). The new threshold flops hang on new clock leaves
  that the routed stage put on a trunk buffer beside their parent's
  driver (the fix for R20a's recovery), which makes them late.
- goals: an error only, since the bench's throughput figure comes from
  the function group that was left out; cells added and cells moved met
  their goals (2,503 cells added against at most 2,700, none moved, 46
  of 1.0's sized in place).

Fanout, the port buffer and the clock arrivals of the new flops come from
the routed stage (7_1), which no repair round changes: the rounds keep
its clock tree and read fanout as the netlist's. They need a fix in the
routed stage's script and a new run of the whole chain.

Read from R21c's final database after the diagnosis (a script, not part
of the flow; not yet tried as a fix):

- Clocks and fanout at ``g_mse[0].u_mse.threshold[19]``: appended at the
  end of a scan chain, it now drives 1.0's scan-out buffer
  ``scan_out_buffer_0`` besides its 8 new loads, so it is a register on a
  port path, held to the port registers' mean clock arrival, and its net
  is held in the repair rounds (it reaches a cell of 1.0), so that
  ``repair_design`` leaves its fanout of 9. The other chains' new tail
  flops drive their scan outputs in the same way.
- ``eco_split_576``: a split buffer of the routed stage on a reset net of
  1.0, driving one flop of 1.0 (``bist_address[2]``) and eight new reset
  tree buffers.
- ``rst_n``: the cone of a new register holds a copy of the core reset's
  test bypass, ``eco_14091`` (``sg13g2_nand2_1``, inputs ``scan_mode``
  and the port net ``rst_n``), feeding ``eco_14092`` and on into the new
  logic. The patched synthesis folded the bypass into that logic, so the
  cone found no net of 1.0 to stop at and reached the port, ahead of
  1.0's input buffer ``input1188``.

Diagnostic sign-off of R21c
===========================

R21c's final database and GDS were judged by a whole run of the sign-off
command in the functional power case, as a diagnosis (``-j 13``, not
recorded, output in ``build/signoff/diag_r21c``). Slack passed, all 78
items: setup, hold, recovery, removal and gating in every mode at every
corner. So did frozen (no cell of 1.0 moved), equivalence, the register
proof, bench, gate-level simulation, coverage, mutants, LVS, routing,
grid, IR, power, DRC and the goals (2,545 cells added against at most
2,700, none moved, 46 of 1.0's sized in place; 550.1 MS/s). The verdict::

  SIGNOFF FAIL yotei_top_1_1-func (not signed off): 29 passed; failed: clocks, electrical, record; not applicable: rebuilt, faults

The record check errs only because no row of the 1.1 top is recorded
yet. Two checks failed, from the causes read above:

- electrical: fanout 9 at ``g_mse[0].u_mse.threshold[19]`` and
  ``eco_split_576``; slew at ``u_delay_line.g_macro[0].u_sram.u_macro/A_BIST_DIN[63]``
  (0.738 ns against the macro's 0.595 ns at slow); capacitance at
  ``place9900/X`` (304.4 fF against 300 fF), a buffer of 1.0 whose net the
  full routes made longer; and ``rst_n`` without a port buffer.
- clocks: the port registers' spread, 0.963 ns against 0.5 ns at slow in
  func, from ``g_mse[0].u_mse.threshold[19]`` (4.852 ns against a mean of
  3.889 ns).

What is left
============

- R21c passes slack at sign-off; its clocks and electrical failures come
  from the routed stage and the full routes (above).
- The routed stage's faults that R21b's diagnosis shows and no repair
  round mends: a new flop and a split buffer over the fanout limit, the
  new threshold flops' clock arrivals (late by about 1 ns against the
  port registers' mean), and ``rst_n`` without a port buffer, each with
  the cause read above. Each needs a fix in the routed stage's script or
  the cone copy, and a new run of the whole chain (about 6.5 hours on
  this machine: the routed stage, three func rounds routed in full, the
  checks and the final stage).
- Each round routed in full moves 1.0's nets and clock nets again. A
  trial of the third round (on R21b's database, 12 threads, outside the
  flow) routed only the nets the repair touched, from an incremental
  global route given 1.0's layer adjustments first: 1,501 violations at
  the first iteration (5,854 without the adjustments) and 0 at the sixth,
  about 30 minutes in all against 80, and its extraction reads func setup
  +0.004 ns and hold +0.040 ns (the full route: +0.063 and +0.052 ns, from
  the same repair reading of +0.212 ns). 1.0's nets keep their wires
  there; which route the rounds take is still to be chosen.
- Known weakness, not yet mended: ``buffer_slow_start_drivers`` marks a
  driver as done by its net's name, which a buffer put in changes.
- The chain from one commit: R21's routed stage ran with 240dc71, the
  func rounds with c558c0b, whose routed-stage inputs are those of
  240dc71.
- The 1.1 sign-off in both power cases with ``--record``, the own checks,
  the hand-off views and the worst-path table wait for a layout that
  passes.
