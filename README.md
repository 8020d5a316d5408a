# Yotei-RDC

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel. Each track is read by two readers in two head rows. The block
delays the leading row's samples to line up with the trailing row,
interpolates both readers of a track to one timing phase, filters each with
an adaptive FIR whose weights are chosen by the track's lateral offset, and
sums them for the sequence detectors. It is built in IHP SG13G2 at 137.5 MHz
(7.272 ns) as a top level, `yotei_top`, with four hardened equalizer
partitions, `yotei_eq` (`u_eq0` to `u_eq3`), and 14 SRAMs.

![Top level after routing, run R22](runs/img/r22_top_final.png)

The final top of run R22: the four partitions on the east, the
delay-line SRAMs on end in the two west corners with the west ports
between them, and the top's own logic east of them.

**Release 2.1** is release 2.0's RTL, bench and constraints laid out
anew (runs R23 and R24, `runs/r23_release_2_1.rst`,
`runs/r24_top_signoff_eco.rst`) with an antenna diode at every SRAM
input and beside every gate that an SRAM output drives, at both levels.
Release 2.0's partition GDS breaks the kit's antenna rule on five nets
into SRAM inputs, at ratios of 228 to 247 against 200 once the SRAM's
own wire is counted and a diode counts only from the metal that joins
it; sign-off does not check this. The own check `make checks-antenna`
now runs the kit's antenna deck that way on both levels' GDS. Its
partition (commit a1fa6b6) reads SIGNOFF PASS
in both power cases, with the record and with the release bars, and
passes the antenna check with two gate shapes of one clock gate at 201,
which stand. Its top failed sign-off in R23 in three checks; the flow
now ends the top with two sign-off ECO passes (commit 3ba1280, run R24)
that mend all three in the flow's own extraction: a buffer beside the
SRAM pin that drove 71.6 fF, a clock branch of its own for the port
register that was 0.667 ns late (0.320 ns in the flow's extraction), and delay cells at the
hold endpoints. They also set the top's diodes after the repairs.
Both of the top's sign-off runs in R24 (`--record`, functional and shift
power cases) read SIGNOFF PASS (setup +0.076 ns, hold +0.037 ns, port
skew 0.442 ns against 0.5 ns), and the antenna check passes on its GDS.
Release 2.1 is not yet complete: the top's release-bar runs, the own
checks on the final databases, and the hand-off views and notes for 2.1
have not run. Until they have, release 2.0 is the latest complete
release, and its GDS must not go to tape-out as it is.

**Release 2.0** is both levels laid out anew (run R22,
`runs/r22_release_2_0.rst`) from RTL that holds the MSE alarm
(MSE_LIMIT, MSE_ALARM and STATUS.ALARM) and the mends of four RTL
defects: the AXI slave's outputs now fall at the second aclk edge that
samples `aresetn` low, the slave takes no transfer inside the core reset
and answers the first one after it normally, a CTRL write that sets
ENABLE and changes LEAD_ROW no longer swaps the rows of the first groups,
and groups that start off the four-cycle grid no longer lose coefficient
write-backs. Each mend has a bench test that fails on the former RTL and
passes now. Its RTL, bench, constraints and flow are those of commit
42f9aab, on which the sign-off runs ran; later commits add only
documents. Both levels read SIGNOFF PASS in the functional and the shift
power case, with the record and again with the release bars, under which an open item fails (run R22).
Its partition GDS breaks the antenna rule as above; release 2.1
supersedes it.

**Release 1.0** is commit f6eb843 and builds from its
own files there (run R17 rebuilt and signed it off). Its figures stand
beside 2.0's in the table.

**Release 1.1**, the MSE alarm made as a functional ECO on release 1.0's
final top (runs R18 to R21), was never signed off and is superseded by
release 2.0, which holds the alarm in its RTL. Its scripts
(`flow/alarm.mk`, `flow/alarm/`), patches (`eco/`) and sign-off
configuration (`signoff/yotei_top_1_1.toml`) stay in the tree, outside
make and CI, and run at commit 4f258e0. With the ECO no longer needed,
its goals leave with it: its cells-added goal of 1,496 (the plan's
estimate corrected from the patch's first synthesis) was missed at
2,545 cells in R21c.

## Targets and results

Release 2.0's figures come from run R22 at commit 42f9aab (sign-off
with `--record`, then every run again with the release bars),
and release 1.0's from runs R16 and R17 at commit d1b33fe. Logic cells
leave out buffers and ties; placed cells are sign-off's count of the final
layout.

