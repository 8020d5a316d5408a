=====================================================
R18: release 1.1 alarm ECO, first pass on 1.0's top
=====================================================

Run R18 took the MSE alarm from its RTL patch to the ECO stage on release
1.0's final top (``make alarm-eco``, commit ae5b55e). It reached detailed
routing of the touched nets and was stopped there, unconverged, so nothing
after it ran: no repair stage, no final views, no sign-off and no own check
of the ECO top. Release 1.1 is therefore not built.

Patched synthesis and cones
===========================

The patch was synthesized with the top's own script. Against release 1.0's
synthesis it adds the 79 registers the plan expects (16 limit bits, 31
threshold bits, 16 alarm bits and 16 publish flags), and every register of
1.0 is still there under its name. The cone extraction cuts at 1.0's RTL
names and leaves ABC's buffers out.

.. list-table::
   :header-rows: 1

   * - patch variant
     - logic cells in the cones
     - note
   * - threshold as ((L + 1) << W) - 1, compare with ``>``
     - about 1,610
     - two adders in the threshold (526 cells with buffers)
   * - threshold as L << W with W ones below it, bit-serial compare loop
     - 1,634
     - no gain from the loop
   * - threshold as L << W with W ones below it, compare with ``>``
     - 1,400
     - kept (``cones.rpt``)

The kept variant adds 1,479 cells from the cones (79 flops, 1,400 logic)
and 17 splice gates at the changed registers, with 550 nets of release 1.0
as cut points. The plan estimated 400 to 700 cells. That estimate is
corrected here from the first synthesis to about 1,500 cells, with a goal
of at most 1,900 for the ECO's additions in all. The hand estimate had no
room for the select of the published sum (31 bits of a 4-to-1 select in
each of four lanes, about three cells a bit, 372 cells), and it took the
31-bit compare at about two cells a bit where the script's mapping gives
about 200 a lane.

ECO stage
=========

The first attempt swept 167 cells as dead gates. They were the clock
tree's dummy loads (``clkload*``), whose outputs drive nothing by design.
The sweep now keeps every cell that drove nothing before the edits.

In the second attempt the stage removed 142,351 filler cells, placed 1,527
new cells (the cones, the splices and 31 clock leaf and tree buffers) with
every start cell locked, and found 2,156 nets to route::

  total displacement      83383.1 u
  average displacement        4.2 u
  max displacement          158.7 u
  alarm ECO: 1527 new cells, 2156 nets to route
  [INFO DPL-0001] Placed 140683 filler instances.

The incremental global route took about 20 minutes on one thread and
turned off the non-default rule on five clock nets of the MSE monitors
(GRT-0273). The detailed router then started from 23,007 violations::

  [INFO DRT-0199]   Number of violations = 23007.
  [INFO DRT-0199]   Number of violations = 15616.
  [INFO DRT-0199]   Number of violations = 15393.
  [INFO DRT-0199]   Number of violations = 10259.
  [INFO DRT-0199]   Number of violations = 8400.
  [INFO DRT-0199]   Number of violations = 7122.

Release 1.0's functional ECO stage routed 7 nets again and started from
736 violations, ending with none. The run was stopped after the sixth
iteration, at about 20 minutes an iteration, because it would not have
ended within the session.

Cause and next step
===================

The cause is not found yet, because the router's marker report is written
only at the end. Three causes fit what was seen, and the next pass must
tell them apart from the markers of a short run (``-droute_end_iter 1``):

- the five clock nets whose non-default rule was dropped now meet wires
  routed with it;
- new cells legalized up to 158.7 um from their start point sit in dense
  rows, where pin access fails;
- the touched set is wider than the ECO needs: every old net with a new
  load is routed again, the reset and scan-enable roots among them.

Not run
=======

Repair in func, shift and capture; extraction; final views and GDS of the
ECO top; its sign-off in both power cases; the own checks on it; the
hand-off views of release 1.1.
