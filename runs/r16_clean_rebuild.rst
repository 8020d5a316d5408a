=====================================================
R16 Clean rebuild: both levels from an empty build
=====================================================

The build folder was empty at the start of this pass, so both levels were
built from committed files alone: the partition with ``make`` from
synthesis to GDS on the cleaned RTL of commit bacb02c, then the top on the
partition's final views, with the fixes of commit 6c86fd7 and the ECO
stages of the commit that records this run. Thread counts are the flow's
own (4 up to placement, 8 from the tree on). A trial top (build folder
``build/top_trial``, 6 threads, views written from the partition's
clock-tree stage on estimated parasitics) was taken to global route to
judge the RTL and tree changes while the partition routed; it was stopped
in detailed routing, and none of its figures below is a sign-off figure.

Partition
=========

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis to placement
     - 20,702 cells from synthesis; 2.5 minutes to placement
   * - clock tree, global route
     - worst slack +0.05 ns after the tree (estimated)
   * - detailed route
     - 0 markers, 1.157 m of wire, 32 minutes
   * - ECO, extracted
     - setup +0.150 ns, hold +0.026 ns: no repair needed
   * - final
     - one fanout of 11 against 8 (``_32220_/Y``); electrical items pass

Sign-off of the partition, commit 6c86fd7, both power cases, each run
with ``--record``::

   SIGNOFF PASS yotei_eq-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yotei_eq-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - functional case
     - shift case
   * - setup, worst of every mode and corner
     - +0.150 ns (func and mbist, slow)
     - same database
   * - hold, worst
     - +0.026 ns (func and mbist, fast)
     - same database
   * - power
     - 52.56 mW
     - 24.36 mW
   * - static IR drop (share 0.2%)
     - 0.049%
     - 0.030%
   * - cells, wire, utilization
     - 399,422 um2, 1.157 m, 53.80%
     - same database

The register proof passes on the new synthesis, so the partition's
netlist and RTL now come from one commit; ``runs/signoff.csv`` holds these
figures.

.. image:: img/r16_eq_final.png
   :width: 500

Top
===

Changes from R15, each from a cause read in R15's reports or in this
run:

* RTL: the delay line's quiet flag is registered in the register file
  (review case C1, the setup cone of the calibration clock-gate enables,
  which began at the sample registers by the south pins). Nothing starts
  the line while ENABLE is low, so the registered flag is high only while
  the line is quiet; IDLE rises one cycle later. Benches pass, 22 of 22
  items.
* Clock tree: the register port's root takes 32 buffers of the core
  root's kind in place of a chain of delay cells, whose last cell drove
  the tree's root at 0.27 ns of slew.
* ECO: the top's ECO stages repair one mode each (func, shift, capture)
  against an extraction made in a session of its own, and route only the
  nets of new, moved and resized cells. The first attempt kept the clock
  nets' wires after extracting in the same session, and the router
  stopped on a non-orthogonal wire that extraction had left (DRT-1010),
  so the stage passed the routed database on unrepaired. In func, slew and
  capacitance are repaired with a 10% margin.
* Grid: each VDD tap is a 20 um finger from the power rail to the north
  edge through a gap in the ground rail, east of its VSS tap.

Stage by stage, at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - trial, global route (early partition views)
     - no overflow; -0.12 ns before repair, 0.00 ns after (R15: -1.50 and
       -0.67 ns)
   * - clock tree
     - head flops at 3.67 to 3.72 ns against the partitions' 3.65 ns; aclk
       flops 3.89 ns, clk flops 3.75 ns (estimated); 284 hold buffers
   * - global route
     - no overflow (Metal2 30.2%, TopMetal1 1.5%), +0.01 ns
       before repair, +0.03 ns after; longest route 1,188 um for a span of
       1,045 um, largest detour over 200 um of span 2.10 times
   * - detailed route
     - 0 markers, no antenna violation, 2.18 m of wire, 62 minutes
   * - functional ECO, extracted
     - setup +0.145 ns and hold -0.017 ns before; 2 buffers for
       capacitance with margin, 2 hold buffers, 11 nets, 7 wires rerouted;
       setup +0.147 ns, hold +0.041 ns after
   * - shift and capture ECO
     - hold +0.040 ns in both: no repair needed
   * - final
     - aclk flops at 3.95 ns against the clk flops' 3.77 ns (extracted);
       hold buffers 1.5% of cell area

.. image:: img/r16_top_place.png
   :width: 500

.. image:: img/r16_top_congestion.png
   :width: 500

First sign-off, R16a
--------------------

