# Yotei-RDC

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel. Each track is read by two readers in two head rows. The block
delays the leading row's samples to line up with the trailing row,
interpolates both readers of a track to one timing phase, filters each with
an adaptive FIR whose weights are chosen by the track's lateral offset, and
sums them for the sequence detectors. It is built in IHP SG13G2 at 137.5 MHz
(7.272 ns) as a top level, `yotei_top`, with four hardened equalizer
partitions, `yotei_eq` (`u_eq0` to `u_eq3`), and 14 SRAMs.

![Top level after routing, run R16](runs/img/r16_top_final.png)

The final top of run R16: the four partitions on the east, the
delay-line SRAMs on end in the two west corners with the west ports
between them, and the top's own logic east of them.

**Both levels are signed off.** Run R16 built both levels from an empty
build folder with the flow's make targets. `yotei_eq` reads SIGNOFF PASS
in the functional and the shift power case (commit 6c86fd7), and
`yotei_top` reads SIGNOFF PASS in both cases (commit 25382a6), each run
with `--record`, so `runs/signoff.csv` holds their figures. Release 1.0
has not been made.

## Targets and results

| target | goal | measured | run | commit |
|---|---|---|---|---|
| clock, placed slow corner, yotei_eq | WNS no worse than -0.36 ns | -0.05 ns (TNS -0.08) | R02 | a06d431 |
| clock, placed slow corner, yotei_top | WNS no worse than -0.36 ns | 0.00 ns | R03 | a06d431 |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup +0.150 ns, hold +0.026 ns | R16 | 6c86fd7 |
| sign-off verdict, yotei_eq, both power cases | SIGNOFF PASS | SIGNOFF PASS | R16 | 6c86fd7 |
| router markers, yotei_eq | 0 | 0, and routing, DRC and LVS pass at sign-off | R16 | 6c86fd7 |
| global route overflow, yotei_top | 0 | 0 | R16 | 6c86fd7 |
| setup and hold at sign-off, yotei_top | 0 ns | setup +0.147 ns, hold +0.025 ns | R16 | 25382a6 |
| sign-off verdict, yotei_top, both power cases | SIGNOFF PASS | SIGNOFF PASS | R16 | 25382a6 |
| router markers, yotei_top | 0 | 0, and routing, DRC and LVS pass at sign-off | R16 | 25382a6 |
| scan groups at the top | 2 ns apart, insertion within 0.3 ns | 2.802 ns apart at slow, 3.498 ns at fast; insertion within 0.227 ns slow, 0.094 ns fast | R16 | 25382a6 |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | R16 | 25382a6 |
| cells per partition | about 18,000 | 18,976 at TAPS 5 | R01 | a06d431 |
| top's own cells | about 12,000 | 10,913 | R01 | a06d431 |
| SRAMs | 14 | 14 | R01 | a06d431 |
| partition utilization | 54% | 53.80% final | R16 | 6c86fd7 |
| partition outline | 1.25:1, at most 1,175,000 um2 | 1209.60 x 967.68 um (1,170,506 um2) | R16 | 6c86fd7 |
| top outline | about 1.6:1, at most 7,200,000 um2 | 3369.12 x 2135.70 um (7,195,430 um2) | R16 | 25382a6 |
| scan chains | 8 a group, at most 500 flops | partition 322, top 363 with head flops | R16 | 25382a6 |
| line and branch coverage | 90% | 96.9% and 96.2% | R04 | e9bf403 |
| mutants caught | 85% | top 29 of 30, partition 29 of 30 (control draw 17 of 20) | R16 | 6c86fd7, 25382a6 |
| hold-buffer share of cell area | under 10% | partition 1.53%, top 1.53% | R16 | 6c86fd7, 25382a6 |
| static IR drop | top 1.4%, partition 0.2% | partition 0.049% (functional), 0.030% (shift); top 0.69% (functional, 243.4 mW), 0.38% (shift) | R16 | 6c86fd7, 25382a6 |

## RTL freeze

The RTL was frozen at its state in commit 8b0e50d (record R13), and three
changes followed, each with its reason in the review table: the scan head
flops at the top (case C3), the removal of registers that synthesis merged
in the partition (case C5, commit bacb02c), and the delay line's quiet flag
registered in the top's register file (case C1, commit 6c86fd7), which cut
the cone that missed setup by 0.414 ns in run R15. An RTL change needs a
reason from a report, a review finding or a failing test.

## What is closed and what is open

Figures come from the runs and commits named in the table; run R16 is
recorded in `runs/r16_clean_rebuild.rst`. It built both levels from an
empty build folder with the flow's make targets, stage by stage, and then
signed off each level in both power cases; the partition's sign-off ran at
commit 6c86fd7 and the top's at 25382a6, whose flow differs from 6c86fd7
only in the top's ECO stages.

Closed: specification, interface and review table; reference model and
generated cases; the RTL, frozen (R13) with three later changes; the
benches with mutants and coverage in CI; constraints by mode at both
levels; both levels signed off in both power cases (R16) with their
figures recorded; the hand-off views of R16 with their SDC check; the review cases C1 to C6; the project's own checks on
R16's final databases (floorplan targets, hold-buffer share, scan-group
arrivals, flat timing in func and shift at both corners, the shift
boundary proof, scan shift through 40 chains, the reset check,
final-netlist MBIST and capture), each failing on its bad inputs.

Open: `make signoff` as one command from a clean checkout has not run
(R16 ran its stages and sign-offs one by one from an empty build folder);
release 1.0 (`signoff run --release`) has not run; three mutant survivors
(R16 record) await better tests. `signoff/pending` is empty.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with
OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME`. Sign-off is the
installed `signoff` command, configured in `signoff/` for each level. Only
its verdict SIGNOFF PASS signs the design off.

## Use

    make ci              # the test command: bench, coverage, flow checks, early sign-off
    make eq-gds          # partition to GDS in build/yotei_eq
    make top-gds         # top to GDS, with the partition's views
    make signoff         # both levels from a clean checkout, sign-off and own checks
    make handoff         # hand-off views of each level, with a manifest
    make handoff-sdc-check  # hand-off SDCs against the project's constraints
    make netlist-tests   # MBIST, capture, shift and reset on the final netlists
    make sizing          # partition cell counts at TAPS 5 and 6
    make pictures        # layout pictures of the run records

`build/` holds every result and can be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Documents

- `doc/specification.rst`: function, arithmetic, clocks, floorplan
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: what the chip around the block must provide
- `doc/handoff.rst`: hand-off notes for the chip team
- `runs/`: run records and their table
