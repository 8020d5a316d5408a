===============================
R10 Top second pass, unfinished
===============================

The top was rebuilt from synthesis with the fixes that its first sign-off
run (R07, R08) called for, on the partition views of R09's first ECO
version (setup -0.263 ns inside the partition; the views' boundary timing
comes from the same routed partition). The run reached detailed routing in
this session and was stopped in the antenna round after its 40 routing
iterations, so it has no
final database, no sign-off run and no picture of its own. The flow is that
of commit 248c7cd.

What changed
============

- The six clock muxes are turned to their row's orientation before they
  are placed. Turned after, each moved up a row against its neighbours'
  rails, which cut off their supply pins and broke the well and implant
  rules in R08.
- The clk, aclk and scan clock ports that drive more than one clock mux
  get a buffer each.
- After the tree is built, clock buffers with more than eight loads get a
  twin on the same input (three in this run), and leaf buffers whose sinks
  see more than 0.22 ns of slew at the slow corner are upsized (three).
- A hold stage in scan shift runs after the tree, with the shift
  constraints alone. It took the scan inputs of the partitions from
  -1.98 ns to +0.10 ns (placement estimate, both corners) with 302 delay
  cells.
- The lower delay-line macro sits 16 rows above the core's south edge
  rather than four, so that the sample and detector buses have room under
  it, where R08 left its router markers and the short.
- The supply taps of the grid are centred on the 10 nm grid.
- Every drive-1 driver of a delay-line macro input takes its drive-2 twin,
  and repair_design works with 40% slew and 30% load margins.

Results so far
==============

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ns)
     - notes
     - run time (s)
   * - global placement
     - -0.31 (estimated)
     - eight chains of 363 flops (the last 357)
     - 173
   * - detailed placement
     - 0.00 (estimated)
     - 73% of the core outside the partitions
     - 44
   * - clock tree
     - -0.02 (estimated)
     - three twins, three upsized leaves
     - 787
   * - shift hold
     - n/a
     - worst hold in shift 0.100 ns at both corners (estimated)
     - 51
   * - global route and repair
     - -0.04 (estimated)
     - no overflow; the detector outputs read -8.13 ns before
       repair_design buffered their long nets
     - 1807
   * - detailed route
     - n/a
     - 32 markers after 40 iterations (R08: 17, then 33 after the antenna round); the run was stopped in its first antenna round, since its ECO stage could not finish in the session
     - n/a

The run times were measured while the partition's ECO and sign-off runs
shared the machine.

From ``build/yotei_top/5_1_cts.clock.rpt`` (placement parasitics)::

  slow   clk flops    2783   3.235   3.603   4.411   1.177
  fast   clk flops    2783   1.466   1.665   2.175   0.709
  slow   u_eq0/clk       1   2.005   2.005   2.005   0.000
  slow   aclk flops    115   3.653   3.676   3.694   0.041

Router markers
==============

From ``build/yotei_top/5_3_droute.drc.rpt-40.rpt``: all 32 markers are
shorts between a signal net and VDD or VSS, 30 on Metal5 and two on
TopMetal1, between x = 140 and 665 um and y = 70 and 465 um, that is over
the two delay-line macros, where the sample-delay nets
(``u_delay_line.smp_data_q``, ``trail_pipe``) cross the macro grid's Metal5
straps and their vias. Moving the lower macro up did not clear them; the
cause is the macro grid over the delay line, not the south strip. The next
pass has to keep signal Metal5 off the macro grid's straps there (a
routing blockage or a grid that stops at TopMetal1 over those macros).

Open after this run
===================

Detailed routing, the ECO stage, the final database and the top's
sign-off in both power cases, and the project's checks that need the top's
final netlist (hold-buffer share, scan-group arrivals, scan shift through
all 40 chains, the four-state reset check, flat timing with extracted
parasitics, the shift boundary). The next run takes the partition views of
R09's second ECO.
