=============
Release notes
=============

Release 2.1
===========

Release 2.1 is release 2.0's RTL, bench and constraints laid out with
antenna diodes where the router cannot judge the wire: at every SRAM
input, and beside every gate that an SRAM output drives, at both levels,
besides the diodes beside the gates of the partition's inputs and of
the partition outputs at the top. The top's flow ends with two sign-off
ECO passes (``5_9_signoff_eco`` and ``5_10_signoff_eco``) that put delay
cells at short hold endpoints, give a late port register a clock branch
of its own, buffer a hardened-block output near its capacitance limit
beside its pin, and set the top's diodes again after these repairs, so
that each stands beside a gate on the net it serves. Function,
floorplan, the partition's pins and the interface's ports are release
2.0's. The RTL, bench, constraints and flow are those of commit 3ba1280;
run R25 built both levels from an empty build folder at commit b106b4f,
which differs from it only in documents, and signed them off there.

Mend:

- Release 2.0's partition GDS breaks the kit's antenna rule on five nets
  into the coefficient SRAMs' address and BIST address pins, at ratios of
  228 to 247 against 200 once the SRAM's own wire and gates are counted
  and a diode counts only from the metal that joins it. Sign-off and the
  router's antenna check do not see these ratios. The GDS of both levels
  of release 2.1 pass that check (``make checks-antenna``, R25), which is
  one of the project's own checks. Release 2.1 supersedes release 2.0,
  whose GDS must not go to tape-out.

Both levels read SIGNOFF PASS in the functional and the shift power case
with the release bars (R25), and every run's figures equal its rows of
``runs/signoff.csv``. The README's table gives every target against
2.0's and 1.0's figures.

Known limitations:

- The partition places its diodes beside the gates that its SRAM outputs
  drive before its repairs, and has no pass that sets them again after
  them: 21 repair buffers that an SRAM output drives have no diode
  within 40 um. The antenna check passes on the partition and on the top
  with these nets as they are.
- Two gate shapes of one clock gate's enable in the partition stand at
  an antenna ratio of 201, within the 220 that may stand.
- As in release 2.0: the sum of a window is at most 2^29, so a limit of
  16,384 or more never sets an alarm; at W = 0 only perfect squares
  occur; the ID register still reads 0x5954_0100, so firmware cannot
  tell 2.1 from 2.0; the GDS carries no density fill, and the kit's
  density rules fail on it; power figures are estimates at the typical
  corner from zero-delay activity.

Release 2.0 (superseded)
========================

Release 2.1 supersedes release 2.0, whose partition GDS breaks the
kit's antenna rule (last item below) and must not go to tape-out.

Release 2.0 lays out both levels anew from RTL that holds the MSE alarm
and the mends of four RTL defects (run R22, commit 42f9aab for the
layouts and sign-off). The floorplan, the partition's pins and the
interface's ports are those of release 1.0.

New function:

- The MSE alarm: a 16-bit limit per sample (MSE_LIMIT at 0x038), one
  sticky alarm bit a track (MSE_ALARM at 0x03C, write one to clear) and
  their OR in STATUS bit 4, so that firmware learns of a degraded track
  without polling the sixteen MSE registers.

Mends:

- ``aresetn`` now puts every valid and ready output of the AXI slave low
  from the second aclk edge that samples it low, as specified. Release
  1.0 let BVALID or RVALID stand one edge longer, so a master released
  from reset could take a response for a transfer it never issued.
- The core reset acts one clk cycle later than in release 1.0 (at f + 3,
  ending at r + 3, f and r being the first edges that sample ``rst_n``
  low and high). The AXI slave takes no transfer inside it and answers
  an access in the first cycle after it normally. Release 1.0 could
  handshake a transfer inside the core reset and answer the first access
  after it with SLVERR.
- A CTRL write that sets ENABLE and changes LEAD_ROW no longer forwards
  first groups split by the old row: a group is taken only if ENABLE was
  high in its phase-0 cycle.