Release 2.1's partition (run R23, commit a1fa6b6) reads setup +0.315 ns
and hold +0.021 ns at sign-off, with 19,232 logic cells (20,693
synthesized, 27,506 placed, the 905 new diodes among them), 53.5 mW and
25.5 mW, and an IR drop of 0.051% and 0.038%. Its GDS passes the antenna
check, two gate shapes of one clock gate's enable standing at 201. Its
coverage and mutant figures are 2.0's. The top's figures follow once it
is closed.

| target | goal | release 2.0 (R22) | release 1.0 (R16, R17) |
|---|---|---|---|
| antenna ratio on the GDS, SRAM wire counted, a diode counted only from the metal that joins it (`make checks-antenna`) | at most 200 | partition: five SRAM input nets at 228 to 247 (R23, on the partition rebuilt at commit 9b17d9b); top: not run | not run |
| sign-off verdict, both levels, both power cases | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup +0.127 ns, hold +0.006 ns | setup +0.150 ns, hold +0.026 ns |
| setup and hold at sign-off, yotei_top | 0 ns | setup +0.059 ns, hold +0.035 ns | setup +0.147 ns, hold +0.025 ns |
| router markers and overflow, both levels | 0 | 0, and routing, DRC and LVS pass at sign-off | 0, and routing, DRC and LVS pass at sign-off |
| scan groups at the top | 2 ns apart, insertion within 0.3 ns | 2.632 ns apart at slow, 3.364 ns at fast; insertion within 0.192 ns slow, 0.071 ns fast | 2.802 ns apart at slow, 3.498 ns at fast; insertion within 0.227 ns slow, 0.094 ns fast |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | 550.1 |
| logic cells per partition | about 18,000 | 19,232 (20,693 synthesized, 26,660 placed) | 19,237 (20,702 synthesized, 26,173 placed) |
| top's own logic cells | about 12,000 | 12,555 (13,411 synthesized, 20,320 placed) | 11,176 (11,911 synthesized, 18,262 placed) |
| logic cells in all, top and four partitions | about 84,000 | 89,483 | 88,124 |
| SRAMs | 14 | 14 | 14 |
| partition outline | 1.25:1, at most 1,175,000 um2 | 1209.60 x 967.68 um (1,170,506 um2) | the same |
| top outline | about 1.6:1, at most 7,200,000 um2 | 3369.12 x 2135.70 um (7,195,430 um2) | the same |
| scan chains | 8 a group, at most 500 flops | 40 chains of 334 to 373 flops | partition 322, top 363 with head flops |
| line and branch coverage | 90% | top 98.5% and 98.1%; partition 99.3% and 98.4% | top 98.5% and 98.0%; partition 99.3% and 98.3% |
| mutants caught | 85% (control draw 70%) | top 28 of 30 (control 20 of 20), partition 30 of 30 (control 17 of 20) | top 29 of 30 (control 20 of 20), partition 29 of 30 (control 18 of 20) |
| hold-buffer share of cell area | under 10% | partition 1.49%, top 4.02% | partition 1.53%, top 1.53% |
| static IR drop | top 1.4%, partition 0.2% | partition 0.059% (functional), 0.038% (shift); top 0.696% (functional), 0.384% (shift); at estimated power of 248.3 mW and 129.4 mW | partition 0.049%, 0.030%; top 0.69%, 0.38%; at 243.4 mW and 123.7 mW |

## RTL freeze

The RTL was frozen at its state in commit 8b0e50d (record R13). Release
1.0 added three changes with their reasons in the review table (cases C3,
C5 and C1). Release 2.0 adds the MSE alarm and the four mends above, each
from a failing test (commit 1254fe7). An RTL change needs a reason from a
report, a review finding or a failing test.

## What is closed and what is open

