=====================================
R22: release 2.0, both levels anew
=====================================

Run R22 laid out both levels anew from the RTL of commit 1254fe7, which
holds the MSE alarm and the mends of four RTL defects: the AXI slave's
outputs after aresetn, the slave's view of the core reset, the delay
line's groups around an enabling CTRL write that changes LEAD_ROW, and the
partition's dispatch after groups off the four-cycle grid. The build
folder started empty. Stages ran on 4 threads to placement and on 8 from
the clock tree on.

.. image:: img/r22_top_final.png

The final top of R22b, and below it the final partition.

.. image:: img/r22_eq_final.png

Mends and their tests
=====================

Each mend has a test in the top's bench that fails on the former RTL and
passes on this one. The sign-off tool takes at most 12 bench runs, so the
tests run as second phases of existing runs (``+also=NAME``, after an
``rst_n`` pulse). On the former RTL the bench read 18 of 22 items, the
four runs with a new phase failing; on commit 1254fe7's RTL, 22 of 22.

.. list-table::
   :header-rows: 1

   * - defect
     - mend
     - test, and its first failure on the former RTL
   * - aresetn cleared BVALID one aclk edge late
     - the slave is reset by the aresetn synchronizer's output directly
     - ``axi_reset``: "outputs high after E2 and before E3, at E2: BVALID
       ... write response handshake at E3"
   * - the slave took transfers inside the core reset and answered the
       first after it with SLVERR
     - the core reset gains one flop (it acts at f + 3 and ends at
       r + 3), and the slave raises ready only when the core-reset
       synchronizer's output and the flop after it are high
     - ``core_reset_port``: "taken at f + 5, inside the core reset"
   * - an enabling CTRL write that changes LEAD_ROW swapped the rows of
       the first groups
     - a group is taken only if ENABLE was high in its phase-0 cycle
     - case ``rowswitch``: "lane 0 word 489: expected 903, got 8fa"
   * - frames one cycle off the grid lost coefficient write-backs
     - a frame that would start an odd number of cycles, 13 or fewer,
       after the previous one waits a cycle; the B entries are double
       buffered
     - case ``oddgaps``: "lane 0 word 26: expected abd, got abf"

Taking the slave's view of the core reset from the synchronizer's first
stage, with the core reset left at f + 2, was tried on the synthesized
top and fails sign-off's crossing check: "stage 1 of 2
(u_core_reset.stage1) must feed one flip-flop of its own clock and nothing
else". The extra flop moves the core reset one clk cycle later, so the
slave can see it coming from the synchronizer's output.

The mutation check then left the control-draw mutant
``u_reorder.start_age[2]`` stuck at 0 alive: it makes frames wait after
even gaps of 14 cycles or more, which changes no data. The ``oddgaps``
phase gained a frame-spacing test (34 frames at spacings of 8 to 64
cycles, each first output a fixed latency after its B3, one cycle later
exactly where the rule makes the frame wait), which kills it (commit
42f9aab). ``u_reorder.dispatching`` stuck at 0 survives: the partition's
enable falls at least 7 cycles after a frame's B3 reaches it, and
STATUS can't be read inside the one cycle in which the mutant differs.

Partition
=========

The partition went from synthesis to GDS in 20 minutes (detailed route
15 minutes) and needed no ECO repair::

   before: setup 0.127 ns, hold 0.006 ns
   slew and capacitance violations: 0
   no repair needed

Both power cases read SIGNOFF PASS with 29 checks each, and the record
took the new figures (commit 493839d).

Top
===

R22a, with commit 1254fe7's flow, failed sign-off in two checks
(28 passed)::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.021479 ns, u_register_file.drained_q[1]
                 to u_register_file.g_cal[10].u_cal_gate.u_cell/GATE
   FAIL  clocks  slew/func/typ_1p20V_25C: 217.84 ps (at most 150),
                 u_register_file.cfg_rdata_q[46]$_DFF_PN0_/CLK; 4 of 3071 pins over

The func repair had read +0.021 ns before rerouting the nets it touched
and -0.019 ns after. Its setup margin goes from 0.02 to 0.08 ns, which on
R22a's routed database gave +0.019 ns after the reroute. The clock slew
came from a register-tree branch whose buffer, already the strongest,
stood 1.2 mm from its farthest flops; one other branch was 1.07 mm long.
The clock-tree stage now gives loads more than 200 um from such a driver
a buffer at their centroid (commit 42f9aab). R22b is the top rebuilt
from its clock tree with both fixes.

R22b's func repair read -0.358 ns before and +0.059 ns after its reroute,
and the shift and capture stages kept it::

   before: setup -0.358 ns
   nets of new or moved cells: 50, wires removed: 49
   after, func: setup 0.059 ns, hold 0.042 ns
   after, capture: setup 9.978 ns, hold 0.035 ns

Sign-off
========

Each level ran once with ``--record`` in both power cases, which renewed
its rows of ``runs/signoff.csv``, and then again with the release bars,
under which an open item fails and every figure is compared with the
record.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``yotei_eq`` func and shift, ``--record`` (commit 1254fe7)
     - SIGNOFF PASS, 29 passed each
   * - ``yotei_eq`` func and shift, release bars (commit 42f9aab, whose
       partition bench adds the four test phases)
     - SIGNOFF PASS, 30 passed each
   * - ``yotei_top`` func and shift, ``--record`` (commit 42f9aab)
     - SIGNOFF PASS, 30 passed each
   * - ``yotei_top`` func and shift, release bars
     - SIGNOFF PASS, 31 passed each

