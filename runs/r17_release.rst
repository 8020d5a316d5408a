==============================================
R17 Release 1.0: clean rebuild and release runs
==============================================

Run R17 rebuilt both levels from a fresh clone of the repository into an
empty build folder, with the layout targets of ``make signoff``
(``build/yotei_eq/6_final.gds`` and ``build/yotei_top/6_final.gds``, three
jobs), and then ran ``make release`` in a second clone at commit d1b33fe
on the same build folder. ``make release`` is ``make signoff`` with the
release bars, under which an open item fails: both levels in both power
cases, then the project's own checks on the final databases.

Rebuild
=======

The first attempt, at commit b20e80c, stopped in the partition's final
stage, which opened ``5_6_capture_eco.odb``. Make passes a target's
settings on to its prerequisites, so the partition's stages, built here
in the same make as the top's, could take over the top's settings: its
final-stage source, which stopped the stage, and its router iteration
limit. In run R16 the partition had been built on its own, so this went
unseen. Commit d75ff83 passes
both settings to the top's recipes instead (a first fix with private
target settings, 76d90a1, left the top's stages without any, since make
4.4 exports no private setting). The stages already built were kept,
since a stage is redone only when its inputs' content changes.

.. list-table::
   :header-rows: 1

   * - level
     - stage time
     - result against run R16
   * - ``yotei_eq``
     - 39 minutes (detailed route 28 minutes)
     - every stage database equal byte for byte, except the global-route
       database (68 bytes apart, with equal reports and an equal detailed
       route); GDS and SPEF differ only in their time stamps
   * - ``yotei_top``
     - 103 minutes (detailed route 60 minutes, functional ECO 24 minutes)
     - every stage database, the final netlist and DEF equal byte for
       byte; GDS and SPEF differ only in their time stamps

So the release's layouts are run R16's, and every layout figure of R16
stands for R17. The bench was extended in commit d1b33fe (below), which
changes no file that a stage reads.

Release sign-off
================

``make -j6 release`` ran in a second clone at commit d1b33fe, on the
build folder of the rebuild. It found every layout up to date and ran both levels in both
power cases with ``--release``, the top's after the partition's, and the
own checks beside them (21 minutes for the partition's runs, 39 for the
top's, 60 minutes in all)::

   SIGNOFF PASS yotei_eq-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yotei_eq-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yotei_top-func: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS yotei_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

Every run's record check compared its figures with R16's record and
passed, and the top's levels check found the partition's run of the same
case passing. The figures are R16's to the last digit of the record, so
the table of R16 stands:

.. list-table::
   :header-rows: 1

   * - figure
     - ``yotei_eq``
     - ``yotei_top``
   * - setup, hold (worst mode and corner)
     - +0.150 ns, +0.026 ns
     - +0.147 ns, +0.025 ns
   * - power, functional and shift
     - 52.56 mW, 24.36 mW
     - 243.43 mW, 123.66 mW
   * - static IR drop, functional and shift
     - 0.049%, 0.030%
     - 0.689%, 0.375%
   * - port skew, clock slew
     - 0.084 ns, 94 ps
     - 0.293 ns, 60 ps
   * - line and branch coverage
     - 99.3%, 98.3%
     - 98.5%, 98.0% (R16: 98.1%, 97.6%)
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - DRC, LVS, routing, antenna
     - pass
     - pass; DRC 24 minutes, LVS 21 minutes

At a release, DRC leaves out the kit's extra rules for designs of over
10,000 cells, and no run checked density (see below).

Own checks
==========

The own checks ran inside ``make release`` on R17's final databases and
netlists, and every one passed with the same summary line as in R16
(run times aside)::

   floorplan_targets yotei_eq: PASS, 35 targets met
   floorplan_targets yotei_top: PASS, 142 targets met
   hold_buffers yotei_eq: PASS, 1.53% of cell area
   hold_buffers yotei_top: PASS, 1.53% of cell area
   scan_arrival yotei_top slow: PASS, closest groups 2.802 ns apart, insertion spread 0.227 ns
   scan_arrival yotei_top fast: PASS, closest groups 3.498 ns apart, insertion spread 0.094 ns
   flat_timing func slow: PASS, setup WNS 0.147 TNS 0.000, hold WNS 0.181 TNS 0.000, boundary setup 0.715 hold 0.527 ns
   flat_timing func fast: PASS, setup WNS 2.888 TNS 0.000, hold WNS 0.020 TNS 0.000, boundary setup 3.718 hold 0.136 ns
   flat_timing shift slow: PASS, setup WNS 9.583 TNS 0.000, hold WNS 0.156 TNS 0.000, boundary setup 10.310 hold 0.527 ns
   flat_timing shift fast: PASS, setup WNS 11.101 TNS 0.000, hold WNS 0.025 TNS 0.000, boundary setup 12.844 hold 0.136 ns
   shift_boundary: PASS, 960 boundary endpoints in 4 copies, 0 failures
   scan_shift yotei_top: PASS, 40 chains of 318 to 363 flops (13215 in all) shift two patterns exactly
   reset_xcheck yotei_top: PASS, 30 control outputs known in all 64 cycles after reset
   netlist_mbist yotei_top: PASS, all 14 macros pass March C- started from the register and from the test access port
   netlist_capture yotei_top: PASS, 5 captures (top, u_eq0, u_eq1, u_eq2, u_eq3) match the synthesized netlists' next state, and the stopped groups hold

The self-tests of the final-netlist runs failed on their bad inputs with
exactly the expected messages: a missing netlist for MBIST and for
capture, stuck bits in one macro's model, and netlists with capture
faults planted.

After the release runs, an own check was added for the one gap that
sign-off's notes left at the top: ``antenna: not checked, for want of
ANTENNAGATEAREA in the LEF: the inputs of yotei_eq``. ``make
checks-partition-antenna`` reads, in the partition's final database, the
gate area on each input's net (every input also carries an antenna diode,
which is given no credit), writes a copy of the abstract with those areas,
and runs OpenROAD's antenna check on the top's final DEF with it. On R17's
databases (12 seconds)::

   partition_antenna yotei_top: PASS, 256 partition input pins, worst cumulative area ratio 123.02 of 200 (u_eq2/in_data[5]), 61.5% of the limit, no credit for the partition's diodes

