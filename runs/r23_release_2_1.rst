=============================================
R23: release 2.1, antenna diodes at the SRAMs
=============================================

Run R23 laid out both levels anew from release 2.0's RTL, bench and
constraints, with the flow of commit a1fa6b6 (the top's second ECO
rounds came later, as told below). That flow puts an antenna
diode at every SRAM input and beside every gate that an SRAM output
drives, at both levels, and ``make checks-antenna`` runs the kit's
antenna deck on each level's GDS with a diode counted only from the metal
layer that joins it to the gate. The build folder started empty. Stages
ran on 4 threads to placement and on 8 from the clock tree on.

.. image:: img/r23_top_final.png

The final top of R23, which fails sign-off in three checks, and below it
the final partition.

.. image:: img/r23_eq_final.png

Release 2.0's partition under the antenna rule
==============================================

Release 2.0's partition was built again from an empty build folder at
commit 9b17d9b, on the same thread counts. Its ECO stage read R22's
figures (setup +0.127 ns, hold +0.006 ns, no repair needed). The kit's
antenna deck, changed so that a diode counts only from the metal that
joins it, ran on its GDS in 10 minutes (``checks/antenna_strict.py``,
at commit a1fa6b6)::

   FAIL: gate at (82.84, 467.14) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 247 on Metal4, against 200
   FAIL: gate at (81.03, 467.14) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 247 on Metal4, against 200
   FAIL: gate at (85.48, 467.14) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 242 on Metal4, against 200
   FAIL: gate at (87.29, 467.14) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 242 on Metal4, against 200
   FAIL: gate at (93.88, 478.87) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 232 on Metal3, against 200
   FAIL: gate at (95.69, 478.87) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 232 on Metal3, against 200
   FAIL: gate at (1122.31, 479.89) in u_coeff.g_macro[2].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 230 on Metal4, against 200
   FAIL: gate at (1124.12, 479.89) in u_coeff.g_macro[2].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 230 on Metal4, against 200
   FAIL: gate at (85.48, 465.61) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 228 on Metal4, against 200
   FAIL: gate at (87.29, 465.61) in u_coeff.g_macro[0].u_sram.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist): 228 on Metal4, against 200
   antenna_strict yotei_eq: FAIL, 10 faults; 18 gate shapes over 200, 8 of them at most 220, 76 markers

Each fault is a pair of gate shapes (an n and a p device) behind one SRAM
input: five nets over 220, inside the coefficient SRAMs of the west
(``g_macro[0]``) and east (``g_macro[2]``) sides, on the address and BIST
address pins. Eight more shapes stood at 203 and 212. Neither sign-off
nor the router's antenna check sees these ratios: the router does not
count the wire and gates inside the SRAM, and the kit's own deck credits
a diode at every step once any metal joins it.

The check
=========

``checks/antenna_strict.py`` writes a copy of the kit's ``antenna.drc``
into the check's folder with three changes (each must match exactly once,
or the check fails): the net-wide diode flag is 0, and each layer's step
counts its area only if no diode of over 0.16 um2 is joined at that step.
It runs the copy on the whole GDS, SRAM layouts included, groups the
cumulative-metal markers (Ant.b) by gate shape, and names the instance
that holds each shape from the DEF. A ratio above 200 and at most 220
stands and is listed, since the copy counts each layer's area at the
connectivity of its own step; a higher one, or a marker of any other
antenna rule, fails. It fails if the deck stops, does not reach its last
rule, or leaves no report.

It was seen to fail on bad inputs (``make checks-selftest``): a 200 um
Metal2 strip on an inverter's input (249), the same strip with a diode
joined only through Metal3 (249 at the Metal2 step), and a missing GDS;
and it passes a 100 um strip and the long strip with a diode joined on
Metal1, and lists a 170 um strip at 211. The test layouts are written by
``tests/cases/checks/antenna_cases.py``.

Partition
=========

