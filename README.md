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

**Release 1.0** is commit f6eb843, tagged `v1.0`. Its RTL, bench,
constraints and flow are those of commit d1b33fe, on which the release
runs ran, and it adds only documents. Both levels are signed
off with the release bars. Run R17 rebuilt both levels from a fresh clone
into an empty build folder, and every stage database came out equal to
run R16's.
`make release` at commit d1b33fe then read SIGNOFF PASS for `yotei_eq` and
`yotei_top` in the functional and the shift power case, each within 2% of
the figures that R16 recorded in `runs/signoff.csv`, and the project's own
checks passed on the final databases. The release notes list what 1.0
contains and its known limitations.

## Release 1.1 (built, not signed off)

Release 1.1 adds the MSE alarm (MSE_LIMIT, MSE_ALARM and STATUS.ALARM)
as a functional ECO on release 1.0's final top, while the partitions stay
those of 1.0. It is not signed off. The RTL patch (`eco/rtl.patch`) and
the bench patch (`eco/bench.patch`) are applied by make to a copy; on that
copy the bench passes (22 of 22 items), with 98.5% line and 98.1% branch
coverage and 28 of 30 mutants caught (control 20 of 20), and these runs are
part of `make ci`.

Run R20 (`runs/r20_alarm_eco_repair.rst`) built the ECO top to GDS
(`make alarm-gds`, flow in `flow/alarm.mk`) for the first time: layout
R20a, with func setup at -0.848 ns and hold at +0.042 ns, is drawn in
`runs/img/top_1_1_final.png` and `runs/img/top_1_1_eco_cells.png`. Its
sign-off, run as a diagnosis (not recorded), passed 27 checks, among them
DRC, LVS, routing, IR, power, equivalence with the patched synthesis and
the register proof against the patched RTL, and failed slack (setup, and
recovery at four calibration flops of 1.0), electrical (slew and fanout
at drivers of 1.0), frozen placement (six cells of 1.0 moved by the
routed stage's antenna repair) and the goals.

Run R21 (`runs/r21_alarm_eco_rerun.rst`) rebuilds the ECO with the fixes
for each of those (commits 240dc71 and ef0be9c): new clock leaves far from
their parent hang on a trunk buffer beside the parent's driver (R20a's
leaves had made the register tree's clock 0.32 ns later, the cause of the
recovery miss), 1.0's cells stay locked through the antenna repairs,
drivers of 1.0 over the slew limit and slow ones get a buffer of their
own, new loads are split off nets that would pass the fanout limit, and
the repair stages estimate the nets they change. Its routed stage routed
clean with -1.369 ns of func setup. Routed incrementally, its first func
round read -3.887 ns (the changed nets took long detours), so the repair
rounds now route every signal net again from a full global route (commit
b67bb94). So routed, the first round read -0.756 ns, a second -0.054 ns
(layout R21b) and a third +0.063 ns (layout R21c, commit c558c0b), each
at its own extraction; each full route also lengthens some of 1.0's nets
and clock nets anew. A diagnostic sign-off of R21b (not recorded) passed
18 checks, frozen placement among them (no cell of 1.0 moved, 2,503 cells
added against the goal of 1,496), and failed slack (-0.054 ns), clocks
(two new threshold flops about 1 ns late against the port registers'
mean), electrical (fanout 9 at a new flop and a new split buffer, slew at
an SRAM BIST input and a gate enable of 1.0 after routing, and `rst_n`
meeting logic with no buffer) and goals (an error only, as the function
group was left out). The clock, fanout and port-buffer faults come from
the routed stage, which no repair round changes. A whole diagnostic
sign-off of R21c (not recorded) passed 29 checks, slack among them (all
78 items), with DRC, LVS, frozen placement and the goals (2,545 cells
added, none moved), and failed only clocks and electrical, from those
causes, and the record (no 1.1 row yet).

