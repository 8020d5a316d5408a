==========================================================
R12 Top third pass to GDS, first whole sign-off of the top
==========================================================

The top was rebuilt from its floorplan on the partition views of R09's
second ECO (the partition of R11), routed, repaired by the ECO stage and
written to GDS, and the ``signoff`` command ran in full on it in both power
cases. Both partition runs were repeated without ``--record`` on the same
partition database. The flow and checks are those of commit 1be6032: the
flow of 066df83 with the one change below (the run had the same setting
before its comment was written), and the own checks with that commit's
fixes.

What changed
============

- TopMetal1 tracks at a 3.28 um pitch in place of the kit's 2.28 um. The
  layer's wires are 1.64 um wide at 1.64 um spacing, so no two neighbouring
  tracks of the kit's pitch can carry a wire at once: the global router
  counted half as many tracks again as the detailed router could use over
  the delay-line macros, where TopMetal1 is the only vertical layer, and
  the detailed router's last 32 markers of R10 were where it turned the
  wrong way on Metal5 across the macro grid's straps.

A trial in the same session kept the kit's pitch and cut the macro grid
over the delay-line macros to three Metal5 straps a macro. Its detailed
router still had 43 markers after 40 iterations, now signal-to-signal
spacing and shorts (30 on TopMetal1, 12 on Metal5, one cut), and the run
was stopped in its antenna round after 2 h 40 min. The grid change was
dropped; the pitch is the cause.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - run time (s)
   * - clock tree
     - -0.10 ns (estimated, placement parasitics)
     - 416
   * - shift hold
     - worst hold in shift +0.100 ns at both corners (estimated)
     - 39
   * - global route and repair
     - no overflow; -9.81 ns before repair and -2.59 ns after it
       (estimated): with a third fewer TopMetal1 tracks, nets between
       the band between the delay-line macros and the south strip take
       long ways round
     - 807
   * - detailed route
     - 0 markers after 6 iterations (8,883 in the first), no antenna
       violation left
     - 4,590
   * - ECO
     - extracted: setup -2.031 ns and hold +0.002 ns before, +0.031 ns and
       +0.021 ns after; 36 cells upsized, 4 hold buffers, the whole level
       routed again (18,061 nets) to 0 markers
     - 3,595
   * - final and GDS
     - hold buffers 4.2% of the top's cell area
     - 74

The console figures of global route come from the run itself; the trial
run later overwrote the logs of the stages up to global route in the build
folder. The ECO and final reports are this run's
(``build/yotei_top/5_4_eco.summary.rpt``, ``6_final.summary.rpt``).

The worst ECO path before repair ran from ``lane_bin[11]`` to
``u_eq1/in_bin[5]``: its buffer ``place9573`` (sg13g2_buf_1) drove a
4.39 mm route for a 685 um span, 0.98 pF at 6.1 ns slew. The route follows
the global router's guides, which go north beside the upper macro and back
south through the 57 um gap between the macros and ``u_eq0``. The ECO
upsized the driver; the net keeps its length (``wire10545/A`` at 3.22 ns
slew at sign-off).

Partition sign-off, repeated
============================

Both partition runs, repeated without ``--record`` on the partition of
R09, read SIGNOFF OPEN: 26 checks pass, and rtl, slack and electrical are
open on their pending rows with the figures of R11 (setup -0.19168 ns,
hold +0.011 ns, 53.6 mW functional and 25.1 mW shift). The top's sign-off
takes these runs as the partition's.

Top sign-off
============

.. list-table::
   :header-rows: 1

   * - check
     - functional case
     - shift case
   * - lock, design, size, structure, equiv, rtl, bench, coverage,
       mutants, gatesim, placement, antenna, macros, power, parasitics,
       corners, constrained, exceptions, sdc, goals
     - pass
     - pass
   * - levels, record
     - open: the partition's own run reads OPEN; no recorded row yet
     - the same
   * - crossings, grid, lvs
     - pass (failed only on their stale pending rows, now removed)
     - the same
   * - slack
     - open: setup met in every mode and corner; hold -0.812 ns in shift
       and capture (slow) at seven partition scan inputs, the worst
       ``u_eq0/scan_in[7]``, and -0.042 ns at ``det_data[21]`` (func and
       mbist, fast)
     - the same
   * - electrical
     - open: ``wire10545/A`` at 3.22 ns slew (limit 2.51), the upper
       delay-line macro's A_DOUT[23] to [27] at up to 82.4 fF (limit 64)
     - the same
   * - ir
     - open: 2.06% on VSS as run, 3.79% with the partitions at their
       functional power (below); limit 1%
     - open: 1.93% on VSS, 1.66% on VDD
   * - clocks
     - open: 734 ps slew at four register-file flops at the typical corner
       (limit 150), port skew 0.86 ns at ``cfg_rdata_q[17]`` (limit 0.5 in
       func, 0.6 in shift), the same clock leaf
     - the same