The global-route stage put in 65 diodes beside the gates of the input
ports (one port drives two), 648 at the three SRAMs' inputs and 192
beside the gates that their outputs drive, and resized 62 SRAM input
drivers. It then read -0.16 ns of setup on the global route's estimate
(release 2.0's: -0.15 ns) and four slew misses at SRAM byte-mask pins
(0.75 ns against 0.60 ns), which the ECO stage on the routed database
mended::

   before: setup 0.287 ns, hold 0.003 ns
   slew and capacitance violations: 4
   after: setup 0.315 ns, hold 0.021 ns

The stages took 87 minutes, detailed route 40 and the ECO 37, the
detailed route sharing the machine with release 2.0's rebuild.

The antenna check passed on the partition's GDS in 14 minutes::

   stands: gate at (510.86, 626.42) in g_reader[0].u_fir.u_line_gate.u_cell (sg13g2_slgcp_1): 201 on Metal4, against 200
   stands: gate at (510.86, 624.72) in g_reader[0].u_fir.u_line_gate.u_cell (sg13g2_slgcp_1): 201 on Metal4, against 200
   antenna_strict yotei_eq: PASS, 2 gate shapes over 200, 2 of them at most 220, 8 markers

The two shapes are the enable input of one clock gate, 1 over the limit
on a net that the router's antenna check passes; they stand, listed.

Top
===

The global-route stage put in 144 diodes beside the gates that the
partitions drive (release 2.0's rule), 560 at the two delay-line SRAMs'
inputs and 130 beside the gates that their outputs drive. Global route
read -0.08 ns of setup on its estimate. The detailed route reached 0
markers, the router's antenna check then found 39 nets, and the repair
and a second route left 0 of both. The two routes took 90 minutes.

The functional ECO stage read -0.246 ns before its repair, which reached
+0.075 ns on the previous extraction and could not reach its 0.08 ns aim.
After the reroute of the 41 nets it touched, the stage's own extraction
read -0.003 ns::

   u_register_file.g_cal[10].u_cal_gate   worst endpoint of the repair
   g_mse[0].u_mse.window[2] to g_mse[1].u_mse.g_track[2].u_publish_gate.u_cell/GATE
       slack -0.003 ns after the reroute, the last gate a sg13g2_nor3_1 at 1.09 ns of slew

.. list-table::
   :header-rows: 1

   * - stage
     - before
     - after, on the stage's own extraction
   * - func
     - setup -0.246 ns, hold -0.032 ns
     - setup -0.003 ns, hold +0.036 ns
   * - shift
     - hold -0.020 ns
     - shift hold +0.061 ns, func setup -0.003 ns
   * - capture
     - hold -0.009 ns
     - capture hold -0.004 ns, shift hold +0.061 ns

Neither miss is one that sign-off would pass, so the flow gains a second
functional round and a second capture round after the capture stage
(``5_7_func_eco`` and ``5_8_capture_eco``, commit a0ba6fc), each starting
from the previous stage's extraction. The capture stage's database was
lost when the run was stopped to add them, so the capture stage ran again
and gave the same figures.

The second functional round repaired to +0.094 ns, touched 21 nets and
routed 9 again, and read +0.075 ns on its own extraction::

   before: setup -0.003 ns
   nets of new or moved cells: 21, wires removed: 9
   after, func: setup 0.075 ns, hold 0.037 ns

The second capture round read -0.005 ns of capture hold and found
nothing to repair, so it copied its input. The endpoint is a register-file
flop fed by a partition output across two scan groups' clocks::

   Startpoint: u_eq3 (rising edge-triggered flip-flop clocked by scan_clk_eq3)
   Endpoint: u_register_file.cfg_rdata_q[45]$_DFF_PN0_
   u_eq3/cfg_rdata[9] -> hold13089 (sg13g2_dlygate4sd3_1) -> wire11987 (sg13g2_buf_4)
   2.05 data required time, 2.04 data arrival time, slack -0.005 ns (fast)

The final stage's own report then read setup +0.08 ns and hold +0.04 ns
in func, and one capacitance miss at a delay-line SRAM output::

   u_delay_line.g_macro[0].u_sram.u_macro/A_DOUT[48]    0.06    0.07   -0.01 (VIOLATED)

That net holds the SRAM pin, a repair buffer (``wire12165``) and the
diode (``macro_output_diode_33``) beside that buffer. The buffer stands
280 um from the pin, and the wire between them is 66.9 fF of the
71.6 fF at the slow corner; the diode's pin is 1.1 fF. The functional
rounds' ``repair_design`` left the net as it was. Run R24
(``r24_top_signoff_eco``) traces the three misses and mends them in a
sign-off ECO stage.

Antenna check on the top
========================

The top's database after its shift ECO stage (``5_5_shift_eco``) was
written to a DEF and merged with the partition's GDS as the GDS stage
does, and the antenna check ran on it in 38 minutes, four partitions and
the two delay-line SRAMs included::

   stands: gate at (510.86, 626.42) in cell yotei_eq: 201 on Metal4, against 200
   stands: gate at (510.86, 624.72) in cell yotei_eq: 201 on Metal4, against 200
   antenna_strict yotei_top: PASS, 2 gate shapes over 200, 2 of them at most 220, 8 markers

The two shapes are the partition's clock gate seen above. The check ran
again on the final top's GDS (``make checks-antenna-top``, 55 minutes
beside two sign-off runs) with the same result::

   antenna_strict yotei_top: PASS, 2 gate shapes over 200, 2 of them at most 220, 8 markers

Sign-off
========

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``yotei_eq`` func and shift, ``--record`` (commit a1fa6b6)
     - SIGNOFF PASS, 29 passed each
   * - ``yotei_eq`` func and shift, release bars
     - SIGNOFF PASS, 30 passed each
   * - ``yotei_top`` func and shift, ``--record`` (commit a0ba6fc)
     - FAIL in electrical, slack and clocks; 24 checks passed each, LVS
       and routing among them; DRC and the last checks were still running
       and were stopped, so no verdict line was written

.. list-table::
   :header-rows: 1

   * - partition figure
     - R23
     - R22
   * - setup, hold
     - +0.315 ns, +0.021 ns
     - +0.127 ns, +0.006 ns
   * - placed cells
     - 27,506
     - 26,660
   * - cell area
     - 416,289 um2
     - 411,676 um2
   * - power, functional and shift (estimates)
     - 53.5 mW, 25.5 mW
     - 53.4 mW, 25.5 mW
   * - IR drop, functional and shift
     - 0.051%, 0.038%
     - 0.059%, 0.038%

The partition's bench, coverage and mutant figures are R22's, since RTL
and bench are unchanged: line and branch coverage 99.3% and 98.4%,
mutants 30 of 30, control draw 17 of 20.

CI (``.ci/run`` on a clone of commit a1fa6b6, with an empty HOME) passed
in 23 minutes, the new antenna self-tests included, while layout runs
shared the machine.

The top's three failing checks, in both power cases::

   FAIL  electrical   29 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay_line.g_macro[0].u_sram.u_macro/A_DOUT[48] 71.6 fF (at most 64)
   FAIL  slack        77 of 78 items passed
         fail hold/capture/fast_1p32V_m40C: -0.004586 ns (at least 0), u_eq3/cfg_rdata[9] to u_register_file.cfg_rdata_q[45]$_DFF_PN0_/D; 1 of 6331 endpoints miss
   FAIL  clocks       58 of 62 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.66688 ns (at most 0.5), u_register_file.cfg_rdata_q[22]$_DFF_PN0_/CLK at 4.464, mean 3.797; 1 of 171 port registers over
         fail port_skew/shift/slow_1p08V_125C/scan_clk_top: 0.65394 ns (at most 0.6), the same register

The capacitance miss is the long wire told above. The capture hold
miss is the one the second capture round read and did not repair. The
port-skew miss is one register-file port register clocked 0.67 ns after
the mean. Run R24 gives the causes of all three and the stage that
mends them.

Not run
=======

The top's release-bar runs, the own checks on both final databases, the hand-off views and their SDC
check, and the worst-path table have not run on R23.
