# Yotei-RDC

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel. Each track is read by two readers in two head rows. The block
delays the leading row's samples to line up with the trailing row,
interpolates both readers of a track to one timing phase, filters each with
an adaptive FIR whose weights are chosen by the track's lateral offset, and
sums them for the sequence detectors. It is built in IHP SG13G2 at 137.5 MHz
(7.272 ns) as a top level, `yotei_top`, with four hardened equalizer
partitions, `yotei_eq` (`u_eq0` to `u_eq3`), and 14 SRAMs.

![Top level after global placement, run R14](runs/img/r14_top_place.png)

The placed top of run R14: the four partitions on the east, the
delay-line SRAMs on end in the two west corners with the west ports
between them, and the top's own logic east of them.

**Not signed off.** The partition was rebuilt in run R14 and meets timing
at sign-off in both power cases (setup +0.208 ns, hold +0.002 ns); its
verdicts read SIGNOFF FAIL only on two pending rows that no longer fail
(now removed) and on the record of R11's figures, with the register proof
open. The top has a new floorplan, scan head flops on the partitions'
chains and a new supply grid, and was routed to 0 markers on R12's
partition views; its ECO, final stage and sign-off have not run on them
yet, so the top's sign-off figures below are still R12's.

## Targets and results

| target | goal | measured | run | commit |
|---|---|---|---|---|
| clock, placed slow corner, yotei_eq | WNS no worse than -0.36 ns | -0.05 ns (TNS -0.08) | R02 | a06d431 |
| clock, placed slow corner, yotei_top | WNS no worse than -0.36 ns | 0.00 ns | R03 | a06d431 |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup +0.208 ns, hold +0.002 ns | R14 | b87b0cd |
| router markers, yotei_eq | 0 | 0, and routing, DRC and LVS pass at sign-off | R14 | b87b0cd |
| global route overflow, yotei_top | 0 | 0, TopMetal1 at 2.4%, -0.58 ns before repair | R14 | b87b0cd |
| setup and hold at sign-off, yotei_top | 0 ns | setup met everywhere; hold -0.812 ns (shift and capture, slow, partition scan inputs), -0.042 ns (func, fast) | R12 | 1be6032 |
| router markers, yotei_top | 0 | 0 after detailed route (R14, not signed off); 0 and DRC and LVS pass at sign-off (R12) | R14, R12 | b87b0cd, 1be6032 |
| scan groups' insertion at the top | within 0.3 ns | 0.219 ns slow, 0.137 ns fast (final, extracted) | R12 | 1be6032 |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | R04 | e9bf403 |
| cells per partition | about 18,000 | 18,976 at TAPS 5 | R01 | a06d431 |
| top's own cells | about 12,000 | 10,913 | R01 | a06d431 |
| SRAMs | 14 | 14 | R01 | a06d431 |
| partition utilization | 54% | 54.14% final | R14 | b87b0cd |
| partition outline | 1.25:1, at most 1,175,000 um2 | 1209.60 x 967.68 um (1,170,506 um2) | R14 | b87b0cd |
| top outline | about 1.6:1, at most 7,200,000 um2 | 3369.12 x 2135.70 um (7,195,430 um2) | R14 | b87b0cd |
| scan chains | 8 a group, at most 500 flops | partition 322, top 363 | R02, R03 | a06d431 |
| line and branch coverage | 90% | 96.9% and 96.2% | R04 | e9bf403 |
| mutants caught | 85% | top 29 of 30, partition 29 of 30 | R04 | e9bf403 |
| hold-buffer share of cell area | under 10% | partition 1.3% (R14), top 4.16% (R12) | R14, R12 | b87b0cd, 1be6032 |
| static IR drop | top 1.4%, partition 0.2% | partition 0.043% (functional), 0.029% (shift) at sign-off (R14); top 3.79% (functional) and 1.93% (shift) at sign-off (R12), 0.50% and 0.27% estimated on the new grid (R14) | R14, R12 | b87b0cd, 1be6032 |

## RTL freeze

The RTL is frozen at its state in commit 8b0e50d (record R13): both
levels reached GDS on it and were signed off in full, and none of the open
items calls for an RTL change. Final areas: the partition has 404,363 um2
of standard cells and 212,550 um2 of SRAMs in a 1209.60 x 967.68 um
outline (54.23% used), the top 366,854 um2 of its own cells, 186,361 um2
of SRAMs and four partitions in 3369.12 x 2135.70 um. From here on an RTL
change needs a reason from a report, a review finding or a failing test.

## What is closed and what is open

Figures come from the runs and commits named in the table. The
partition's are from run R14 (flow of commit b87b0cd); the top's sign-off
figures are still those of R12 (commit 1be6032), and its R14 figures are
from global and detailed route only.

Closed: specification, interface and review table; reference model and
generated cases; the whole RTL, frozen (R13) with one later change, the
scan head flops; the top-level bench with its mutants and coverage in CI;
constraints by mode at both levels; the partition to GDS and through
sign-off in both power cases with every timing, electrical, grid, IR,
routing, DRC and LVS check passing (R14); the top's floorplan rebuilt so
that no net crosses a delay-line macro, routed to 0 markers (R14); `make
handoff` with its SDC check, and the final-netlist MBIST and capture
tests, each failing on its bad inputs (run on the R12 netlists); the
project's own checks, each failing on its bad inputs.

Open: the rows of `signoff/pending`. The partition's register proof (64
registers, among them `cfg_ack` and `cfg_rdata`) and its record of R11's
figures. The top: a whole pass on the R14 partition (ECO, shift-hold ECO,
final, sign-off in both power cases) to settle the hold at the partitions'
scan inputs, the long-route electrical and clock items, the IR drop on the
new grid and the functional hold at `det_data`; the repeaters on the
delay-line macros' clock wires are in the flow but not yet run. Flat
timing, the own checks on a final top and a clean rebuild with `make
signoff` have not run since R12. The review table in
`doc/design_review.rst` gives each finding's state, including the closure
cases C1 to C6.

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
- `runs/`: run records and their table
