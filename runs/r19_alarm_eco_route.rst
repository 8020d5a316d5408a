=================================================
R19: release 1.1 alarm ECO, routed but not timed
=================================================

Run R19 took the alarm ECO of R18 through detailed routing on release
1.0's final top (``make alarm-eco``, then ``make alarm-gds``, commit
3ce1587). The stage now routes clean, but the new cells were spread too
far to meet timing, and the first repair stage stopped on a resizer error.
Release 1.1 is still not built: no final views, GDS, sign-off, own checks
or hand-off views exist for it.

Routing the ECO
===============

R18 routed only the touched nets from an incremental global route that had
none of release 1.0's layer adjustments, and stopped at 7,122 violations.
This pass routes every signal net again from a new global route with 1.0's
adjustments, and keeps the placement and the power grid. Each placement was
judged at global route before the detailed router ran.

.. list-table::
   :header-rows: 1

   * - placement of the new cells
     - global route
     - outcome
   * - at the mean of their connections, then legalized (R18's)
     - overflow still there after 50 extra iterations, then the
       non-default rule of ``clknet_0_g_mse[0].u_mse.g_track[0].publish_clk``
       dropped (GRT-0273) and a second round started
     - stopped
   * - ``global_placement -incremental``
     - the placer found every cell placed and did nothing (GPL-0156)
     - stopped
   * - spread from the mean points at a density of 0.65
     - no overflow after 5 extra iterations, 3,507,552 um
     - stopped: too long
   * - spread from the mean points at 0.8
     - no overflow after 4 extra iterations, 3,256,214 um
     - routed, this record
   * - at the mean points, legalized with 2 sites of padding each side
       (trial, not routed)
     - no overflow after 38 extra iterations, 3,947,464 um
     - detours
   * - the same with 4 sites (trial)
     - overflow still there at iteration 43
     - stopped

Release 1.0's own global route reads 2,584,332 um, with 8 extra iterations.
The picture of R18's placement showed why the mean points fail: every new
cell lands in the MSE monitors' part of the logic column, whose rows were
already placed at 1.0's density of 0.65, and padding only moves the
crowding into the wires.

The routed stage added 1,609 cells before antenna repair: the 1,479 cone
cells, the 17 splices, 37 clock leaf buffers and 76 reset and scan-enable
tree buffers. No gate was swept. The new flops went to the ends of the
eight chains, 10 on seven of them and 9 on chain 7. The detailed router
converged like 1.0's own route, and three rounds of antenna repair added
518 diodes::

  [INFO DRT-0199]   Number of violations = 9368.
  [INFO DRT-0199]   Number of violations = 2608.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 384 antenna violations.
  [INFO GRT-0015] Inserted 504 diodes.
  [INFO DRT-0199]   Number of violations = 5733.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The final antenna check and the router's marker report are empty. The
stage took 8,297 s on 8 threads, most of it in the three detailed routes.

Timing after routing
====================

The stage's own extraction, timed as the func repair times it (both
corners, scan controls at 0), reads a worst setup slack of -8.117 ns and 35
failing endpoints in the report of the worst 20 a group. Two causes were
found in the paths.

The spreading left new cells far from their fan-in. The placer's last
iterations took the overflow from 0.57 to 0.09 in 16 steps and moved cells
up to 1,399 um from their start points. On the worst path, into
``g_mse[0].u_mse.threshold[20]``, an ``sg13g2_inv_1`` drives 0.193 pF and
the slews reach 1.6 ns::

     2    0.053    1.295    1.751   13.782 ^ eco_17372/Y (sg13g2_o21ai_1)
     2    0.193    1.179    1.542   15.324 v eco_17373/Y (sg13g2_inv_1)
     1    0.086    1.625    1.002   18.442 v eco_17555/Y (sg13g2_o21ai_1)
                                    -8.117   slack (VIOLATED)

The reset tree took the new flops through chained buffers: a new tree
buffer was hung on the nearest tree net, which was often another new one,
so ``mse_alarm[8]`` sits behind five of them and misses recovery by
0.182 ns. The extra loads also slowed 1.0's own reset tree, and flops of
1.0 such as ``calibration[46]`` now miss recovery by up to 0.118 ns.

Repair in func
==============

The func repair stage stopped in its first command::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_mse\[1\].u_mse.g_track\[2\].u_publish_gate.u_cell/GATE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net g_mse\[1\].u_mse.g_track\[2\].u_publish_gate.enable

