=================================================================
R14 Closure first pass: partition rebuilt, new top floorplan routed
=================================================================

The partition was rebuilt from synthesis with the placement fix of its
accumulator, timing-driven global placement, a buffer on every scan input
and word-by-word mapping of written arrays, and the ``signoff`` command ran
on it in both power cases. The top was rebuilt on R12's partition views
(``TOP_EQ_SOURCE`` of the R12 partition, build folder ``build/top_c1``)
with its new floorplan, the scan head flops and the new supply grid, and
taken through detailed routing to judge them. The flow is that of commit
b87b0cd for both levels, except for the top's
repeaters on the delay-line macros' clock wires, which
were written after the run. Nothing of the top was extracted, repaired
after routing or signed off.

Partition
=========

Run R12's ``accumulated[43]`` missed setup by 0.192 ns because its
register stood between the two readers, 430 um from the xnor2_1 that ends
reader 0's adder tree. Each accumulated register is now held on the gate
that drives its D while the placer spreads the rest again
(``flow/scripts/report_accumulators.tcl``):

.. list-table::
   :header-rows: 1

   * - database
     - reader 0 registers at
     - reader 1 registers at
     - distance to the D driver, mean and worst
   * - R12 final
     - (662.5, 658.5) um
     - (755.5, 651.5) um
     - 151.4 um, 451.2 um
   * - R14 final
     - (346.1, 709.0) um
     - (896.8, 728.9) um
     - 4.3 um, 8.1 um

``accumulated[43]`` now has +0.78 ns at the slow corner on the final
extraction. The first build of this pass kept wirelength-driven placement.
Its worst paths moved to the interpolator's term registers, and a chain of
33 rebuffer cells from the tree stage's setup repair cost the timing loop
0.5 ns, so chains are now removed after that repair too, and global
placement is timing-driven. Estimated slack at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - wirelength placement
     - timing-driven placement (kept)
   * - placement
     - -0.31 ns (FIR products)
     - 0.00 ns
   * - clock tree
     - -0.52 ns, -0.08 ns with chains removed
     - +0.03 ns
   * - global route, after repair
     - -0.41 ns (interpolator terms)
     - -0.16 ns (FIR products)
   * - detailed route, extracted
     - not run
     - setup +0.208 ns, hold +0.002 ns, 0 markers
   * - ECO
     - not run
     - no repair needed
   * - sign-off, both power cases
     - not run
     - setup +0.20773 ns, hold +0.001976 ns

Sign-off in both power cases reads SIGNOFF FAIL, on two pending rows that
no longer fail (setup and the unbuffered ``scan_in[0]``, now removed), on
``record`` (the recorded figures are R11's) and, open, on the register
proof: 64 of 2,572 registers differ (``cfg_ack`` and ``cfg_rdata`` among
them) and 9 RTL registers have no partner. The word-by-word mapping paired
the FIR product, oldest-sample and accumulator bits, which R12 could not
pair. Listing the merged ``u_coeff.weight_stage[0]`` under
``[[retimed]]`` did not clear ``cfg_ack`` and ``cfg_rdata``, so where
their difference enters is still open.

.. list-table::
   :header-rows: 1

   * - figure
     - functional case
     - shift case
   * - power
     - 53.194 mW
     - 24.659 mW
   * - static IR drop (limit 0.2%)
     - 0.043% VSS, 0.038% VDD
     - 0.026% VSS, 0.029% VDD
   * - cells, wire
     - 403,340 um2 of cells, 1.153 m of wire
     - same database
   * - outline
     - 1209.60 x 967.68 um (1,170,506 um2, goal at most 1,175,000)
     - same database

Every other check passes: routing, DRC, LVS, grid, crossings, equivalence,
bench, gatesim, power, IR, clocks, electrical items, mutants. Hold-buffer
share is 1.3% of cell area (``6_final.summary.rpt``).

.. image:: img/r14_eq_place.png
   :width: 600

Top
===

The delay-line macros now stand on end along the column's west edge, one
in each west corner with pins facing east, and the west ports sit between
them. 32 scan head flops start the partition chains. The grid has
north-south TopMetal2 over the partitions' pin straps and two north rails.

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R14
   * - worst slack at global route before repair
     - -9.81 ns
     - -0.58 ns
   * - after repair (estimated)
     - -2.59 ns
     - setup +0.02 ns, hold -0.04 ns at fast
   * - overflow, TopMetal1 usage
     - none, TopMetal1 crowded over the macros
     - none, TopMetal1 2.4%
   * - longest route over its span
     - 4.39 mm for 685 um (6.4)
     - 1,678 um for 1,423 um (1.18); worst ratio 2.16 (482 um for 224 um)
   * - detailed route
     - 0 markers after 6 iterations
     - 0 markers at the end (8,397 after the first iteration), no antenna
       violation, 6,228 s
   * - static IR estimate, functional (247.4 mW)
     - 3.79% VSS at sign-off
     - 0.50% VSS, 0.42% VDD (estimate)
   * - static IR estimate, shift
     - 1.93% VSS at sign-off
     - 0.27% VSS, 0.22% VDD (estimate)

The IR figures of R14 are estimates from ``flow/scripts/ir_estimate.tcl``
on the placed database, with each partition at its own power and the top's
own power spread over its cells by area; the same script read 3.25% and
3.78% on R12's final database, against sign-off's 3.26% and 3.79%.

Clock slew at the sinks stays under 0.17 ns at the slow corner except at
the upper delay-line macro, 0.420 ns: its nearby flops are all behind
clock gates, so its clock buffer stood at the nearest ungated flop, 835 um
from its pins. The tree stage now adds a buffer every 400 um on such a
wire; this was not run yet. The scan head flops were padded to 3.71 to
3.80 ns against the partitions' flops at 3.69 ns (``5_1_cts.log``).

From ``build/top_c1/5_2_route.detour.rpt``::

    longest routes: net, route um, span um, route over span
    net9744                                     1677.6    1422.8   1.18
    clknet_5_5_0_clk_top_regs                   1238.4    1106.9   1.12
    net9815                                     1159.2     698.0   1.66

.. image:: img/r14_top_place.png
   :width: 600

.. image:: img/r14_top_congestion.png
   :width: 600

Not run
=======

The top's ECO, shift ECO, final stage, GDS and sign-off; the top on the
partition of this record; the project's own checks on a final top; the
final-netlist MBIST and capture tests on this record's netlists (they ran
on R12's, where they pass); a clean rebuild with ``make signoff``.
