===========
Run records
===========

Each decisive run of the flow has a record here, with its figures, the
commit its inputs come from and the reports it was judged on. Timing is at
the slow corner (1.08 V, 125 C) in functional mode, with 5% derates, the
locked uncertainty and scan flops and clock gates in place. Before the clock
tree, clocks are ideal and wires are estimated from placement, so those
figures are estimates.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - commit
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01_sizing`
     - yotei_eq
     - synthesis
     - a06d431
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 495,000 (TAPS 5), 526,000 (TAPS 6)
   * - :doc:`r02_eq_place`
     - yotei_eq
     - detailed placement
     - a06d431
     - -0.05
     - -0.08
     - not judged
     - not routed
     - not routed
     - 572,160 (52%)
   * - :doc:`r03_top_place`
     - yotei_top
     - detailed placement
     - a06d431
     - 0.00
     - 0.00
     - not judged
     - not routed
     - not routed
     - 5,012,066 (72%)
   * - :doc:`r04_verification`
     - both
     - bench, coverage, mutants
     - e9bf403
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r05_eq_backend`
     - yotei_eq
     - GDS
     - 3e05bab
     - 0.37
     - 0.00
     - 0.02
     - 0
     - 0
     - 616,058 (56%)
   * - :doc:`r06_top_clock_route`
     - yotei_top
     - global route
     - 3e05bab
     - -0.55
     - -0.93
     - 0.04
     - 0
     - not routed
     - 5,033,186 (73%) at placement
   * - :doc:`r07_signoff_first_pass`
     - yotei_eq
     - sign-off
     - 3e05bab
     - -0.015
     - -0.015
     - -0.006
     - n/a
     - DRC pass
     - n/a
   * - :doc:`r08_top_gds`
     - yotei_top
     - GDS
     - 3e05bab
     - 0.13
     - 0.00
     - 0.03
     - 0
     - 33 router markers
     - 5,078,869 (73%)
   * - :doc:`r09_eq_second_pass`
     - yotei_eq
     - GDS, with sign-off in R11
     - 248c7cd
     - -0.19
     - -0.35
     - 0.011
     - 0
     - 0 router markers
     - 616,912 (54%)
   * - :doc:`r10_top_second_pass`
     - yotei_top
     - detailed route, unfinished
     - 248c7cd
     - -0.04 (global route, estimated)
     - -0.05
     - 0.100 in shift (estimated)
     - 0
     - 32 router markers after 40 iterations
     - 5,232,683 (74%) at global route
   * - :doc:`r11_eq_signoff`
     - yotei_eq
     - sign-off, both power cases
     - 248c7cd
     - -0.192
     - -0.348
     - met
     - n/a
     - see the record
     - n/a
   * - :doc:`r12_top_third_pass`
     - yotei_top
     - GDS, with sign-off in both power cases
     - 1be6032
     - 0.092 (sign-off)
     - 0.00
     - -0.812 (shift, slow)
     - 0
     - 0 router markers; DRC and LVS pass
     - 7,195,430 die
   * - :doc:`r13_rtl_freeze`
     - both
     - RTL freeze
     - 8b0e50d (RTL)
     - -0.192 (eq), 0.092 (top)
     - n/a
     - 0.011 (eq), -0.812 (top)
     - 0
     - 0 router markers at both levels
     - see the record
   * - :doc:`r14_closure_first_pass`
     - both
     - partition sign-off; top detailed route
     - b87b0cd
     - 0.208 (eq)
     - 0.00 (eq)
     - 0.002 (eq), top not extracted
     - 0 at both levels
     - partition passes; top 0 router markers, not signed off
     - 615,890 (eq)
   * - :doc:`r15_closure_second_pass`
     - both
     - partition signed off; top sign-off
     - bacb02c (eq), a5474a9 (top)
     - 0.208 (eq), -0.414 (top)
     - 0.00 (eq), -0.78 (top)
     - 0.002 (eq), -0.034 (top)
     - 0 at both levels
     - pass at both levels
     - 615,895 (eq)
   * - :doc:`r16_clean_rebuild`
     - both
     - both levels from an empty build folder; sign-off
     - 6c86fd7 (eq), 25382a6 (top)
     - 0.150 (eq), 0.147 (top)
     - 0.00 (eq), 0.00 (top)
     - 0.026 (eq), 0.025 (top)
     - 0 at both levels
     - pass at both levels
     - 611,972 (eq)
   * - :doc:`r17_release`
     - both
     - clean rebuild equal to R16; release sign-off
     - d1b33fe
     - 0.150 (eq), 0.147 (top)
     - 0.00 (eq), 0.00 (top)
     - 0.026 (eq), 0.025 (top)
     - 0 at both levels
     - pass at both levels
     - 611,972 (eq)
   * - :doc:`r18_alarm_eco_first_pass`
     - yotei_top (release 1.1 ECO)
     - detailed routing of the ECO's nets, stopped unconverged (7,122 violations after 6 iterations)
     - ae5b55e
     - not timed
     - not timed
     - not timed
     - n/a
     - not checked
     - 1,527 cells added
   * - :doc:`r19_alarm_eco_route`
     - yotei_top (release 1.1 ECO)
     - detailed routing of every net, clean; func repair stopped (RSZ-3006)
     - 3ce1587
     - -8.117 (stage extraction, slow)
     - not read
     - 0.010
     - 0
     - 0 router markers
     - 1,609 cells and 518 diodes added
   * - :doc:`r20_alarm_eco_repair`
     - yotei_top (release 1.1 ECO)
     - GDS (R20a), diagnostic sign-off; func setup open
     - 94e0bb9, 5e39763, 3dda1ee
     - -0.848 (R20a), -0.397 (R20b; func repair's extraction, slow)
     - -12.25 (final stage, slow)
     - 0.042
     - 0
     - 0 router markers
     - 2,543 cells added
   * - :doc:`r21_alarm_eco_rerun`
     - yotei_top (release 1.1 ECO)
     - GDS of R21b and R21c; diagnostic sign-offs: R21b fails slack, clocks, electrical; R21c passes slack, fails clocks, electrical
     - 240dc71, 217d856, 2013dd3, c558c0b
     - -1.369 (routed stage extraction, slow); -3.887 (first func round routed incrementally); -0.756, -0.054 (R21b), +0.063 (R21c), each at its round's extraction, slow
     - -0.107 (R21b at sign-off)
     - 0.041 (R21b), 0.052 (R21c)
     - 0
     - 0 router markers (every stage)
     - 2,503 cells added (R21b, sign-off's count)
   * - :doc:`r22_release_2_0`
     - yotei_eq
     - GDS, sign-off in both power cases with the record and the release bars
     - 1254fe7, 42f9aab
     - +0.127 (sign-off)
     - 0
     - 0.006
     - 0
     - 0 router markers, DRC and LVS pass
     - 1,170,506
   * - :doc:`r22_release_2_0`
     - yotei_top
     - GDS (R22a, then R22b from the clock tree), sign-off in both power cases
     - 1254fe7, 42f9aab
     - -0.021 (R22a), +0.059 (R22b), at sign-off
     - 0 (R22b)
     - 0.035 (R22b)
     - 0
     - 0 router markers, DRC and LVS pass
     - 7,195,430
   * - :doc:`r23_release_2_1`
     - yotei_eq
     - GDS with diodes at the SRAMs, antenna check, sign-off in both power cases with the record and the release bars
     - a1fa6b6
     - +0.315 (sign-off)
     - 0
     - 0.021
     - 0
     - 0 router markers, DRC and LVS pass
     - 1,170,506
   * - :doc:`r23_release_2_1`
     - yotei_top
     - routed with diodes at the SRAMs, ECO stages (not closed)
     - a1fa6b6
     - -0.003 (flow's extraction after the ECO stages)
     - not read
     - -0.004 (capture, flow's extraction)
     - 0
     - 0 router markers
     - 7,195,430

   * - :doc:`r24_top_signoff_eco`
     - yotei_top
     - R23's top through two sign-off ECO passes to GDS, antenna check, sign-off in both power cases with the record bars
     - 3ba1280
     - +0.076 (sign-off)
     - 0
     - 0.037 (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 7,195,430
   * - :doc:`r25_release_2_1`
     - yotei_eq
     - built from an empty folder, release bars, own checks, hand-off views (release 2.1)
     - b106b4f
     - +0.315 (sign-off)
     - 0
     - 0.021 (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 1,170,506
   * - :doc:`r25_release_2_1`
     - yotei_top
     - built from an empty folder, release bars, own checks, hand-off views (release 2.1)
     - b106b4f
     - +0.076 (sign-off)
     - 0
     - 0.037 (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 7,195,430

Areas include macros, and the top's includes the four partitions. Cell
counts leave out buffers and tie cells (``make sizing``,
``synth_logic.rpt``). Hold is judged only once the clock tree is built.

.. toctree::
   :hidden:

   r01_sizing
   r02_eq_place
   r03_top_place
   r04_verification
   r05_eq_backend
   r06_top_clock_route
   r07_signoff_first_pass
   r08_top_gds
   r09_eq_second_pass
   r10_top_second_pass
   r11_eq_signoff
   r12_top_third_pass
   r13_rtl_freeze
   r14_closure_first_pass
   r15_closure_second_pass
   r16_clean_rebuild
   r17_release
   r18_alarm_eco_first_pass
   r19_alarm_eco_route
   r20_alarm_eco_repair
   r21_alarm_eco_rerun
   r22_release_2_0
   r23_release_2_1
   r24_top_signoff_eco
   r25_release_2_1
   worst_paths_1_0
   worst_paths_2_0
   worst_paths_2_1