The stage marks every cell of release 1.0 don't-touch, so that only new
cells are sized, and the resizer stops with an error where it would buffer
a net in front of such a cell. The net is long because its new load, a
publish flag, was among the cells spread far.

A second attempt left 1.0's cells locked but not don't-touch (a scratch
change of the repair script, not kept). Slew and fanout repair inserted
190 buffers and sized 18 cells, and setup repair took the worst slack from
-5.623 to -2.648 ns by sizing 380 cells up, with 45 endpoints still
failing. Legalization then failed (DPL-0033), since sized-up cells of 1.0
are locked and now overlap their neighbours. Release 1.0's cells must stay
don't-touch, so the resizer's error has to be avoided in another way.

Trials at global route
======================

Each trial ran the ECO stage to its global route with the routed estimate
(``estimate_parasitics -global_routing``), in a scratch copy of the stage
script that also hangs new tree buffers only on nets of 1.0's trees.

.. list-table::
   :header-rows: 1

   * - placement and repair before routing
     - wire length (um)
     - worst setup (ns)
     - TNS (ns)
   * - spread at 0.8 (R19's)
     - 3,260,138
     - -9.029
     - -773.80
   * - spread at 0.8, placer stopped at an overflow of 0.3
     - 3,037,888
     - -6.542
     - -310.01
   * - spread at 0.9
     - 3,405,492
     - -12.100
     - -1,044.95
   * - 0.8 stopped at 0.3, then slew and setup repair at placement with
       1.0's cells don't-touch
     - not read
     - -1.015 (-0.523 at placement)
     - not read
   * - the same, with the nets that 1.0's cells load beside new cells held
     - not read
     - -4.465
     - not read
   * - the same, with every net that has a pin of 1.0 held, and setup
       repair without cloning and pin swaps
     - 3,052,152
     - -2.862 (-1.979 at placement)
     - not read
   * - the same with pin swaps allowed, and far new loads of 1.0's nets
       (over 50 um from the driver) behind a buffer of their own beside it
       (575 nets)
     - not read
     - -0.499 (-0.107 at placement)
     - -6.10

The first repair trial stopped early on RSZ-3006, at
``g_mse[3].u_mse.g_track[3].u_publish_gate.enable`` and at
``g_mse[0].u_mse.window[2]``, so its figure is that of a partial
repair. Holding only the nets that 1.0's cells load beside new cells was
not enough: the placed estimate made the slew repair rebuild a net of 1.0
alone (``u_delay_line.g_macro[0].u_sram.read_data[52]``, RSZ-3006), and setup repair stopped when a pin swap connected a new cell
to a held net (ODB-0373). With every net of 1.0 held and those moves off,
both repairs ran to their end, and the worst path left is 1.0's own, into
the publish gate of ``g_mse[2].u_mse.g_track[1]``, whose enable net now
also reaches a publish flag spread far away (-2.86 ns). Splitting such
loads off behind a buffer took the worst slack at global route to
-0.499 ns, on a new path into ``u_register_file.mse_alarm[10]``, which the
func repair after routing may size. The split adds 575 buffers to the
1,579 cells that the stage adds before it (with 24 clock leaf buffers and
59 tree buffers, against 37 and 76 in R19), and the repair before routing
adds more.

The placer's timing mode crashed (signal 11 in the resizer's rebuffering,
called from its first timing-driven iteration) and would have sized start
cells, so it was not used. Every spread ends with the same sudden step in
the placer's last 16 iterations, which is where the far moves come from.

Next pass
=========

The stage script after this record carries every fix the trials justify:
the spread stops at an overflow of 0.3, new tree buffers hang only on nets
of 1.0's trees, far new loads of 1.0's nets get a buffer of their own
beside the driver, slew and setup are repaired before routing with every
net of 1.0 held (``flow/alarm/start_cells.tcl``) and without cloning, as
in the last trial, and antennas are mended
on the global route as in 1.0's own route stage. The repair stages hold
the nets that 1.0's cells load beside new cells, and repair setup without
cloning and pin swaps. The cells added will pass the goal of 1,900 once
the diodes and the repair buffers count (1,609 and 518 diodes before
repair in R19): the estimate needs their share, with the reason, or the
ECO fewer cells.

Not run
=======

Repair in func, shift and capture; final views and GDS of the ECO top;
its layout picture (``make pictures-1.1`` reads the GDS); its sign-off in
both power cases; the own checks on it; the hand-off views of release 1.1.