- Groups that start off the four-cycle grid no longer lose coefficient
  write-backs: a frame that would start an odd number of cycles, 13 or
  fewer, after the previous one waits one cycle, so its detector-bus
  output comes one cycle later than the other frames'.

Both levels read SIGNOFF PASS in the functional and the shift power case
(R22), recorded in ``runs/signoff.csv``. The README's table gives every
target against 2.0's and 1.0's figures.

Known limitations:

- The sum of a window is at most 2^29 (2^15 samples of at most 128
  squared), so a limit of 16,384 or more never sets an alarm.
- At W = 0 the sum is one squared error, so only perfect squares occur.
- The ID register still reads 0x5954_0100. Firmware can tell 2.0 from 1.0
  only by the SLVERR that 1.0 answers at 0x038.
- The GDS carries no density fill, and the kit's density rules fail on it.
- Power figures are estimates at the typical corner from zero-delay
  activity.
- The clean rebuild of 2.0 from one commit in a fresh clone has run only
  to the top's global route (R22 record).
- The partition's GDS breaks the kit's antenna rule on five nets into
  SRAM inputs, at ratios of 228 to 247 against 200 (R23, on 2.0's
  partition rebuilt at commit 9b17d9b). Release 2.1 mends it.

Release 1.1 (superseded, not released)
======================================

Release 1.1 made the MSE alarm as a functional ECO on release 1.0's final
top (runs R18 to R21). It was never signed off, and release 2.0, which
holds the alarm in its RTL, supersedes it. Its scripts, patches and
sign-off configuration stay in the tree outside make and CI and run at
commit 4f258e0. Its goal for cells added was 1,496, the plan's estimate
of 400 to 700 corrected from the first synthesis of the patch (run R18);
its last layout, R21c, added 2,545 cells and missed it.

Release 1.0
===========

Release 1.0, commit f6eb843, is the first complete Yotei-RDC: the top level ``yotei_top``
with its four hardened ``yotei_eq`` partitions and 14 SRAMs, built in IHP
SG13G2 at 137.5 MHz (7.272 ns) and signed off at both levels. It is the
design of the closure runs, rebuilt from an empty build folder in run R17
and judged there with the release bars, under which any open item fails.
No function was added after run R16.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
     - state
   * - RTL
     - ``rtl/``
     - frozen at commit 8b0e50d (R13), with three later changes, each
       with its reason in the review table
   * - testbench and cases
     - ``tb/``, ``tests/cases/``, ``model/``
     - 12 bench runs at both levels, with the checks of commit d1b33fe
       for weight saturation, the weight address and the March element
       order
   * - constraints, one file a mode and level
     - ``constraints/``
     - func, shift, capture and mbist at both levels
   * - flow
     - ``Makefile``, ``flow/``
     - Yosys and OpenROAD, synthesis to GDS, with thread counts pinned
   * - sign-off configuration
     - ``signoff/``
     - locked limits, empty pending list
   * - hand-off views
     - ``make handoff`` into ``build/handoff/``
     - GDS, abstract LEF, netlists, Liberty and SPEF at three corners, an
       SDC a mode and corner, scan description, with a manifest; built
       from the run's databases and not kept in the repository
   * - documents
     - ``doc/``, ``runs/``
     - specification, interface, integration and hand-off notes, review
       table, run records

Sign-off
--------

``make release`` ran every sign-off with the release bars in run R17, on
layouts rebuilt from an empty build folder that equal run R16's byte for
byte, and compared each run's figures with R16's record::

   SIGNOFF PASS yotei_eq-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yotei_eq-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yotei_top-func: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS yotei_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``yotei_eq``
     - ``yotei_top``
   * - setup and hold, worst of every mode and corner
     - +0.150 ns, +0.026 ns
     - +0.147 ns, +0.025 ns
   * - power, functional and shift (estimates)
     - 52.6 mW, 24.4 mW
     - 243.4 mW, 123.7 mW
   * - static IR drop, functional and shift
     - 0.049%, 0.030% (share 0.2%)
     - 0.69%, 0.38% (share 1.4%)
   * - outline
     - 1209.60 x 967.68 um
     - 3369.12 x 2135.70 um
   * - cells, wire, utilization
     - 399,422 um2, 1.16 m, 53.8%
     - 362,847 um2 of own cells, 2.18 m, 73.6%
   * - line and branch coverage, mutants caught
     - 99.3% and 98.3%; 29 of 30, control 18 of 20
     - 98.5% and 98.0%; 29 of 30, control 20 of 20

