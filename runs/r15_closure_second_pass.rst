==========================================================
R15 Closure second pass: partition signed off, top rebuilt
==========================================================

The partition's layout is R14's. Its register proof failed because
synthesis merged registers of equal next state, so the RTL was cleaned of
those duplicates, and the proof and the whole sign-off were run again on
R14's final netlist against that RTL. The top was rebuilt from its
partition abstract to GDS on R14's partition (build folder
``build/yotei_top``, flow of commit 7fd19e6, thread count 8 from the tree
onwards) and then signed off in both power cases. The figures below name
the commit at which each was taken.

Partition
=========

The register proof of R14 found 64 registers whose next state differed
from the RTL and 9 RTL registers without a partner. The synthesized
netlist, read alone, failed the proof in exactly the same way, so the
difference entered at synthesis and neither scan insertion nor the ECO
had any part in it. Synthesis had merged registers that the RTL kept
apart:

.. list-table::
   :header-rows: 1

   * - RTL registers
     - merged into
     - why they are equal
   * - ``u_coeff.weight_stage[0]``
     - ``u_coeff.memory_host``
     - both take the weight request every cycle from the same reset
   * - ``term1[17:16]``, ``term2[16]`` of each reader
     - ``term1[15]``, ``term2[15]``
     - the weight table keeps each product within 16 bits
   * - ``held_positive[0]``, ``held_positive[10]``, ``held_negative[10]``
     - ``held_negative[0]``, bit 9 of each
     - a - b and a + b share bit 0, and bit 10 repeats the sign

Listing the moved registers under ``[[retimed]]`` left the proof failing,
because the registers fed by a merged pair were still compared from start
states in which the pair disagrees. The RTL now holds no such pair for the
first two rows, and the third row stays listed. The proof then passes 7 of
7 items on the synthesized netlist of the new RTL and on R14's final
netlist alike, with 363 of 8,404 compare points resting on random cycles
(the accumulators). The top's synthesized netlist is unchanged by the
clean-up, bit for bit. Benches pass, and the mutant draws catch 29 of 30
(partition) and 28 of 30 (top). The top's new survivor removes the reset
of ``g_mse[1].u_mse.square``, whose stale value cannot reach an
accumulator, since ``square_track`` is reset to 0 and ``square`` is
loaded again every cycle; no bench can see it, and it is listed here.

Sign-off of the partition, commit bacb02c, both power cases::

   SIGNOFF PASS yotei_eq-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yotei_eq-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - functional case
     - shift case
   * - setup, worst of every mode and corner
     - +0.208 ns (func and mbist, slow)
     - same database
   * - hold, worst
     - +0.002 ns (func and mbist, fast)
     - same database
   * - power
     - 53.194 mW
     - 24.659 mW
   * - static IR drop (share 0.2%)
     - 0.043%
     - 0.029%
   * - port registers' clock spread, clock skew
     - 0.154 ns, 0.373 ns
     - same database
   * - cells, wire, utilization
     - 403,345 um2, 1.153 m, 54.14%
     - same database

Both runs were made with ``--record``, and ``runs/signoff.csv`` holds their
figures. The hand-off views of the partition (``make handoff-eq``) were
written from this run, and ``make handoff-sdc-check`` found each of the
eight stand-alone SDCs giving the same worst slack and every port's slack
as the project's constraints, within 0.044 ps, at the slow and the fast
corner.

Top
===

The top was built on R14's partition views with the flow of commit
7fd19e6: the new floorplan, the 32 scan head flops, the new grid, and the
repeaters on the delay-line SRAMs' clock wires. Stage by stage, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - head flops at 3.77 to 3.81 ns against the partitions' 3.74 ns; one
       repeater on the clock wire of ``g_macro[0]``'s SRAM; 347 hold buffers
   * - global route
     - no overflow (Metal2 36.5%, TopMetal1 7.4%), -1.50 ns before repair,
       -0.67 ns after (calibration clock-gate enables)
   * - detailed route
     - 0 markers, no antenna violation, 2.79 m of wire, 109 minutes
   * - ECO, extracted
     - -0.608 ns before, -0.182 ns estimated after sizing 17 gates,
       -0.417 ns once every net was routed again; hold -0.422 to +0.009 ns
   * - shift ECO
     - shift hold -0.926 ns before, 75 buffers, +0.017 ns after;
       functional setup -0.414 ns and hold +0.036 ns afterwards
   * - final
     - hold buffers 6.2% of cell area; one fanout of 9 against 8

