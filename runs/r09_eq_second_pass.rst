=====================================
R09 Partition second pass and its ECO
=====================================

The partition was rebuilt from synthesis with the fixes that the first
sign-off run (R07) called for: a core sized for the routed growth, numbered
input diodes, buffered scan outputs, extraction as sign-off does it, and a
timing ECO stage on the routed database. The flow is that of commit
27f893d; the stages before the ECO are unchanged since commit a4b936c.

.. image:: img/eq_final.png
   :width: 600

Outline
=======

From the first pass, the cells grew from 319,485 um2 after synthesis (with
scan flops) to 403,456 um2 routed, 1.26 times, and the core sized for 1.18
came out at 55.9%. Sized for 1.25, the core is 1194.2 x 952.6 um and the
die 1209.60 x 967.68 um (1.25:1). Utilization was 50% after placement, 53%
after the clock tree and 54% after global route and at the end.

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ns)
     - hold (ns)
     - router markers
     - run time (s)
   * - placement
     - -0.00 (estimated)
     - not judged
     - n/a
     - 66
   * - clock tree
     - 0.03 (estimated)
     - repaired
     - n/a
     - 73
   * - global route and repair
     - -0.35 (estimated, with the 0.05 ns margin)
     - repaired
     - no overflow
     - 467
   * - detailed route
     - -0.324 (extracted)
     - 0.013
     - 0
     - 2205
   * - ECO, first version (every cell locked)
     - -0.263 (extracted)
     - 0.014
     - 0
     - 2303
   * - ECO, cells free (commit 27f893d)
     - -0.192 (extracted)
     - 0.011
     - 0
     - 3287
   * - final, extracted
     - -0.19 (TNS -0.35)
     - met at both corners
     - 0
     - 53

From ``build/yotei_eq/6_final.summary.rpt``, ``6_final.setup.rpt`` and
``6_final.clock.rpt`` after the second ECO::

  worst slack max -0.19
  tns max -0.35
  accumulated[43]$_DFF_P_/D                        8.16    8.35   -0.19 (VIOLATED)
  g_reader[1].u_fir.products[0][99]$_DFF_P_/D      8.41    8.49   -0.08 (VIOLATED)
  u_interp.g_reader[0].term0[11]$_DFF_P_/D         8.34    8.40   -0.06 (VIOLATED)
  g_reader[1].u_fir.products[0][98]$_DFF_P_/D      8.47    8.48   -0.01 (VIOLATED)
  hold buffers 6532 um2 of 403584 um2 (1.6%)
  Design area 616912 um^2 54% utilization.
  slow   clk flops    2571   1.604   1.800   1.964   0.360
  fast   clk flops    2571   0.686   0.761   0.842   0.156

The worst path
==============

The worst path ends at the combined accumulator. Reader 0's last adder
stage, an ``sg13g2_xnor2_1``, drives the register 430 um away, next to the
reader sum it feeds. Placement estimated the net at 0.040 pF and 0.11 ns of
slack; extraction reads 0.124 pF, 1.6 ns of slew and -0.32 ns. The
estimates' wire capacitance (0.17 fF/um from the kit's RC table) is about
half of what extraction reads on this net.

Three attempts were made on it:

1. Repeaters on every net over 300 um at global route. They took 881
   buffers in 611 nets and two points of utilization (55%), and the
   estimated slack after repair fell from -0.35 to -0.53 ns. The change was
   not kept, and the run was stopped before detailed routing.
2. The ECO stage with every existing cell locked: the resizer added a few
   repeaters elsewhere and left this path alone (-0.324 to -0.263 ns).
3. The ECO stage with the cells free: on the extracted database it sized
   the path to -0.001 ns, but the whole level is routed again after the
   repair, and the new routes read -0.192 ns.

The setup miss stays pending with this figure and cause.

Synthesis names
===============

The register proof matches flops by name, and synthesis's memory passes
widen the FIR's written arrays into one word each (``products[0][79]`` for
``products[3][19]``). Mapping the arrays word by word before synthesis keeps
the names and gave 20,211 cells against 20,427, with the same 2,571 flops,
but the placed slack fell from -0.00 to -0.31 ns on the product registers
(same floorplan), so the mapping was not kept. The configuration lists the
three arrays as moved by synthesis instead.

Run times
=========

The ECO runs were made while other runs shared the machine, so their times
are longer than the stage alone would take. The second ECO ran from the
same detailed-route database as the first.