The hold misses in shift come from the ECO stage: it repairs against the
functional constraints, in which the partitions' scan inputs are timed for
setup against clk (the partition's view cannot see that its scan enable is
low), and its setup repair sped up the paths that the shift stage had
padded. At the slow corner every partition scan input had 0.77 to 0.95 ns
between its functional setup slack and its shift hold slack, in delays
of the slow corner. A trial stage after the ECO (below) showed that the
corners leave no such window.

Figures: power 133.1 mW functional and 126.5 mW shift, cell area
366,854 um2 of the top's own cells, die 7,195,430 um2, 2,053 mm of wire,
86,803 cells at all levels, clock latency 3.61 ns mean and 1.22 ns of skew
at the top's registers (``build/signoff/yotei_top-func/report.json``).

The top's functional power run took each partition at 25.08 mW, the
partition's shift-case figure, for its 53.6 mW in the functional case,
since two partition runs lay under ``build/signoff``; the top's
configuration now names the partition run of the same case. A partial
rerun of power and IR alone (``--only power,ir``) on the same database
then read 247.4 mW and a static drop of 3.79% on VSS and 3.26% on VDD
(limit 1%), worst at ``u_eq1``. In the shift case the drop is 1.93% and
1.66%. The five TopMetal2 taps on the north edge reach the lower row over
about 2 mm of TopMetal1.

Own checks on the final databases
=================================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan targets
     - pass at both levels (35 and 110 targets)
   * - hold-buffer share
     - partition 1.62%, top 4.16%: pass
   * - scan-group arrivals (each corner's extraction)
     - slow: groups at least 2.580 ns apart, insertion spread 0.219 ns;
       fast: 3.277 ns and 0.137 ns: pass
   * - scan shift through all 40 chains
     - pass, 13,182 flops, two patterns loaded and unloaded exactly
   * - four-state reset check
     - pass, 30 control outputs known in all 64 cycles
   * - flat timing, func slow
     - fail: setup -0.182 ns (17 endpoints, TNS -1.386 ns): the
       partition's own miss at its accumulator, and -0.037 ns at the
       boundary on a scan path, ``scan_in[20]`` to
       ``u_eq1/out_data[7]``'s scan input; hold +0.129 ns
   * - flat timing, shift slow, func fast, shift fast
     - pass (hold +0.139, +0.015, +0.023 ns)
   * - shift boundary proof
     - pass, 960 boundary endpoints in four copies

The first run of the flat timing read the nominal extraction at the slow
corner as well, and the scan-arrival check the nominal one at both: the
slow setup read 0.104 ns, 0.30 ns better than sign-off reads the
partition. Both now read each corner's copy. The first run of the shift
boundary proof failed on 375 diode pins (``input_diode_*``,
``output_diode_*``, ``ANTENNA_*``), which carry nothing; the proof now
passes over cells without an output, and its two faulty cases still fail.

Flat timing and sign-off differ at the partitions' scan inputs in shift:
the ports' budgets follow the mean clock arrival at the group's
registers, which flat timing finds inside the partition (3.3 ns at the
slow corner) and sign-off, reading the partition as a view, does not.
Flat timing therefore sees hold met where sign-off reads -0.812 ns.
Sign-off is the judge; the flat figure is listed here as a difference of
method.

Trial: a shift ECO stage
========================

A stage after the ECO read the shift constraints alone with the ECO's
extraction, repaired slew and load with 20% margins and hold with a
0.05 ns margin (three buffers in 15 nets, 25 hold buffers), and routed
only the 82 nets of new, moved and resized cells (850 markers in the first
iteration, 0 after the antenna rounds, 4,363 s). It made the functional
setup worse, -0.84 ns at ``u_eq1/scan_in[0]``: to meet hold at the fast
corner it put three delay cells (2.3 ns at the slow corner) where
functional setup at the slow corner had 0.65 ns to spare, and the slew at
``wire10545/A`` stayed at 3.22 ns. The stage was dropped from the flow,
and the final database of this record was written again from the ECO's.

The conflict is one of constraints, not of room. In the functional modes
the partitions' scan inputs are timed against clk with 1.82 ns of input
delay, although the partition's scan enable is low there, and in shift
their budget starts at a clock arrival of zero, since sign-off finds no
register of the group's clock outside the partition views. The next pass
has to settle how the scan inputs are constrained in the functional modes,
with its proof, before padding them.

Open after this run
===================

Hold at the partition scan inputs in shift and capture; the long routes
round the delay-line macros (the slew at ``wire10545/A``, the
register-file clock leaf, the macro output loads), whose cause is that
the two macros span 785 of the logic column's 842 um, so that every
north-south net there shares TopMetal1 over the macros or a 57 um gap;
the top's IR drop; the partition's own items; RTL freeze.
