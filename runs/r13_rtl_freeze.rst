==============
R13 RTL freeze
==============

The RTL is frozen at its state in commit 8b0e50d, the last commit that
changed ``rtl/``. The first full pass (R09 to R12) took both levels to GDS
on that RTL, and the ``signoff`` command ran in full on each level in both
power cases. None of the items left open calls for an RTL change: they lie
in synthesis (the partition's register proof and its setup miss), in the
flow (one unbuffered scan input, the routes round the delay-line macros,
the top's grid) and in the constraints (the partitions' scan inputs in the
functional modes). From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

Areas and outlines
==================

Counted on the final databases of R09 (partition) and R12 (top), fill and
decap cells left out:

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - cell area (um2)
     - macros
     - macro area (um2)
     - die (um)
     - core (um)
   * - yotei_eq
     - 26,147
     - 404,363
     - 3 RM_IHPSG13_1P_256x48
     - 212,550
     - 1209.60 x 967.68 (1.25:1)
     - 1194.24 x 952.56, 54.23% used
   * - yotei_top
     - 18,125
     - 366,854
     - 2 RM_IHPSG13_1P_256x64, 4 yotei_eq
     - 186,361 and 4 x 1,170,506
     - 3369.12 x 2135.70 (1.58:1)
     - 3353.76 x 2120.58, channels 60 um

The partition's outline is the one that 54% utilization gives with the
routed growth of cells (R09); the top's follows from four partition
outlines, 60 um channels and the logic column. Cells at all levels:
86,803 (sign-off figure ``all_levels_cells``, R12), against the planned
84,000 or so.

Figures of the pass
===================

.. list-table::
   :header-rows: 1

   * - figure
     - yotei_eq
     - yotei_top
   * - setup at sign-off (worst, any mode and corner)
     - -0.192 ns (R11, R12)
     - +0.092 ns (R12)
   * - hold at sign-off
     - +0.011 ns
     - -0.812 ns at the partitions' scan inputs in shift and capture
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power (functional, shift)
     - 53.6 mW, 25.1 mW
     - 247.4 mW, 126.5 mW
   * - static IR drop (functional, shift)
     - 0.040%, 0.027%
     - 3.79%, 1.93%
   * - hold-buffer share
     - 1.62%
     - 4.16%
   * - scan chains
     - 8 of at most 322 flops
     - 8 of at most 363 flops; 40 chains, 13,182 flops, shift exactly
   * - line and branch coverage
     - 96.9% and 96.2% (R04, in CI)
     - the same bench

The open items stand in ``signoff/pending`` with their figures and causes.
