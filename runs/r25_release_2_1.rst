=====================================================
R25: release 2.1 built from an empty folder, released
=====================================================

Run R25 built both levels of release 2.1 from an empty build folder at
commit b106b4f, whose RTL, bench, constraints and flow are those of
commit 3ba1280 (the later commits change only documents), and ran on
the result every sign-off run with the release bars, the project's own
checks, the hand-off views and their SDC check, and the worst-path
table. Stages ran on the thread counts that the flow pins: 4 to
placement and 8 from the clock tree on. The layout runs shared the
machine with sign-off, check and CI runs.

.. image:: img/r25_top_final.png

The final top of R25.

Layout
======

The partition went from synthesis to GDS in 46 minutes (detailed route
18, the ECO stage 21). Every figure that R23 records for it came out
equal: 65 diodes at
the input ports' loads, 648 at the SRAM inputs and 192 at the SRAM
outputs' loads, 62 SRAM input drivers resized, -0.16 ns of setup on the
global route's estimate, 0 markers and 0 antenna violations after the
detailed route, and the ECO stage::

   ECO: before, setup 0.287 ns, hold 0.003 ns
   ECO: after, setup 0.315 ns, hold 0.021 ns

The top went from synthesis to GDS in 155 minutes: the clock tree 12,
detailed route 36 (with the router's antenna repair and a second route),
the five mode rounds 58 and the two sign-off ECO passes 33. Every figure
that R23 (to ``5_8_capture_eco``) and R24 (the two passes) record for
these stages came out equal: 144 diodes beside the gates that the
partitions drive, 560 at the delay-line SRAMs' inputs and 130 beside the
gates that their outputs drive, -0.08 ns of setup on the global route's
estimate, 39 nets that the router's antenna check found after the first
detailed route (its repair put in 49 diodes, a figure R23 does not
record), and then::

   5_4_eco check, func: setup -0.003 ns, hold 0.036 ns
   5_5_shift_eco check, shift: setup 10.266 ns, hold 0.061 ns
   5_6_capture_eco check, capture: setup 10.266 ns, hold -0.004 ns
   5_7_func_eco check, func: setup 0.075 ns, hold 0.037 ns
   5_8_capture_eco check, capture: setup 10.268 ns, hold -0.005 ns

The first sign-off ECO pass gave ``u_register_file.cfg_rdata_q[22]`` its
own clock branch, put a delay cell at ``cfg_rdata_q[45]``, buffered
``A_DOUT[48]`` of ``u_delay_line.g_macro[0]`` beside its pin, added 101
diodes and moved 7; the second put delay cells at ``cfg_rdata_q[13]``
and ``cfg_rdata_q[16]``
(``build/yotei_top/5_10_signoff_eco.summary.rpt``)::

   after, func: setup 0.076 ns, hold 0.037 ns
   after, shift: setup 10.268 ns, hold 0.061 ns
   after, capture: setup 10.268 ns, hold 0.052 ns

The final stage's report lists eight fanout buffers at 9 against 8, each
driving eight SRAM BIST data inputs and one diode, which sign-off leaves
out of the fanout count.

Sign-off with the release bars
==============================

``signoff run signoff/yotei_eq.toml --release`` and
``signoff run signoff/yotei_top.toml --release``, each in the functional
and in the shift power case (``make signoff-eq`` and
``make signoff-eq-shift`` with ``RELEASE_FLAGS=--release``, and the two
top runs called directly, with the shift case's settings of the
Makefile, so as not to run the partition's again). The partition's runs
took 15 minutes each, side by side with the top's layout; the top's 33,
side by side with the own checks::

   SIGNOFF PASS yotei_eq-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yotei_eq-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  routing      6 of 6 items passed, 1952 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS yotei_top-func: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS yotei_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

Each run's record check compared its figures with its rows of
``runs/signoff.csv`` (20 items at the partition, 22 at the top) and
found them equal: the partition's rows from R23, the top's from R24.
The surviving mutants are those of R22 and R24: at the top, ``square``
never reset in the MSE monitor and bit 5 of the weight read's index; in
the partition's control draw, ``slot_valid`` never reset, the loop-gain
write condition and ``dispatching`` stuck at 0.

.. list-table::
   :header-rows: 1

   * - figure (``build/signoff/*/report.json``)
     - yotei_eq
     - yotei_top
   * - setup, hold (worst of every mode and corner)
     - +0.315 ns, +0.021 ns
     - +0.076 ns, +0.037 ns (both func and mbist)
   * - port skew at slow (limit 0.5 ns in func)
     - 0.154 ns
     - 0.442 ns (``u_offset_bins.servo_pos_q[5]``)
   * - mean clk arrival, slow, typical, fast
     - 1.874, 1.181, 0.794 ns
     - 3.798, 2.376, 1.603 ns
   * - placed cells, cell area
     - 27,506; 416,289 um2
     - 21,298; 396,194 um2
   * - power, functional and shift (estimates)
     - 53.5 mW, 25.5 mW
     - 248.8 mW, 129.6 mW
   * - static IR drop, functional and shift
     - 0.051%, 0.038%
     - 0.697%, 0.382%
   * - line and branch coverage
     - 99.3%, 98.4%
     - 98.5%, 98.1%
   * - mutants caught (control draw)
     - 30 of 30 (17 of 20)
     - 28 of 30 (20 of 20)

Own checks
==========

``make -j3 signoff-checks`` on the final databases, netlists and GDS of
both levels, every check passing::

   floorplan_targets yotei_eq: PASS, 35 targets met
   floorplan_targets yotei_top: PASS, 142 targets met
   hold_buffers yotei_eq: PASS, 1.33% of cell area
   hold_buffers yotei_top: PASS, 4.25% of cell area
   scan_arrival yotei_eq slow: PASS, insertion 1.618 to 2.112 ns, mean 1.874 ns, over 2664 flops
   scan_arrival yotei_eq fast: PASS, insertion 0.689 to 0.901 ns, mean 0.794 ns, over 2664 flops
   scan_arrival yotei_top slow: PASS, closest groups 2.498 ns apart, insertion spread 0.284 ns
   scan_arrival yotei_top fast: PASS, closest groups 3.300 ns apart, insertion spread 0.094 ns
   partition_antenna yotei_top: PASS, 256 partition input pins, worst cumulative area ratio 168.63 of 200 (u_eq0/in_data[0]), 84.3% of the limit, no credit for the partition's diodes
   antenna_strict yotei_eq: PASS, 2 gate shapes over 200, 2 of them at most 220, 8 markers
   antenna_strict yotei_top: PASS, 2 gate shapes over 200, 2 of them at most 220, 8 markers
   flat_timing func slow: PASS, setup WNS 0.076 TNS 0.000, hold WNS 0.123 TNS 0.000, boundary setup 1.172 hold 0.567 ns, 4 copies, propagated clocks, 215 s
   flat_timing func fast: PASS, setup WNS 2.530 TNS 0.000, hold WNS 0.025 TNS 0.000, boundary setup 3.708 hold 0.110 ns, 4 copies, propagated clocks, 148 s
   flat_timing shift slow: PASS, setup WNS 10.252 TNS 0.000, hold WNS 0.161 TNS 0.000, boundary setup 10.494 hold 0.632 ns, 4 copies, propagated clocks, 153 s
   flat_timing shift fast: PASS, setup WNS 11.382 TNS 0.000, hold WNS 0.061 TNS 0.000, boundary setup 12.872 hold 0.192 ns, 4 copies, propagated clocks, 121 s
   shift_boundary: PASS, 980 boundary endpoints in 4 copies, 0 failures, 15 s
   scan_shift yotei_top: PASS, 40 chains of 334 to 373 flops (13665 in all) shift two patterns exactly
   reset_xcheck yotei_top: PASS, 30 control outputs known in all 64 cycles after reset
   netlist_mbist yotei_top: PASS, all 14 macros pass March C- started from the register and from the test access port
   netlist_capture yotei_top: PASS, 5 captures (top, u_eq0, u_eq1, u_eq2, u_eq3) match the synthesized netlists' next state, and the stopped groups hold

The self-tests that the target runs on bad inputs (MBIST stuck bits and
a missing run, capture faults and a missing run, the partition-antenna
check on small gates) failed as expected. The final-netlist MBIST read
DONE 2,578 clk cycles after the register start and 2,888 after the port
start, and each partition 2,571 cycles from ``mbist_start`` to
``mbist_done``, as in R22. The antenna check took 8 minutes on the
partition and 35 on the top.

Against R22 (release 2.0), the scan groups' insertion spread at slow is
0.284 ns (R22: 0.192 ns, limit 0.3 ns) and the closest groups' windows
2.498 ns apart (R22: 2.632 ns, at least 2 ns), and the worst
partition-input wire at the top reads 168.63 of 200 (R22: 117.3 at
``u_eq2/in_bin[0]``), on the top that R23 laid out anew.

Hand-off views
==============

``make handoff`` (``HANDOFF_RELEASE=2.1 HANDOFF_RUN=R25``) wrote both
levels' views from a clean checkout of commit b106b4f
(``build/handoff/*/MANIFEST.json``: 23 files each, ``dirty`` false), and
``make handoff-sdc-check`` read them::

   handoff_sdc: PASS, worst slack and every port's slack agree within 0.1 ps in 16 mode and corner pairs (worst slack apart by 0.049 ps at most)

``make worst-paths`` wrote ``worst_paths_2_1`` from the four release
runs' folders. The tap currents in the hand-off notes come from
``flow/scripts/tap_currents.py`` on the top's DEF and each release run's
IR folder (functional: 207.2 mA a rail; shift: 107.9 mA).

CI
==

CI (``.ci/run`` on a clone with an empty HOME) passed at commit b106b4f
in 13 minutes beside the layout runs, and at commit af2df55, which adds
this record, the new worst-path readings and the release defaults, in
13 minutes.
