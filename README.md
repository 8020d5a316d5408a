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

The routed top (run R08): the four partitions on the east, the delay-line
SRAMs in the south-west corner, the top's own logic beside them and the
buses in the channels between the partitions.

**Not signed off.** The partition has had its second pass (run R09) and a
whole `signoff` run in both power cases (run R11), in which every
check passes but the items of `signoff/pending` (setup, one scan input,
the register proof). Its verdicts read SIGNOFF FAIL only on pending rows
that no longer failed (parasitics, power, IR drop, then the record, whose
figures are now in `runs/signoff.csv`); those rows are removed. The top's second pass (run R10) was routed for its 40
iterations and stopped before its ECO stage; its sign-off, the checks that
need its final netlist and RTL freeze are open. The open items stand in
`signoff/pending`.

## Targets and results

| target | goal | measured | run | commit |
|---|---|---|---|---|
| clock, placed slow corner, yotei_eq | WNS no worse than -0.36 ns | -0.05 ns (TNS -0.08) | R02 | a06d431 |
| clock, placed slow corner, yotei_top | WNS no worse than -0.36 ns | 0.00 ns | R03 | a06d431 |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup -0.192 ns (func and mbist, slow), hold met | R11 | 248c7cd |
| router markers, yotei_eq | 0 | 0, and routing, DRC and LVS pass at sign-off | R09, R11 | 248c7cd |
| global route overflow, yotei_top | 0 | 0 | R06 | 3e05bab |
| setup and hold at sign-off, yotei_top | 0 ns | setup -0.23 ns (func, slow), hold -1.81 ns (shift scan inputs) | R07, R08 | 3e05bab |
| router markers, yotei_top | 0 | 32 after 40 iterations, shorts to the supply on Metal5 over the delay-line macros | R10 | 248c7cd |
| scan groups' insertion at the top | within 0.3 ns | 0.21 ns slow, 0.23 ns fast (global route) | R06 | 3e05bab |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | R04 | e9bf403 |
| cells per partition | about 18,000 | 18,976 at TAPS 5 | R01 | a06d431 |
| top's own cells | about 12,000 | 10,913 | R01 | a06d431 |
| SRAMs | 14 | 14 | R01 | a06d431 |
| partition utilization | 54% | 54.23% final | R09 | 248c7cd |
| partition outline | 1.25:1 | 1209.60 x 967.68 um (1.25:1) | R09 | 248c7cd |
| top outline | about 1.6:1 | 3331.68 x 2105.46 um (1.58:1) | R03 | a06d431 |
| scan chains | 8 a group, at most 500 flops | partition 322, top 363 | R02, R03 | a06d431 |
| line and branch coverage | 90% | 96.9% and 96.2% | R04 | e9bf403 |
| mutants caught | 85% | top 29 of 30, partition 29 of 30 | R04 | e9bf403 |
| hold-buffer share of cell area | under 10% | partition 1.62% (R09), top 2.0% (R08) | R09, R08 | 248c7cd, 3e05bab |
| static IR drop | top 1.0%, partition 0.6% | partition 0.040% (functional), 0.027% (shift), static with ideal supplies; top not run since R08 | R11 | 248c7cd |

## What is closed and what is open

Figures come from the runs and commits named in the table. The partition's
second-pass figures are from commit 248c7cd; the top's placement, clock
tree, global-route and router-marker figures of R10 are from the same
commit, and its sign-off figures are still those of commit 3e05bab (R07,
R08).

Closed: specification, interface and review table; reference model and
generated cases; the whole RTL; the top-level bench (twelve runs, all
passing at both levels) with its mutants and coverage in CI; constraints
by mode at both levels; the flow through placement at both levels with
timing within 5% of the period; CI; the partition's second pass to GDS at
54% utilization with its views for the top, extraction as sign-off does
it, and an ECO stage on the routed database; `make signoff` and
`make handoff`; the project's own checks (floorplan targets, hold-buffer
share, scan-group arrivals, scan shift through all 40 chains, four-state
reset check, flat timing, shift boundary proof), each failing on its bad
inputs, with the floorplan and hold-buffer checks run on the partition's
final database.

Open: the rows of `signoff/pending`: the partition's setup miss of
0.192 ns at its accumulator, one unbuffered scan input and the
RTL-to-netlist register proof; the top's second pass
from detailed routing on (ECO stage, final database, GDS) and its sign-off
in both power cases; the project's checks on the top's final netlist
(hold-buffer share, scan-group arrivals, scan shift, reset check, flat
timing with extracted parasitics of both levels, shift boundary); RTL
freeze. The review table in `doc/design_review.rst` gives the state of
each review finding.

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