Every miss of setup is in one cone. The register file's calibration clock
gates take their enable from ``ctrl_enable`` and from the delay line's
sample-phase registers, which sit by the south pins. The cone runs about
0.85 mm north through the sequencer's decode, some 4.8 ns of logic and
wire, and a clock gate must have its enable before its own clock, which
comes early in the tree. Repair after routing sized gates, but it could not
insert buffers on extracted parasitics, and the full reroute that followed
gave back what sizing had won. R08 missed the same endpoints by 0.23 ns.
The fix belongs in the cone itself (a register ahead of the decode, or the
gates placed at their enable logic), and is left to the next pass.

The clock tree balances the partitions' flops to the top's (u_eq clock
pins at 1.91 to 2.07 ns plus the partition's 1.78 ns, against 3.72 ns at
the top's flops), but the aclk flops arrive at 4.79 ns, 1.07 ns after the
clk flops. In shift they belong to ``scan_clk_top``'s group, so that group
spreads to 5.26 ns, and the own arrival check finds it only 1.862 ns from
``scan_clk_eq0`` at the slow corner, against 2 ns. Its 115 flops need
balancing with the clk tree in the next pass.

Sign-off of the top, commit a5474a9 with the pending list of that commit
(the clocks row was added after the run)::

   SIGNOFF FAIL yotei_top-func (not signed off): 28 passed; failed: clocks; open: slack, record; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL yotei_top-shift (not signed off): 28 passed; failed: clocks; open: slack, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - functional case
     - shift case
   * - setup, worst
     - -0.414 ns (func and mbist, slow)
     - same database
   * - hold, worst
     - -0.034 ns (capture, fast, ``det_data[8]``)
     - same database
   * - power
     - 250.0 mW
     - 127.7 mW
   * - static IR drop (share 1.4%)
     - 0.50% VSS, 0.43% VDD
     - 0.27% VSS, 0.21% VDD
   * - tap currents, VDD (``flow/scripts/tap_currents.py``)
     - 31.2, 43.6, 44.3, 44.6 and 44.7 mA
     - 21.8, 21.4, 21.3, 20.9 and 21.0 mA
   * - cells, wire, utilization
     - 387,425 um2 of own cells, 2.79 m, 73.9%
     - same database

DRC, LVS, routing, antenna, grid, IR, electrical items, crossings,
equivalence, the register proof, gatesim, bench, coverage, mutants, levels
and goals pass. The grid of case C2 meets its share with margin, where R12
read 3.79%: the estimate on the placed top (R14) had given the same 0.50%.

Own checks on the final databases (``make signoff-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan targets
     - pass, 35 (partition) and 142 (top)
   * - hold-buffer share
     - pass, 1.31% (partition), 6.17% (top)
   * - scan-group arrivals
     - partition pass; top fails at slow (1.862 ns between scan_clk_top
       and scan_clk_eq0, against 2 ns; spread 0.264 ns), passes at fast
       (3.144 ns, spread 0.086 ns)
   * - flat timing
     - func slow fails (setup -0.414 ns, the top's cone); func fast, shift
       slow and fast pass; boundary paths pass
   * - shift boundary proof
     - pass, 960 boundary endpoints
   * - scan shift, 40 chains
     - pass, 318 to 363 flops a chain, 13,214 in all
   * - reset check
     - pass
   * - final-netlist MBIST, capture, self-tests
     - pass, all 14 SRAMs from the register and from the test access
       port; five single-group captures; each self-test fails on its bad
       input

``make handoff`` wrote both levels' views, and ``make handoff-sdc-check``
found every hand-off SDC equal to the project's constraints at both
corners at both levels, with the top's worst slacks equal to sign-off's
(-0.4137 ns, -0.0340 ns).

Not run: the global-route detour report and congestion map of this pass
(the R14 trial's stand), and a clean rebuild with ``make signoff``.

.. image:: img/r15_top_final.png
   :width: 600