The project's own checks passed on the same databases: flat timing in
func and shift at both corners, scan groups 2.802 ns apart with 0.227 ns
of insertion spread, scan shift through all 40 chains, the reset check,
the shift boundary proof, hold buffers at 1.53% of cell area, and MBIST
of all 14 SRAMs and the five single-group captures on the final
netlists. The hand-off views of R17 passed their SDC check in 16 mode and
corner pairs.

To rebuild the release from a clean checkout: ``make release`` (or ``make
signoff`` without the release bars) builds both levels and runs every
sign-off and check, and ``make handoff HANDOFF_RUN=R17`` writes the
views.

Known limitations
-----------------

Each item below was found by a sign-off note, a trial or a mutant run,
and none of them is on the sign-off pending list, which is empty.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect and what would close it
   * - no density fill in the GDS
     - the kit's density deck on the partition without fill (R17 trial):
       Metal2 12.9%, Metal3 16.2%, Metal4 13.1%, Metal5 4.1% against a
       35% minimum, TopMetal1 14.3% and TopMetal2 0% against 25%; the
       best of three fill attempts (OpenROAD's fill with 2 um shapes
       0.6 um apart) reaches Metal2 27.0%, Metal3 28.0%, Metal4 38.0%,
       Metal5 45.9%, TopMetal1 14.3%, TopMetal2 46.8%
     - The GDS holds filler and decap cells but no density fill, and
       sign-off does not check density. The chip's fill must reach the
       kit's minimums over the block, and the fill's capacitance is not in
       the SPEF. Closing it needs fill in the database before the final
       extraction, with the density rules in sign-off.
   * - power figures
     - 243.4 mW functional and 123.7 mW in shift at the top, 52.6 mW and
       24.4 mW a partition (R16, reproduced in R17)
     - Estimates: the typical corner, with activity from a zero-delay run
       that leaves out glitch power. The IR drop rests on them, static and
       with ideal supplies at the taps.
   * - DRC scope at the release
     - 0 markers
     - The kit's extra rules are left out at a release of over 10,000
       cells, and the SRAMs are black boxes. The density trial's full deck
       found 2,304 off-grid Metal1 pin markers inside the kit's SRAM cell
       RM_IHPSG13_1P_BLDRV and nothing in the block's own layout.
   * - antenna at the partition pins
     - not checked by sign-off at the top; the own check after the
       release reads the worst ratio at 123.0 of 200 (61.5%, on
       ``u_eq2/in_data[5]``)
     - The partition's abstract LEF carries no ANTENNAGATEAREA, so the
       top's antenna check skips the wires that end on partition inputs.
       ``make checks-partition-antenna`` gives each of the 256 inputs the
       gate area it drives inside the partition, without credit for the
       antenna diode that each input also has, and checks the top's
       routing again. It was added after the release runs and run on
       R17's databases.
   * - register proof of the partition
     - 361 of 8,404 compare points on 20,000 random cycles
     - The FIR accumulators are compared by simulation where the proof is
       incomplete. Both proofs hold scan_en and scan_mode low; the scan
       paths are covered by the scan shift and capture runs on the final
       netlists.
   * - mutant survivors
     - partition 29 of 30 and control 18 of 20, top 29 of 30
     - Each survivor is listed with its reason in run record R17. One is
       equivalent, one is hidden by the simulator's part-select, one
       differs only in the first clock of a reset, and one delays a loop
       gain update by a cycle that the specification does not fix.