Until the ECO closes, `make signoff` stops at the 1.1 top's sign-off, and
`make signoff-1.0` signs off release 1.0 as before. The goal for cells
added is the plan's estimate of 400 to 700, corrected to 1,496 from the
first synthesis of the patch (R18). R21c added 2,545 cells, so the goal is
missed, and the miss stands in `signoff/pending` with its cause: beyond
the cone copy, the routed stage adds clock buffers, buffers that take new
loads off 1.0's nets (whose drivers can be neither sized nor moved),
resizer buffers and antenna diodes.

## Targets and results

These are release 1.0's figures. Layout figures were measured in run R16
and reproduced exactly by run R17, whose databases are R16's byte for
byte. Bench and cell-count figures come from R17's sign-off at commit
d1b33fe: logic cells leave out buffers and ties, and placed cells are
sign-off's count of the final layout. The placed-stage slack trials of
R02 and R03 are in the run table.

| target | goal | measured | run | commit |
|---|---|---|---|---|
| sign-off verdict with the release bars, both levels, both power cases | SIGNOFF PASS | SIGNOFF PASS | R17 | d1b33fe |
| setup and hold at sign-off, yotei_eq, every mode and corner | 0 ns | setup +0.150 ns, hold +0.026 ns | R16, R17 | 6c86fd7, d1b33fe |
| router markers, yotei_eq | 0 | 0, and routing, DRC and LVS pass at sign-off | R16, R17 | 6c86fd7, d1b33fe |
| global route overflow, yotei_top | 0 | 0 | R16, R17 | 6c86fd7, d1b33fe |
| setup and hold at sign-off, yotei_top | 0 ns | setup +0.147 ns, hold +0.025 ns | R16, R17 | 25382a6, d1b33fe |
| router markers, yotei_top | 0 | 0, and routing, DRC and LVS pass at sign-off | R16, R17 | 25382a6, d1b33fe |
| scan groups at the top | 2 ns apart, insertion within 0.3 ns | 2.802 ns apart at slow, 3.498 ns at fast; insertion within 0.227 ns slow, 0.094 ns fast | R16, R17 | 25382a6, d1b33fe |
| sustained throughput (`FIGURE drive_msps`) | at least 549 | 550.1 | R17 | d1b33fe |
| logic cells per partition | about 18,000 | 19,237 (20,702 synthesized, 26,173 placed) | R17 | d1b33fe |
| top's own logic cells | about 12,000 | 11,176 (11,911 synthesized, 18,262 placed) | R17 | d1b33fe |
| logic cells in all, top and four partitions | about 84,000 | 88,124 | R17 | d1b33fe |
| SRAMs | 14 | 14 | R01 | a06d431 |
| partition utilization | 54% | 53.80% final | R16, R17 | 6c86fd7, d1b33fe |
| partition outline | 1.25:1, at most 1,175,000 um2 | 1209.60 x 967.68 um (1,170,506 um2) | R16, R17 | 6c86fd7, d1b33fe |
| top outline | about 1.6:1, at most 7,200,000 um2 | 3369.12 x 2135.70 um (7,195,430 um2) | R16, R17 | 25382a6, d1b33fe |
| scan chains | 8 a group, at most 500 flops | partition 322, top 363 with head flops | R16, R17 | 25382a6, d1b33fe |
| line and branch coverage | 90% | top 98.5% and 98.0%; partition 99.3% and 98.3% | R17 | d1b33fe |
| mutants caught | 85% (control draw 70%) | top 29 of 30 (control 20 of 20), partition 29 of 30 (control 18 of 20) | R17 | d1b33fe |
| hold-buffer share of cell area | under 10% | partition 1.53%, top 1.53% | R16, R17 | 6c86fd7, d1b33fe |
| static IR drop | top 1.4%, partition 0.2% | partition 0.049% (functional), 0.030% (shift); top 0.69% (functional), 0.38% (shift); at estimated power of 243.4 mW and 123.7 mW | R16, R17 | 25382a6, d1b33fe |

## RTL freeze

