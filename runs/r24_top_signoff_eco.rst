===================================================
R24: release 2.1's top, the sign-off ECO stages
===================================================

Run R24 took release 2.1's top from R23's last mode round
(``5_8_capture_eco``, commit a0ba6fc, whose database was kept) through
two new scripted stages, ``5_9_signoff_eco`` and ``5_10_signoff_eco``
(``flow/top/signoff_eco.tcl``, commit 3ba1280), to a new final database
and GDS. The partition is R23's. Stages ran on 8 threads.

.. image:: img/r24_top_final.png

The final top of R24.

The three misses of R23
=======================

R23's top failed sign-off in three checks. Their causes, read on
R23's final database with its own extraction:

- electrical, 71.6 fF at ``u_delay_line.g_macro[0].u_sram.u_macro/A_DOUT[48]``
  (at most 64 fF): the net holds the SRAM pin and one gate, the repair
  buffer ``wire12165``, 280 um from the pin, with its diode beside it.
  The wire is 66.9 fF at the slow corner, the two pins 4.7 fF. The
  functional rounds' ``repair_design`` left the net as it was.
- slack, capture hold -0.0046 ns at the fast corner into
  ``u_register_file.cfg_rdata_q[45]``, and clocks, port skew 0.667 ns at
  ``u_register_file.cfg_rdata_q[22]`` (at most 0.5 ns): the register
  file's read-back flops stand along the south edge from x = 846 um to
  2,181 um and hang on branches of the register tree whose level-5
  buffers stand near x = 830 um. The tree stage's far-load buffers
  (``clkbuf_reach_0`` and ``clkbuf_reach_1``, at x = 1,865 um) and the
  leaf buffers after them clock these flops 0.4 to 0.7 ns after the
  mean. ``cfg_rdata_q[22]`` ends scan chain 7 and drives ``scan_out[7]``,
  so it is a port register, and its clock arrived at 4.464 ns against a
  mean of 3.797 ns. ``cfg_rdata_q[45]`` captures a partition output, and
  its late clock left the capture hold 0.005 ns short, which the second
  capture round's ``repair_timing -hold`` reported and did not mend.

The stages
==========

Each pass reads its source stage's functional extraction, and the
hold lists of shift and capture from a survey of that stage's own
extractions in those modes, one session a mode
(``flow/top/signoff_eco_survey.tcl``). It then:

- puts a delay cell ahead of each hold endpoint under 0.03 ns in any of
  the three modes, the first of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and
  ``sd3_1`` that covers the shortfall, where setup has 1 ns to spare;
- gives each port register whose clock arrives more than 0.45 ns after
  the mean at the slow corner (scan held off, as sign-off measures it) a
  branch of its own: a ``sg13g2_buf_16`` beside the driver of the first
  net up its branch that arrives at least 0.05 ns before the mean, and
  a ``sg13g2_buf_8`` beside the register;
- buffers each hardened-block output within 5% of its Liberty
  capacitance limit beside the pin;
- sets the flow's own antenna diodes after all repairs: a diode within
  40 um of each SRAM input and of each gate that an SRAM or partition
  output drives, on the net it stands on now. Spare flow diodes move to
  a gate that lacks one; the router's own diodes stay.

Only the nets of new, moved and resized cells are routed again. The
second pass runs the same script on the first pass's result, since a
net routed again can come out shorter than before.

Trials
======

The first trial moved ``cfg_rdata_q[22]`` up its branch to beside
``clkbuf_5_5_0`` (x = 888 um) in place of a branch of its own. Its
reset buffer ``place9758`` then drove 0.38 pF (limit 0.30 pF), and
``repair_design`` in the stage found no estimated parasitics and
added nothing. The register now stays where it was.