Closed for release 2.0 (run R22, `runs/r22_release_2_0.rst`): the RTL
with the alarm and the four mends, each with its test; both levels laid
out anew and signed off in both power cases, recorded in
`runs/signoff.csv`, and every run again with the release bars;
the project's own checks on R22's final databases (floorplan targets,
hold-buffer share, scan-group arrivals, flat timing in func and shift at
both corners, the shift boundary proof, scan shift through 40 chains, the
reset check, the partition-antenna check, final-netlist MBIST and
capture), each failing on its bad inputs; the hand-off views of R22
(`make handoff`) and their SDC check (`make handoff-sdc-check`: worst slack and every port's slack agree within 0.1 ps in 16 mode and corner pairs); the worst-path table
`runs/worst_paths_2_0.rst` (`make worst-paths`, from the release runs' folders; release 1.0's is `runs/worst_paths_1_0.rst`). `signoff/pending` is empty.

Closed for release 2.1 so far (runs R23 and R24,
`runs/r23_release_2_1.rst`, `runs/r24_top_signoff_eco.rst`):
the antenna diodes at every SRAM input and beside every gate that an SRAM
output drives, at both levels; the antenna check `make checks-antenna`,
which fails on its bad inputs (`make checks-selftest`) and on release
2.0's partition; the partition laid out anew, signed off in both power
cases with `--record` (renewing its rows of `runs/signoff.csv`) and again
with the release bars, and passing the antenna check; the top's three
sign-off misses of R23, each traced and mended by the two sign-off ECO
passes (`flow/top/signoff_eco.tcl`), which also set the top's diodes
again after its repairs; the top signed off in both power cases with
`--record` (R24); the antenna check on R24's final top; CI (`.ci/run`
with an empty HOME) at commit 3ba1280, in 42 minutes beside two sign-off
runs.

Open:
- Release 2.0's partition GDS breaks the kit's antenna rule on five nets
  into SRAM inputs, at 228 to 247 against 200 (R23). Release 2.1 mends it
  but is not complete.
- Release 2.1's top (commit 3ba1280, run R24) reads SIGNOFF PASS with
  `--record` in both power cases (renewing its rows of
  `runs/signoff.csv`), but its release-bar runs, the own checks on the
  final databases, the hand-off views and notes for 2.1 and the
  worst-path table have not run.
- The partition sets its diodes beside the gates that its SRAM outputs
  drive before its repairs, and has no pass that sets them again: in
  R23's partition, 21 repair buffers that an SRAM output drives have no
  diode within 40 um. The antenna check passes on both levels with these
  nets as they are. The top's sign-off ECO passes set the top's diodes
  again after its repairs.
- The partition's antenna check lists two gate shapes of one clock gate's
  enable at 201, within the 220 that stand.
- The GDS carries no density fill, and the kit's density rules fail on it
  (release 1.0's trials in R17 give the figures; R22 ran no fill trial).
- Power is an estimate at the typical corner from zero-delay activity.
- Mutants that survive, each with its reason in the R22 record: at the
  top, `square` never reset in the MSE monitor (equivalent: it is
  overwritten before any use) and bit 5 of the weight read's part-select
  index (hidden by the simulator, as in release 1.0); in the partition's
  control draw, `slot_valid` never reset and the loop-gain write
  condition (as in release 1.0), and `dispatching` stuck at 0, which no
  access at the top's ports can observe.
- The top's antenna check skips the wires to partition inputs, whose
  abstract has no gate area; the own check `checks-partition-antenna`
  finds the worst ratio at 58.7% of its limit on R22's top.
- The clean rebuild of release 2.0 from one commit in a fresh clone has
  run only part of the way: at commit 4e1bf79 the partition to GDS and the
  top to its global route came out equal to R22's (the global-route
  databases a few bytes apart with equal reports, as in R17). The top's
  detailed route and later stages, and sign-off on such a rebuild, have
  not run from one commit.
- The ID register still reads 0x5954_0100, as in release 1.0.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with
OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME`. Sign-off is the
installed `signoff` command, configured in `signoff/` for each level. Only
its verdict SIGNOFF PASS signs the design off.

## Use

    make ci              # the test command: bench, coverage, flow checks, early sign-off
    make eq-gds          # partition to GDS in build/yotei_eq
    make top-gds         # top to GDS in build/yotei_top, with the partition's views
    make signoff         # both levels from a clean checkout, sign-off in both power cases and own checks
    make release         # make signoff with the release bars, under which an open item fails
    make worst-paths     # worst setup and hold path of each level and mode at sign-off
    make handoff         # hand-off views with a manifest, in build/handoff
    make handoff-sdc-check  # hand-off SDCs against the project's constraints
    make netlist-tests   # MBIST, capture, shift and reset on the final netlists
    make checks-antenna  # the kit's antenna deck on both GDS, a diode counted only from the metal that joins it
    make sizing          # partition cell counts at TAPS 5 and 6
    make pictures        # layout pictures of the early run records

Release 1.0 builds with the same commands at commit f6eb843, release 2.0 at
commit 42f9aab, and the 1.1 ECO
(`make alarm-gds`) at commit 4f258e0.
`build/` holds every result and can be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Documents

- `doc/specification.rst`: function, arithmetic, clocks, floorplan
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: what the chip around the block must provide
- `doc/handoff.rst`: hand-off notes for the chip team
- `doc/release_notes.rst`: what each release contains, and its known limitations
- `runs/`: run records and their table