With every gate area a thousand times smaller it fails, as its self-test
requires: 107 net violations and 239 ratios over their limits.

Hand-off views
==============

``make handoff HANDOFF_RUN=R17`` in the second clone wrote both levels'
views at commit d1b33fe with clean manifests, and ``make
handoff-sdc-check`` passed::

   handoff_sdc: PASS, worst slack and every port's slack agree within 0.1 ps in 16 mode and corner pairs (worst slack apart by 0.034 ps at most)

Of the 23 files a level, 19 have the same SHA-256 as R16's views. The GDS
and the three SPEF files differ only in their time stamps: KLayout's
layout compare finds both GDS files equal to R16's, and each SPEF differs
in its ``*DATE`` line alone.

Mutants
=======

The bench of commit d1b33fe adds three checks for R16's survivors: the
weight saturation of every track against a slot-by-slot model of the
update arithmetic (``converge`` run), a walk over every bit of each
partition's weight address with distinct data (``window`` run), and the
March element order of each partition, read from MBIST runs cut by reset
at 512, 1024, 1536 and 2048 cycles (``mbist`` run). No new run was added,
since sign-off takes at most 12 runs of a bench, and the figures that the
existing runs print are unchanged. Each check was seen to fail on a bad
design. The element-order check reads ``partition 0: March element 2 at
word 127, 512 cycles after element 1 at word 128`` on the MBIST state
mutant, and the saturation check reads ``saturation at TARGET 16 and
LMS_SHIFT 2, track 1 weight 5: read of 034 returned 000007ff, expected
000007e9`` with the bound moved to 2045.

.. list-table::
   :header-rows: 1

   * - draw
     - R16
     - R17
   * - partition, all logic
     - 29 of 30
     - 29 of 30
   * - partition, control
     - 17 of 20
     - 18 of 20
   * - top, all logic
     - 29 of 30
     - 29 of 30
   * - top, control
     - 20 of 20
     - 20 of 20

Four mutants survive, and none of them can be caught by a better test of
the kind the bench runs:

* partition, all logic: ``u_coeff.g_update[5].difference[7]`` stuck at 1
  in ``difference > 2047`` (``rtl/eq/yotei_eq_coeff.sv``, line 140). The
  mutant is equivalent: only bits 11 and 12 of the 13-bit difference
  decide the compare, which an exhaustive check of all 8,192 values
  confirms. (R16's record called index 5 track 5; it is weight 5 of the
  word, row 1, tap 0.)
* top, all logic: bit 5 of ``12 * weight_tap_held`` inverted in
  ``u_eq1``'s weight read (line 270). The inverted bit moves the
  part-select past the 120-bit word, and Verilator, which runs the
  mutants, drops that bit of the index, so every read still returns the
  right weight; Icarus returns unknowns. An address fault that changes a
  real bit is caught by the new address walk.
* partition, control: ``u_reorder.slot_valid`` never reset
  (``rtl/eq/yotei_eq_reorder.sv``, line 134). The register follows
  ``dispatch_active``, which is reset, so it differs only until the first
  clock edge in reset, while everything it feeds is held in reset.
* partition, control: the condition of the parameter writes inverted for
  ``ki_shift`` (``rtl/eq/yotei_eq_cfg.sv``, line 58). The top writes the
  loop's integral shift and then leaves the address and data on the bus,
  so the mutant takes the same value once the request has ended, a cycle
  or more later. The specification does not
  fix the cycle in which a loop-gain write takes effect in the
  partitions, so a bench written from it cannot see the difference.