The second trial had a single pass. Its reroute of 134 nets made the
net from ``u_eq1/cfg_rdata[1]`` to ``cfg_rdata_q[13]`` 0.073 pF where it
had been 0.176 pF, and that flop missed hold by 0.086 ns in capture and
0.047 ns in func (the stage's own checks). The second pass came from
this.

The antenna check ran on the second trial's GDS (a copy, 36 minutes)::

   stands: gate at (510.86, 626.42) in cell yotei_eq: 201 on Metal4, against 200
   stands: gate at (510.86, 624.72) in cell yotei_eq: 201 on Metal4, against 200
   antenna_strict yotei_top: PASS, 2 gate shapes over 200, 2 of them at most 220, 8 markers

The run
=======

The flow of commit 3ba1280 ran ``make top-gds`` from R23's
``5_8_capture_eco``. The first pass reproduced the second trial's
figures. Its summary (``build/yotei_top/5_9_signoff_eco.summary.rpt``)::

   mean clock arrival at slow: 3.797 ns
   port registers: 318
   u_register_file.cfg_rdata_q[22]$_DFF_PN0_: clock at 4.464 ns, mean 3.797 ns; a branch of its own from clknet_3_1_1_clk_top_regs at 3.625 ns (setup room 2.574 ns)
   u_register_file.cfg_rdata_q[45]$_DFF_PN0_/D: hold {capture -0.0046}; sg13g2_dlygate4sd1_1 ahead of it for 0.035 ns
   u_delay_line.g_macro[0].u_sram.u_macro/A_DOUT[48]: 0.07160 pF against 0.06400 pF; sg13g2_buf_4 beside the pin
   diodes: 101 added, 7 moved, 0 removed
   nets of new or moved cells: 138, wires removed: 134
   after, func: setup 0.076 ns, hold -0.047 ns
   after, shift: setup 10.268 ns, hold 0.061 ns
   after, capture: setup 10.268 ns, hold -0.086 ns

Of the 101 diodes, 67 stand beside gates on the delay-line SRAMs'
outputs (66 repair buffers and the new pin buffer), 26 beside gates
that partition outputs drive (repair, hold and wire buffers), and 8 at
SRAM BIST data inputs that a fanout repair had put on a net with no
diode near them. Seven flow diodes left far from any gate of their net
moved to gates that lacked one. The
router's antenna repair then added one diode, and the last route had
no antenna violation and no marker. The port register's clock now
arrives at 4.119 ns at the slow corner against a mean of 3.798 ns
(0.320 ns), in the flow's extraction of this pass.

The second pass (``5_10_signoff_eco.summary.rpt``)::

   mean clock arrival at slow: 3.798 ns
   port registers given a clock branch of their own: 0
   u_register_file.cfg_rdata_q[13]$_DFF_PN0_/D: hold {capture -0.0864} {func -0.047130}; sg13g2_dlygate4sd3_1 ahead of it for 0.116 ns
   u_register_file.cfg_rdata_q[16]$_DFF_PN0_/D: hold {capture 0.0286}; sg13g2_dlygate4sd1_1 ahead of it for 0.001 ns
   delay cells: 2
   block outputs buffered: 0
   diodes: 0 added, 0 moved, 0 removed
   nets of new or moved cells: 5, wires removed: 3
   after, func: setup 0.076 ns, hold 0.037 ns
   after, shift: setup 10.268 ns, hold 0.061 ns
   after, capture: setup 10.268 ns, hold 0.052 ns

The final stage's report reads setup +0.08 ns and hold +0.04 ns in
func, no capacitance or slew miss, and hold buffers at 4.3% of the
cell area. It lists eight fanout buffers at 9 against 8: each drives
eight SRAM BIST data inputs and one of the new diodes. Sign-off leaves
antenna diodes out of the fanout count. Each pass took about 40 minutes
on 8 threads, most of it in the detailed router's passes over the
whole top.

Antenna check
=============

``make checks-antenna-top`` on the final GDS, in 57 minutes beside the
two sign-off runs::

   stands: gate at (510.86, 626.42) in cell yotei_eq: 201 on Metal4, against 200
   stands: gate at (510.86, 624.72) in cell yotei_eq: 201 on Metal4, against 200
   antenna_strict yotei_top: PASS, 2 gate shapes over 200, 2 of them at most 220, 8 markers

The two shapes are the partition's clock-gate enable that R23 lists.

Sign-off
========

``signoff run signoff/yotei_top.toml --record``, in the functional and in
the shift power case, side by side on the final GDS of commit 3ba1280,
each in about 83 minutes::

   PASS  electrical   37 of 37 items passed
         note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        78 of 78 items passed
   PASS  clocks       62 of 62 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed, 3827 s
   PASS  drc          3 of 3 items passed, 4660 s
   SIGNOFF PASS yotei_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS yotei_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

The runs renewed the top's rows of ``runs/signoff.csv``. Figures
(``build/signoff/yotei_top-func/report.json`` and the shift run's):

.. list-table::
   :header-rows: 1

   * - figure
     - R24
     - R22 (release 2.0)
   * - setup, hold (worst of every mode and corner)
     - +0.076 ns, +0.037 ns
     - +0.059 ns, +0.035 ns
   * - hold, capture at fast
     - +0.052 ns
     - -0.0046 ns in R23
   * - port skew, clk at slow
     - 0.442 ns (limit 0.5)
     - 0.447 ns
   * - placed cells of the top, cell area
     - 21,298; 396,194 um2
     - 20,320; 389,586 um2
   * - power, functional and shift (estimates)
     - 248.8 mW, 129.6 mW
     - 248.3 mW, 129.4 mW
   * - static IR drop, functional and shift
     - 0.697%, 0.382%
     - 0.696%, 0.384%

CI (``.ci/run`` on a clone of commit 3ba1280, with an empty HOME) passed
in 42 minutes beside the two sign-off runs.

Not run
=======

The top's release-bar runs, the own checks on the final databases, the
hand-off views and notes for release 2.1 and the worst-path table.
