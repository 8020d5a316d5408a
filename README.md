# Yotei-RDC

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel. Each track is read by two readers in two head rows. The block
delays the leading row's samples to line up with the trailing row,
interpolates both readers of a track to one timing phase, filters each with
an adaptive FIR whose weights are chosen by the track's lateral offset, and
sums them for the sequence detectors. It is built in IHP SG13G2 at 137.5 MHz
(7.272 ns) as a top level, `yotei_top`, with four hardened equalizer
partitions, `yotei_eq` (`u_eq0` to `u_eq3`), and 14 SRAMs.

![Top level after routing, run R25](runs/img/r25_top_final.png)

The final top of run R25: the four partitions on the east, the
delay-line SRAMs on end in the two west corners with the west ports
between them, and the top's own logic east of them.

**Release 2.1** is the latest release. It is release 2.0's RTL, bench
and constraints, laid out with an antenna diode at every SRAM input and
beside every gate that an SRAM or partition output drives, at both
levels; the top's flow ends with two sign-off ECO passes
(`flow/top/signoff_eco.tcl`) that set its diodes again after its last
repairs. Its RTL, bench, constraints and flow are those of commit
3ba1280. Run R25 (`runs/r25_release_2_1.rst`) built both levels from an
empty build folder at commit b106b4f, which differs from 3ba1280 only in
documents, and ran every sign-off run, own check and hand-off view of the
release on that build. Both levels read SIGNOFF PASS in the functional
and the shift power case with the release bars, and the GDS of both
passes the antenna check `make checks-antenna`, which runs the kit's
antenna deck with each SRAM's own wire and gates counted and a diode
counted only from the metal that joins it.

**Release 2.0** (commit 42f9aab, run R22, `runs/r22_release_2_0.rst`) is
superseded by release 2.1. Its partition GDS breaks the kit's antenna
rule on five nets into the coefficient SRAMs' inputs, at ratios of 228
to 247 against 200 when counted as above, which sign-off does not check.
Its GDS must not go to tape-out. Against release 1.0 it adds the MSE
alarm (MSE_LIMIT, MSE_ALARM and STATUS.ALARM) and the mends of four RTL
defects, each with a bench test that fails on the former RTL: the AXI
slave's outputs fall at the second aclk edge that samples `aresetn` low,
the slave takes no transfer inside the core reset and answers the first
one after it normally, a CTRL write that sets ENABLE and changes
LEAD_ROW no longer swaps the rows of the first groups, and groups that
start off the four-cycle grid no longer lose coefficient write-backs.
Release 2.1 keeps all of it.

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

Release 2.1's figures come from run R25 at commit b106b4f (every
sign-off run with the release bars, each run's figures equal to its
rows of `runs/signoff.csv`, which R23 and R24 recorded), release 2.0's
from run R22 at commit 42f9aab, and release 1.0's from runs R16 and R17
at commit d1b33fe. Logic cells leave out buffers and ties; placed cells
are sign-off's count of the final layout, diodes included.

| target | goal | release 2.1 (R25) | release 2.0 (R22) | release 1.0 (R16, R17) |
|---|---|---|---|---|
| antenna ratio on the GDS, SRAM wire counted, a diode counted only from the metal that joins it (`make checks-antenna`) | at most 200 (up to 220 may stand) | partition and top pass; two gate shapes of one partition clock gate's enable stand at 201 | partition: five SRAM input nets at 228 to 247 (R23, on the partition rebuilt at commit 9b17d9b); top: not run | not run |
| sign-off verdict, both levels, both power cases | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup +0.315 ns, hold +0.021 ns | setup +0.127 ns, hold +0.006 ns | setup +0.150 ns, hold +0.026 ns |
| setup and hold at sign-off, yotei_top | 0 ns | setup +0.076 ns, hold +0.037 ns | setup +0.059 ns, hold +0.035 ns | setup +0.147 ns, hold +0.025 ns |
| router markers and overflow, both levels | 0 | 0, and routing, DRC and LVS pass at sign-off | 0, and routing, DRC and LVS pass at sign-off | 0, and routing, DRC and LVS pass at sign-off |
| scan groups at the top | 2 ns apart, insertion within 0.3 ns | 2.498 ns apart at slow, 3.300 ns at fast; insertion within 0.284 ns slow, 0.094 ns fast | 2.632 ns apart at slow, 3.364 ns at fast; insertion within 0.192 ns slow, 0.071 ns fast | 2.802 ns apart at slow, 3.498 ns at fast; insertion within 0.227 ns slow, 0.094 ns fast |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | 550.1 | 550.1 |
| logic cells per partition | about 18,000 | 19,232 (20,693 synthesized, 27,506 placed) | 19,232 (20,693 synthesized, 26,660 placed) | 19,237 (20,702 synthesized, 26,173 placed) |
| top's own logic cells | about 12,000 | 12,555 (13,411 synthesized, 21,298 placed) | 12,555 (13,411 synthesized, 20,320 placed) | 11,176 (11,911 synthesized, 18,262 placed) |
| logic cells in all, top and four partitions | about 84,000 | 89,483 | 89,483 | 88,124 |
| SRAMs | 14 | 14 | 14 | 14 |
| partition outline | 1.25:1, at most 1,175,000 um2 | 1209.60 x 967.68 um (1,170,506 um2) | the same | the same |
| top outline | about 1.6:1, at most 7,200,000 um2 | 3369.12 x 2135.70 um (7,195,430 um2) | the same | the same |
| scan chains | 8 a group, at most 500 flops | 40 chains of 334 to 373 flops | 40 chains of 334 to 373 flops | partition 322, top 363 with head flops |
| line and branch coverage | 90% | top 98.5% and 98.1%; partition 99.3% and 98.4% | top 98.5% and 98.1%; partition 99.3% and 98.4% | top 98.5% and 98.0%; partition 99.3% and 98.3% |
| mutants caught | 85% (control draw 70%) | top 28 of 30 (control 20 of 20), partition 30 of 30 (control 17 of 20) | top 28 of 30 (control 20 of 20), partition 30 of 30 (control 17 of 20) | top 29 of 30 (control 20 of 20), partition 29 of 30 (control 18 of 20) |
| hold-buffer share of cell area | under 10% | partition 1.33%, top 4.25% | partition 1.49%, top 4.02% | partition 1.53%, top 1.53% |
| static IR drop | top 1.4%, partition 0.2% | partition 0.051% (functional), 0.038% (shift); top 0.697% (functional), 0.382% (shift); at estimated power of 248.8 mW and 129.6 mW | partition 0.059% (functional), 0.038% (shift); top 0.696% (functional), 0.384% (shift); at estimated power of 248.3 mW and 129.4 mW | partition 0.049%, 0.030%; top 0.69%, 0.38%; at 243.4 mW and 123.7 mW |