Line and branch coverage of the top's bench rose to 98.5% and 98.0%, with both
saturation branches of the weight update now covered.

Not run
=======

Density trial
=============

Sign-off does not check density (``drc: density was not checked``), so
the partition's final GDS was run through the kit's density deck, with
and without the kit's filler script, outside the flow and on copies. The
kit's filler fills only inside a seal ring (EdgeSeal, 39/0), which a block
has none of, so a temporary frame around the cell's bounding box was drawn
before the fill and removed after it::

   export PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
   KIT_DRC=$KLAYOUT_PATH/tech/drc KIT_SCRIPTS=$KLAYOUT_PATH/tech/scripts
   $PYTHON_EXE $KIT_DRC/run_drc.py --path=eq.gds --topcell=yotei_eq --density_only --density_thr=3
   # eq_framed.gds: a 39/0 ring around the top cell's bounding box, drawn with klayout.db
   klayout -n sg13g2 -zz -r $KIT_SCRIPTS/filler.py -rd output_file=eq_filled_framed.gds eq_framed.gds
   # eq_filled.gds: the same with layer 39/0 deleted again
   $PYTHON_EXE $KIT_DRC/run_drc.py --path=eq_filled.gds --topcell=yotei_eq --mp=3 --density_thr=1

.. list-table::
   :header-rows: 1

   * - layer
     - minimum
     - without fill
     - with the kit's fill
   * - Metal1
     - 35%
     - 39.3%
     - 40.7%
   * - Metal2
     - 35%
     - 12.9%
     - 18.1%
   * - Metal3
     - 35%
     - 16.2%
     - 19.9%
   * - Metal4
     - 35%
     - 13.1%
     - 20.1%
   * - Metal5
     - 35%
     - 4.1%
     - 19.0%
   * - TopMetal1
     - 25%
     - 14.3%
     - 14.7%
   * - TopMetal2
     - 25%
     - 0.0%
     - 47.4%

The kit's fill squares, spaced and kept clear of metal as its script
fixes them, do not fit between the routed wires, so Metal2 to Metal5 stay
below the minimum in every 800 um window of the partition. With fill, the
full deck (main and extra rules, 55 minutes on three workers) found no
fill spacing fault and nothing in the block's own layout; besides the
density rules it flagged 2,304 off-grid Metal1 pin shapes inside the
kit's SRAM cell RM_IHPSG13_1P_BLDRV, which sign-off treats as a black box.
The fill also went into the SRAM macros (Metal4 and above), since neither
the block nor the kit's SRAM carries a no-fill marker. The top's density
run was stopped unfinished after 28 minutes.

Two more attempts filled the partition's final database with OpenROAD's
``density_fill`` on a copy (15 seconds), streamed it with the flow's GDS
command and read it with the same density deck. The first used the
platform's fill rules (``$FLOW_HOME/platforms/ihp-sg13g2/fill.json``:
2 x 5 um shapes, 1.2 um apart and 1.0 um from other metal). The second
used a copy of them in which Metal2 to Metal5 take 5 x 2 um and 2 x 2 um
shapes, 0.6 um apart and 0.6 um from other metal, within the kit's fill
rules of 0.42 um to metal, 5 um width at most and 4 um2 area at least.

.. list-table::
   :header-rows: 1

   * - layer
     - minimum
     - kit's filler
     - platform rules
     - 2 um shapes, 0.6 um apart
   * - Metal2
     - 35%
     - 18.1%
     - 18.5%
     - 27.0%
   * - Metal3
     - 35%
     - 19.9%
     - 21.8%
     - 28.0%
   * - Metal4
     - 35%
     - 20.1%
     - 25.1%
     - 38.0%
   * - Metal5
     - 35%
     - 19.0%
     - 27.5%
     - 45.9%
   * - TopMetal1
     - 25%
     - 14.7%
     - 14.3%
     - 14.3%
   * - TopMetal2
     - 25%
     - 47.4%
     - 46.8%
     - 46.8%

The best of the three still leaves Metal2, Metal3 and TopMetal1 short.
Metal2 and Metal3 carry most of the signal routing, between whose wires
few free spots take a 2 x 2 um shape with 0.6 um to spare, and TopMetal1's
fill
keeps 4.9 um from the partition's supply straps, which stand 12.8 um
apart, so none fits. Only the density deck ran on the last two fills, not
the full deck. Density fill stays open for release 1.0. Closing it needs
fill in the database before the final extraction, shapes and clearances
chosen per layer against the kit's fill rules, and the density rules in
sign-off.

Not run
=======

* Density fill in the flow, and the kit's density rules at sign-off
  (above).
* The kit's extra DRC rules at sign-off, which a release of over 10,000
  cells leaves out; they ran on the filled partition in the trial only.
* A sign-off with ``--record``: the release compares its figures with
  R16's record, and a release cannot write one.