.. list-table::
   :header-rows: 1

   * - figure
     - R22
     - release 1.0 (R16, R17)
   * - partition setup and hold, worst of every mode and corner
     - +0.127 ns, +0.006 ns
     - +0.150 ns, +0.026 ns
   * - top setup and hold
     - +0.059 ns (drained_q to a CAL clock gate), +0.035 ns
     - +0.147 ns, +0.025 ns
   * - top port skew, clk at slow
     - 0.447 ns (limit 0.5)
     - 0.293 ns
   * - synthesized cells, partition and top
     - 20,693 and 13,411
     - 20,702 and 11,911
   * - power, partition and top, functional and shift (estimates)
     - 53.4 and 25.5 mW; 248.3 and 129.4 mW
     - 52.6 and 24.4 mW; 243.4 and 123.7 mW
   * - static IR drop, partition and top, functional and shift
     - 0.059% and 0.038%; 0.696% and 0.384%
     - 0.049% and 0.030%; 0.69% and 0.38%
   * - hold-buffer share, partition and top
     - 1.49%, 4.02%
     - 1.53%, 1.53%

The top's hold-buffer share grew from 1.53% to 4.02%; it is well under
the 10% bar, and its cause was not traced in this run.

Mutants: the top caught 28 of 30 (control 20 of 20) and the partition 30
of 30 (control 17 of 20). The survivors:

* top: ``g_mse[1].u_mse.square`` never reset. It is overwritten from the
  reset magnitude in the first cycle, before ``square_track``, which is
  reset, lets any sum use it, so the mutant is equivalent.
* top: bit 5 of ``12 * weight_tap_held`` inverted, hidden by Verilator as
  in release 1.0 (R17 record).
* partition, control: ``u_reorder.slot_valid`` never reset and the
  loop-gain write condition for ``ki_shift``, as in release 1.0 (R17
  record).
* partition, control: ``u_reorder.dispatching`` stuck at 0. It differs
  only in the one cycle between a frame's B3 reaching the partition and
  its first slot (two for a waiting frame), and only with the
  partition's enable already low. The enable falls at least 7 cycles
  after a frame's B3 reaches the partition, because a disable is answered
  only once the delay line has forwarded its last group, and a STATUS read
  can't be decoded inside that cycle. A probe over all 12 bench runs found
  no cycle in which the mutant changed ``cfg_drained``. Only a bench at
  the partition's own configuration bus could reach it.

Own checks
==========

``make signoff-checks`` passed on R22's final databases::

   floorplan_targets yotei_eq: PASS, 35 targets met
   floorplan_targets yotei_top: PASS, 142 targets met
   scan_arrival yotei_top slow: PASS, closest groups 2.632 ns apart, insertion spread 0.192 ns
   scan_arrival yotei_top fast: PASS, closest groups 3.364 ns apart, insertion spread 0.071 ns
   partition_antenna yotei_top: PASS, 256 partition input pins, worst cumulative area ratio 117.31 of 200
   scan_shift yotei_top: PASS, 40 chains of 334 to 373 flops (13665 in all) shift two patterns exactly
   reset_xcheck yotei_top: PASS, 30 control outputs known in all 64 cycles after reset
   flat_timing func slow: PASS, setup WNS 0.059 TNS 0.000, hold WNS 0.100 TNS 0.000
   flat_timing func fast: PASS, setup WNS 2.726 TNS 0.000, hold WNS 0.010 TNS 0.000
   shift_boundary: PASS, 980 boundary endpoints in 4 copies, 0 failures
   netlist_mbist yotei_top: PASS, all 14 macros pass March C- started from the register and from the test access port
   netlist_capture yotei_top: PASS, 5 captures match the synthesized netlists' next state, and the stopped groups hold

Each check's self-tests on bad inputs failed as expected in the same run.

Hand-off
========

``make handoff HANDOFF_RUN=R22`` wrote both levels' views (23 files at
the top) into ``build/handoff``. ``make handoff-sdc-check`` passed::

   handoff_sdc: PASS, worst slack and every port's slack agree within 0.1 ps in 16 mode and corner pairs (worst slack apart by 0.049 ps at most)

Partial rebuild
===============

A fresh clone at commit 4e1bf79 rebuilt the partition to GDS and the top
to its global route in an empty build folder. Against R22's files:

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``yotei_eq``
     - every stage database, the final netlist and DEF equal byte for
       byte, except the global-route database (48 bytes apart, with equal
       reports and an equal detailed route); SPEF differs only in its
       date line, GDS in its time stamps
   * - ``yotei_top``
     - synthesis, floorplan, grid, placement, clock tree and shift stage,
       and the partition's abstract and timing views, equal byte for byte;
       the global-route database 32 bytes apart, with equal reports

Not run
=======

* The top's detailed route, ECO stages and final stage from one commit in
  a fresh clone (about 70 minutes), and sign-off on such a rebuild. R22
  started from an empty build folder, but the top's stages from the clock
  tree on ran again at commit 42f9aab.
* No density-fill trial; release 1.0's trials (R17) still describe the
  unfilled GDS.
