# Yotei-RDC

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel. Each track is read by two readers in two head rows. The block
delays the leading row's samples to line up with the trailing row,
interpolates both readers of a track to one timing phase, filters each with
an adaptive FIR whose weights are chosen by the track's lateral offset, and
sums them for the sequence detectors. It is built in IHP SG13G2 at 137.5 MHz
(7.272 ns) as a top level, `yotei_top`, with four hardened equalizer
partitions, `yotei_eq` (`u_eq0` to `u_eq3`), and 14 SRAMs.

![Top level after routing](runs/img/top_final.png)

The routed top (run R12): the four partitions on the east, the delay-line
SRAMs in the south-west corner, the top's own logic beside them and the
buses in the channels between the partitions.

**Not signed off.** Both levels have reached GDS, and the `signoff`
command has run in full on each in both power cases: the partition's
verdicts read SIGNOFF OPEN (run R12, on the partition of R09), and the
top's read SIGNOFF FAIL only on pending rows that no longer failed
(crossings, grid, routing, DRC, LVS), which are now removed, so that
every remaining failure stands in `signoff/pending`: the partition's setup
at its accumulator, one unbuffered scan input and the register proof; the
top's hold in shift at the partitions' scan inputs, the long routes round
the delay-line macros (one net's slew, one clock leaf, macro output loads)
and its IR drop. A trial ECO stage in shift could not pad the scan inputs
without breaking functional setup, so their functional constraints are to
be settled first. The RTL is frozen (R13).

## Targets and results

| target | goal | measured | run | commit |
|---|---|---|---|---|
| clock, placed slow corner, yotei_eq | WNS no worse than -0.36 ns | -0.05 ns (TNS -0.08) | R02 | a06d431 |
| clock, placed slow corner, yotei_top | WNS no worse than -0.36 ns | 0.00 ns | R03 | a06d431 |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup -0.192 ns (func and mbist, slow), hold met | R11 | 248c7cd |
| router markers, yotei_eq | 0 | 0, and routing, DRC and LVS pass at sign-off | R09, R11 | 248c7cd |
| global route overflow, yotei_top | 0 | 0 | R12 | 1be6032 |
| setup and hold at sign-off, yotei_top | 0 ns | setup met everywhere; hold -0.812 ns (shift and capture, slow, partition scan inputs), -0.042 ns (func, fast) | R12 | 1be6032 |
| router markers, yotei_top | 0 | 0, and routing, DRC and LVS pass at sign-off | R12 | 1be6032 |
| scan groups' insertion at the top | within 0.3 ns | 0.219 ns slow, 0.137 ns fast (final, extracted) | R12 | 1be6032 |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | R04 | e9bf403 |
| cells per partition | about 18,000 | 18,976 at TAPS 5 | R01 | a06d431 |
| top's own cells | about 12,000 | 10,913 | R01 | a06d431 |
| SRAMs | 14 | 14 | R01 | a06d431 |
| partition utilization | 54% | 54.23% final | R09 | 248c7cd |
| partition outline | 1.25:1 | 1209.60 x 967.68 um (1.25:1) | R09 | 248c7cd |
| top outline | about 1.6:1 | 3369.12 x 2135.70 um (1.58:1) | R12 | 1be6032 |
| scan chains | 8 a group, at most 500 flops | partition 322, top 363 | R02, R03 | a06d431 |
| line and branch coverage | 90% | 96.9% and 96.2% | R04 | e9bf403 |
| mutants caught | 85% | top 29 of 30, partition 29 of 30 | R04 | e9bf403 |
| hold-buffer share of cell area | under 10% | partition 1.62% (R09), top 4.16% (R12) | R09, R12 | 248c7cd, 1be6032 |
| static IR drop | top 1.0%, partition 0.6% | partition 0.040% (functional), 0.027% (shift); top 3.79% (functional, 247.4 mW), 1.93% (shift); static with ideal supplies | R11, R12 | 248c7cd, 1be6032 |

## RTL freeze

The RTL is frozen at its state in commit 8b0e50d (record R13): both
levels reached GDS on it and were signed off in full, and none of the open
items calls for an RTL change. Final areas: the partition has 404,363 um2
of standard cells and 212,550 um2 of SRAMs in a 1209.60 x 967.68 um
outline (54.23% used), the top 366,854 um2 of its own cells, 186,361 um2
of SRAMs and four partitions in 3369.12 x 2135.70 um. From here on an RTL
change needs a reason from a report, a review finding or a failing test.

## What is closed and what is open

Figures come from the runs and commits named in the table. The partition's
figures are from commit 248c7cd (R09, R11, and the repeated runs of R12
on the same database); the top's third pass and its sign-off (R12) are
from commit 1be6032.

Closed: specification, interface and review table; reference model and
generated cases; the whole RTL; the top-level bench (twelve runs, all
passing at both levels) with its mutants and coverage in CI; constraints
by mode at both levels; both levels to GDS, the partition at 54%
utilization with its views for the top, extraction as sign-off does it
and an ECO stage on the routed database; a whole `signoff` run of each
level in both power cases, in which routing, DRC, LVS, grid, crossings,
equivalence, the RTL proof of the top, power and every bench check pass
at the top; `make signoff` and `make handoff`; the project's own checks,
each failing on its bad inputs, run on the final databases of both levels:
floorplan targets, hold-buffer share (1.62% and 4.16%), scan-group arrivals,
scan shift through all 40 chains, the four-state reset check, the shift
boundary proof and flat timing at both corners in func and shift; RTL
freeze (R13).

Open: the rows of `signoff/pending`. The partition: setup -0.192 ns at its
accumulator, one unbuffered scan input, the RTL-to-netlist register proof.
The top: hold -0.812 ns in shift and capture at the partitions' scan
inputs, whose functional constraints are to be settled first; one net's
slew, one clock leaf and the macro output loads, all from routes round the
delay-line macros, which span 785 of the logic column's 842 um; IR drop
3.79% against 1.0%. Flat timing fails at the slow corner in func by the
partition's own miss and by 0.037 ns on a boundary scan path (pending row
`flat_timing`). The review table in `doc/design_review.rst` gives the
state of each review finding.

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
    make handoff         # GDS, LEF, Liberty, netlist, SPEF and SDC of each level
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
