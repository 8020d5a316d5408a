===========================
R11 Partition sign-off runs
===========================

The ``signoff`` command ran in full on the partition of R09 (second ECO,
commit 248c7cd) in the functional power case and in the shift power case
(variant ``shift``: power from the random-fill shift run, mode shift, with
clk at the shift mode's 20 ns period). Both runs read the pending list as it
stood before this pass, so the three rows that no longer fail (parasitics,
power, ir) made each verdict SIGNOFF FAIL with "remove the row"; those rows
are gone from ``signoff/pending``, and every other failure is on it.

.. list-table::
   :header-rows: 1

   * - check
     - functional case
     - shift case
   * - lock, design, size, structure, equiv, bench, gatesim, coverage,
       mutants, crossings, placement, macros, grid, antenna, corners,
       exceptions, constrained, clocks, sdc, lvs, routing, drc
     - pass
     - pass
   * - parasitics, power, ir
     - pass (failed only on their stale pending rows)
     - pass (failed only on their stale pending rows)
   * - slack
     - open: setup -0.19168 ns at accumulated[43] (func and mbist, slow);
       hold met, 0.011 ns worst (func, fast)
     - the same
   * - electrical
     - open: scan_in[0] meets the first flop of chain 0 unbuffered
     - the same
   * - rtl
     - open: 91 of 2,292 registers' next states differ, 287 RTL registers
       without a partner
     - the same
   * - record
     - open: no recorded row yet
     - the same

Figures from ``build/signoff/yotei_eq-func/report.json`` and
``build/signoff/yotei_eq-shift/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - functional case
     - shift case
   * - power (mW)
     - 53.6
     - 25.1
   * - static IR drop
     - 0.040% (0.48 mV)
     - 0.027% (0.32 mV)
   * - cell area (um2)
     - 404,363
     - 404,363
   * - wire length (um)
     - 1,278,996
     - 1,278,996

The IR drop is static, with ideal supplies at the 40 TopMetal1 pin shapes
of each net, so it covers the partition's own grid only. Power comes from
a zero-delay run, so glitch power is left out; both figures are estimates
in that sense.

The first ECO version dropped the router's patches before it wrote its
database (extraction removes them in memory), and a run on that database
found 19,915 Metal2 minimum-area markers in DRC and 8,528 in the routing
check. The stage now writes its database before it extracts, and the
routing and DRC checks pass on the partition of this record.

Both runs were then repeated on the same database with the updated
pending list and ``--record``, which wrote the figures of each variant to
``runs/signoff.csv``. Every check gave the same result as above, and each
verdict read SIGNOFF FAIL only on the row ``yotei_eq:record``, since a
recording run has nothing to compare; that row is removed, so the next run
compares against the recorded figures (power 53.6 mW functional and
25.1 mW in shift, setup -0.19168 ns, hold 0.011317 ns).