## RTL freeze

The RTL was frozen at its state in commit 8b0e50d (record R13). Release
1.0 added three changes with their reasons in the review table (cases C3,
C5 and C1). Release 2.0 adds the MSE alarm and the four mends above, each
from a failing test (commit 1254fe7). An RTL change needs a reason from a
report, a review finding or a failing test.

## What is closed and what is open

Closed for release 2.1 (run R25, `runs/r25_release_2_1.rst`, at commit
b106b4f): both levels built from an empty build folder, with the antenna
diodes at every SRAM input and beside every gate that an SRAM or
partition output drives; both levels signed off in both power cases with
the release bars, each run's figures equal to its rows of
`runs/signoff.csv`; the antenna check `make checks-antenna` on both
levels' GDS, which fails on its bad inputs (`make checks-selftest`) and
on release 2.0's partition; the project's own checks on the final
databases (`make signoff-checks`: floorplan targets, hold-buffer share,
scan-group arrivals, flat timing in func and shift at both corners, the
shift boundary proof, the partition-antenna check, scan shift through
40 chains, the reset check, final-netlist MBIST and capture), each
failing on its bad inputs; the hand-off views (`make handoff`) and their
SDC check (`make handoff-sdc-check`); the worst-path table
`runs/worst_paths_2_1.rst` (`make worst-paths`); CI (`.ci/run` with an
empty HOME, on a clone of commit b106b4f and again on the commit that
adds R25's record). `signoff/pending` is empty.

Open:
- The partition sets its diodes beside the gates that its SRAM outputs
  drive before its repairs, and has no pass that sets them again: 21
  repair buffers that an SRAM output drives have no diode within 40 um
  (R23's partition, which R25 built again with equal figures). The
  antenna check passes on both levels with these nets as they are.
- The antenna check lists two gate shapes of one clock gate's enable in
  the partition at 201, within the 220 that may stand.
- The GDS carries no density fill, and the kit's density rules fail on it
  (release 1.0's trials in R17 give the figures; no later run made a fill
  trial).
- Power is an estimate at the typical corner from zero-delay activity.
- Mutants that survive, each with its reason in the R22 record: at the
  top, `square` never reset in the MSE monitor (equivalent: it is
  overwritten before any use) and bit 5 of the weight read's part-select
  index (hidden by the simulator, as in release 1.0); in the partition's
  control draw, `slot_valid` never reset and the loop-gain write
  condition (as in release 1.0), and `dispatching` stuck at 0, which no
  access at the top's ports can observe.
- The top's antenna check at sign-off skips the wires to partition
  inputs, whose abstract has no gate area; the own check
  `checks-partition-antenna` finds the worst ratio at 168.63 of 200
  (84.3%, `u_eq0/in_data[0]`, R25).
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

Release 2.1 builds with these commands from this commit's files (run R25
built it at commit b106b4f, with the same RTL, bench, constraints and
flow). Release 1.0 builds with the same commands at commit f6eb843,
release 2.0 at commit 42f9aab, and the 1.1 ECO (`make alarm-gds`) at
commit 4f258e0.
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