The layout before the capacitance margin was added to the functional ECO
(its hold repair of one buffer on the same database) was signed off in
both power cases, with the pending rows of R15 still listed::

   SIGNOFF FAIL yotei_top-func (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL yotei_top-shift (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

Slack, clocks and record failed only because their pending rows had
nothing left to cover; those rows and the own checks' rows are removed.
The one real miss was electrical: ``u_delay_line.g_macro[0]``'s
``A_DOUT[53]`` drove 64.49 fF against its 64 fF limit at the slow corner,
a 317 um wire to a repair buffer, which the flow's extraction had read
just under the limit. Everything else passed: DRC, LVS, routing,
antenna, grid, IR, crossings, equivalence, the register proof, gatesim,
bench, coverage, mutants, levels and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - functional case
     - shift case
   * - setup, worst of every mode and corner
     - +0.147 ns (func and mbist, slow)
     - same database
   * - hold, worst
     - +0.025 ns
     - same database
   * - clocks
     - port skew 0.293 ns, clock slew 60 ps; clk flops 3.774 ns, aclk
       flops 3.946 ns (slow)
     - groups at 3.35 to 3.78 ns (slow)
   * - power
     - 243.43 mW
     - 123.66 mW
   * - static IR drop (share 1.4%)
     - 0.69% VSS, 0.66% VDD
     - 0.38% VSS, 0.33% VDD
   * - tap currents, VDD (``flow/scripts/tap_currents.py``)
     - 34.6, 44.3, 43.2, 42.5 and 38.2 mA
     - 21.9, 21.9, 21.1, 20.0 and 18.0 mA
   * - cells, wire, utilization
     - 362,833 um2 of own cells, 2.18 m, 73.6%
     - same database

The IR drop rose from R15's 0.50% with the gaps that the power fingers cut
into the ground rail; it stays within half the share.

Own checks on R16a's final databases (``make signoff-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan targets
     - pass, 35 (partition) and 142 (top)
   * - hold-buffer share
     - pass, 1.53% (partition), 1.53% (top)
   * - scan-group arrivals
     - pass: top groups 2.802 ns apart at slow (R15: 1.862 ns), 3.498 ns
       at fast; insertion spread 0.227 ns and 0.094 ns
   * - flat timing
     - pass in func and shift at both corners: func slow setup +0.147 ns,
       hold +0.181 ns; func fast hold +0.020 ns; boundary paths met
   * - shift boundary proof
     - pass, 960 boundary endpoints
   * - scan shift, 40 chains
     - pass, 318 to 363 flops a chain, 13,215 in all
   * - reset check
     - pass
   * - final-netlist MBIST, capture, self-tests
     - pass, all 14 SRAMs from the register and from the test access
       port; five single-group captures; each self-test fails on its bad
       input

.. image:: img/r16_top_final.png
   :width: 600

Mutants
=======

The mutant draws of this run catch 29 of 30 at each level (96.7%, target
85%), and 17 of 20 of the partition's control draw (85%). The survivors
are weaknesses of the benches, listed here and not yet answered by a
better test:

* partition, all logic: ``u_coeff.g_update[5].difference[7]`` stuck at 1
  in the saturation compare ``difference > 2047``
  (``rtl/eq/yotei_eq_coeff.sv``, line 140): no bench drives track 5's
  weight update near the saturation bound;
* partition, control: bit 0 of the MBIST engine's next state inverted
  after ``element != 3'd5`` (``rtl/common/yotei_mbist_engine.sv``, line
  96): the partition bench's MBIST run does not check the element order
  closely enough to see it;
* top, all logic: bit 5 of ``12 * weight_tap_held`` inverted in
  ``u_eq1``'s weight read address (``rtl/eq/yotei_eq_coeff.sv``, line
  270): the top bench reads back too few weight words of partition 1.

Final sign-off, R16
-------------------

The final layout (flow of commit 25382a6, the functional ECO with its
capacitance margin: two buffers, two hold buffers) was signed off in both
power cases with an empty pending list, each run with ``--record``::

   SIGNOFF PASS yotei_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS yotei_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal R16a's in the table above to the digits given (setup
+0.147 ns, hold +0.025 ns, 243.43 and 123.66 mW, IR 0.69% and 0.38%, the
same tap currents), with 362,847 um2 of own cells. The own checks were
run again on these final databases of both levels (``make
signoff-checks``) and passed with the same figures. ``make handoff
HANDOFF_RUN=R16`` wrote both levels' views at commit b8877b2 with clean
manifests, and ``make handoff-sdc-check`` found every hand-off SDC equal to
the project's constraints in 16 mode and corner pairs, within 0.034 ps of
worst slack.

Not run: ``make signoff`` as one command (the stages and sign-offs of this
run were started one by one, and the partition was signed off at commit
6c86fd7, whose flow builds the same partition), and ``signoff run
--release``.