The RTL was frozen at its state in commit 8b0e50d (record R13), and three
changes followed, each with its reason in the review table: the scan head
flops at the top (case C3), the removal of registers that synthesis merged
in the partition (case C5, commit bacb02c), and the delay line's quiet flag
registered in the top's register file (case C1, commit 6c86fd7), which cut
the cone that missed setup by 0.414 ns in run R15. An RTL change needs a
reason from a report, a review finding or a failing test.

## What is closed and what is open

Figures come from the runs and commits named in the table. Run R17 is
recorded in `runs/r17_release.rst`, and R16, whose layouts it reproduced,
in `runs/r16_clean_rebuild.rst`.

Closed: specification, interface and review table; reference model and
generated cases; the RTL, frozen (R13) with three later changes; the
benches with mutants and coverage in CI; constraints by mode at both
levels; both levels signed off in both power cases with the release bars
(R17), within the record; the clean rebuild (R17: the layout targets of
`make signoff` from a fresh clone into an empty build folder, then `make
release` on it); the hand-off views of R17 with
their SDC check; the review cases C1 to C6; the project's own checks on
R17's final databases (floorplan targets, hold-buffer share, scan-group
arrivals, flat timing in func and shift at both corners, the shift
boundary proof, scan shift through 40 chains, the reset check,
final-netlist MBIST and capture), each failing on its bad inputs.

Open: the GDS carries no density fill, and the kit's density rules fail
on it (Metal2 to Metal5 at 4% to 16% against 35% in the partition; the
best of three fill attempts still leaves Metal2 at 27.0%, Metal3 at 28.0%
and TopMetal1 at 14.3% against 25%, R17 trials); power is an estimate at the typical corner from zero-delay
activity; four mutants survive, each with its reason in the R17 record
(one equivalent, one hidden by the simulator, two not observable by a
bench written from the specification). The release notes give each with
its figure. The top's antenna check skips the wires to partition inputs,
whose abstract has no gate area; an own check (`make
checks-partition-antenna`, part of `make signoff`) gives each input the
gate area it drives and finds the worst ratio at 61.5% of its limit on
R17's top. `signoff/pending` holds one row, the 1.1 ECO's cells-added miss.

Also open: release 1.1 (see above): its top's closure (R21c passes slack
at sign-off and fails clocks and electrical, from the routed stage), its
sign-off in both power cases, own checks, hand-off views and worst-path
table, and the rebuild of its chain from one commit.
Since release 1.0, the flat-timing check names the clock tree's dummy
loads in one note line instead of 935 warnings a run, and its unclocked
self-test, which had failed since the head flops were added (commit
eb90e4c), accepts them and passes again. The worst setup and hold path of
each level and mode at release 1.0's sign-off (start, end, clock arrivals,
largest cell and wire delays, and what limits each) is in
`runs/worst_paths_1_0.rst` (`make worst-paths-1.0`, from R17's sign-off
folders); 1.1's table waits for its sign-off.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with
OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME`. Sign-off is the
installed `signoff` command, configured in `signoff/` for each level. Only
its verdict SIGNOFF PASS signs the design off.

## Use

    make ci              # the test command: bench, coverage, flow checks, early sign-off
    make eq-gds          # partition to GDS in build/yotei_eq
    make top-gds         # release 1.0's top to GDS, with the partition's views
    make alarm-gds       # release 1.1's top: the alarm ECO on 1.0's top, in build/yotei_top_1_1
    make signoff         # partition and 1.1 top from a clean checkout, sign-off and own checks
    make signoff-1.0     # the same for release 1.0's top
    make release         # make signoff with the release bars, under which an open item fails
    make release-1.0     # make signoff-1.0 with the release bars
    make ci-1.1          # bench, coverage and mutants on the patched copy of release 1.1 (part of make ci)
    make pictures-1.1    # layout picture of 1.1's top with the ECO's cells marked, from its GDS
    make worst-paths-1.0 # worst setup and hold path of each level and mode at 1.0's sign-off
    make handoff         # hand-off views of release 1.1 (make handoff-1.0 for 1.0), with a manifest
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
- `doc/release_notes.rst`: what each release contains, and its known limitations
- `runs/`: run records and their table
