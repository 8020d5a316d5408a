==========================================
R21: release 1.1 alarm ECO, second pass
==========================================

Run R21 rebuilt the alarm ECO from release 1.0's final top with every fix
that R20 called for (``make alarm-gds``), on 8 threads. Its repair script
changed during the run, for a cause read in the run's own first func round,
which was stopped in its detailed route and started again with the
change. The routed stage (7_1) ran with the scripts of commit 240dc71, the
func round (7_2) with those of 217d856, after four more changes to the
repair script read in the round's own starts (below); no input of the
routed stage changed between the two.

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
``u_register_file.mse_alarm``. Its detailed route and extraction had not
ended at the time of this record. The repair stages now route every
signal net again in the same way (commit b67bb94), so the first func round
was started again with it; that run had not ended at the time of this
record, and its figures are not part of it.

What is left
============

- The first func round routed in full (commit b67bb94): its extraction,
  to confirm the trial's global-route figure, then the second round only
  if it misses. Each round routed in full costs a detailed route of the
  whole top (the routed stage's took 10 iterations and most of its
  5,950 s).
- The rest of the chain, the final stage and GDS, and the sign-off of
  R21's layout in both power cases with ``--record``.
- Known weakness, not yet mended: ``buffer_slow_start_drivers`` marks a
  driver as done by its net's name, which a buffer put in changes. With
  the estimate the driver no longer reads slow after its buffer, so the
  repeat of R21's first try is not expected, but the check itself is not
  fixed.
- A rebuild of the chain from one commit: R21's routed stage ran with
  240dc71, whose inputs are those of b67bb94.
