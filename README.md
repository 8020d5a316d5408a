# Yotei-RDC

Yotei-RDC is the twin-reader combining equalizer of a 16-track tape read
channel. Each track is read by two readers in two head rows. The block
delays the leading row's samples to line up with the trailing row,
interpolates both readers of a track to one timing phase, filters each with
an adaptive FIR whose weights are chosen by the track's lateral offset, and
sums them for the sequence detectors. It is built in IHP SG13G2 at 137.5 MHz
(7.272 ns) as a top level, `yotei_top`, with four hardened equalizer
partitions, `yotei_eq` (`u_eq0` to `u_eq3`), and 14 SRAMs.

![Top level after routing, run R15](runs/img/r15_top_final.png)

The final top of run R15: the four partitions on the east, the
delay-line SRAMs on end in the two west corners with the west ports
between them, and the top's own logic east of them.

**The partition is signed off; the top is not.** `yotei_eq` reads SIGNOFF
PASS in the functional and the shift power case (run R15, commit bacb02c),
with its figures recorded in `runs/signoff.csv`. `yotei_top` reads SIGNOFF
FAIL (run R15, commit a5474a9): setup misses by 0.414 ns at the register
file's calibration clock-gate enables, hold by 0.034 ns at `det_data[8]`
in capture, and the aclk flops' late tree breaks the port skew and clock
items. Every other check of the top passes, DRC, LVS and IR drop among them.

## Targets and results

| target | goal | measured | run | commit |
|---|---|---|---|---|
| clock, placed slow corner, yotei_eq | WNS no worse than -0.36 ns | -0.05 ns (TNS -0.08) | R02 | a06d431 |
| clock, placed slow corner, yotei_top | WNS no worse than -0.36 ns | 0.00 ns | R03 | a06d431 |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup +0.208 ns, hold +0.002 ns | R15 | bacb02c |
| sign-off verdict, yotei_eq, both power cases | SIGNOFF PASS | SIGNOFF PASS | R15 | bacb02c |
| router markers, yotei_eq | 0 | 0, and routing, DRC and LVS pass at sign-off | R15 | bacb02c |
| global route overflow, yotei_top | 0 | 0 | R15 | 7fd19e6 |
| setup and hold at sign-off, yotei_top | 0 ns | setup -0.414 ns (func and mbist, slow, calibration clock-gate enables), hold -0.034 ns (capture, fast, `det_data[8]`) | R15 | a5474a9 |
| sign-off verdict, yotei_top, both power cases | SIGNOFF PASS | SIGNOFF FAIL on clocks; slack and record open | R15 | a5474a9 |
| router markers, yotei_top | 0 | 0, and routing, DRC and LVS pass at sign-off | R15 | a5474a9 |
| scan groups at the top | 2 ns apart, insertion within 0.3 ns | 1.862 ns apart at slow (aclk flops), 3.144 ns at fast; insertion within 0.264 ns slow, 0.086 ns fast | R15 | a5474a9 |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | R15 | bacb02c |
| cells per partition | about 18,000 | 18,976 at TAPS 5 | R01 | a06d431 |
| top's own cells | about 12,000 | 10,913 | R01 | a06d431 |
| SRAMs | 14 | 14 | R01 | a06d431 |
| partition utilization | 54% | 54.14% final | R15 | bacb02c |
| partition outline | 1.25:1, at most 1,175,000 um2 | 1209.60 x 967.68 um (1,170,506 um2) | R15 | bacb02c |
| top outline | about 1.6:1, at most 7,200,000 um2 | 3369.12 x 2135.70 um (7,195,430 um2) | R15 | a5474a9 |
| scan chains | 8 a group, at most 500 flops | partition 322, top 363 with head flops | R15 | a5474a9 |
| line and branch coverage | 90% | 96.9% and 96.2% | R04 | e9bf403 |
| mutants caught | 85% | top 28 of 30, partition 29 of 30 | R15 | bacb02c |
| hold-buffer share of cell area | under 10% | partition 1.31%, top 6.17% | R15 | a5474a9 |
| static IR drop | top 1.4%, partition 0.2% | partition 0.043% (functional), 0.029% (shift); top 0.50% (functional, 250.0 mW), 0.27% (shift) | R15 | bacb02c, a5474a9 |

## RTL freeze

The RTL was frozen at its state in commit 8b0e50d (record R13), and two
changes followed, each with its reason in the review table: the scan head
flops at the top (case C3) and the removal of registers that synthesis
merged in the partition (case C5, commit bacb02c). The top's open setup
miss may call for a third, a register ahead of the sequencer's decode.
An RTL change needs a reason from a report, a review finding or a failing
test.

## What is closed and what is open

Figures come from the runs and commits named in the table; run R15 is
recorded in `runs/r15_closure_second_pass.rst`. The partition's layout is
that of run R14, synthesized before the RTL clean-up of commit bacb02c and
proved equal to the cleaned RTL by the sign-off's register proof. A clean
rebuild will synthesize a new, equivalent partition, and has not run yet.

Closed: specification, interface and review table; reference model and
generated cases; the RTL, frozen (R13) with two later changes, the scan
head flops and the removal of registers that synthesis merged; the benches
with mutants and coverage in CI; constraints by mode at both levels; the
partition signed off in both power cases (R15); the top's floorplan with no
net across a delay-line macro, its supply grid (IR 0.50% against 1.4%) and
its scan head flops, routed to 0 markers with DRC, LVS, electrical items
and IR passing at sign-off (R15); hand-off views of both levels with their
SDC check; the final-netlist MBIST, capture, scan shift and reset tests on
R15's netlists; the project's own checks, each failing on its bad inputs.

Open, as the rows of `signoff/pending` give them: the top's setup at the
calibration clock-gate enables, whose cone starts at the south pins; the
top's hold at `det_data[8]` in capture; the aclk flops, 1.07 ns after the
clk flops at the slow corner, which break the port skew in every mode and
the 2 ns between scan groups in shift; clock slew at two register-file port
flops; the top's recorded figures; flat timing in func at the slow corner
(the same cone). Also open: the VDD taps sit inside the VSS rail on the
same layer, so a chip-level feed from the north cannot reach them; a clean
rebuild with `make signoff`; release 1.0. The review table in
`doc/design_review.rst` gives each finding's state, with the closure cases
C1 to C6.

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
