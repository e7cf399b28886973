Closure note: final revision
============================

The final revision is the frozen RTL with eco/final.patch (bias, rounding
and ReLU in the drain), with the decoder that holds a weight packet until
its tlast has been checked (commit 9bef9c5). Its figures come from r39
(runs/r36_scan_channels.rst), a ``make signoff`` of commit 2cfcc94 in the
build folder of an interrupted clean run of 9c24ff4 (r37), not from a clean
checkout. Its slice was built into the base's outline and signed off, with
a routed DEF equal to r33's (release 1.0.1). Its top is the base top's
layout, read with the final slice's abstract, which equals the base's, and
streamed with the final slices. It passed every sign-off check but one
item, which asked for the removal of the pending row of the earlier slew
miss. With the row removed, a sign-off of the top run again on r39's
build gave SIGNOFF PASS. The slack tables
were written by scripts/closure_figures.py from r39's sign-off timing
tables. Timing
is at each corner with 5% OCV and 10% on the typical-only SRAM views, so
SRAM paths, power and IR drop are estimates.

Slack of the slice (r39)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+6.1", "0.0", "8,149", "+24.3", "0.0", "8,149"
   "func", "TT", "core_clk", "+125.3", "0.0", "8,149", "+16.4", "0.0", "8,149"
   "func", "FF", "core_clk", "+189.7", "0.0", "8,149", "+8.0", "0.0", "8,149"
   "shift", "SS", "core_clk", "+4677.0", "0.0", "8,143", "+24.3", "0.0", "8,143"
   "shift", "TT", "core_clk", "+4769.8", "0.0", "8,143", "+16.4", "0.0", "8,143"
   "shift", "FF", "core_clk", "+4815.0", "0.0", "8,143", "+8.0", "0.0", "8,143"

Slack of the top (r39)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+30.4", "0.0", "11,841", "+35.2", "0.0", "11,533"
   "func", "SS", "fab_clk", "+83.3", "0.0", "2,446", "+48.9", "0.0", "2,303"
   "func", "SS", "path delay", "+981.8", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+178.4", "0.0", "11,841", "+27.3", "0.0", "11,533"
   "func", "TT", "fab_clk", "+222.3", "0.0", "2,446", "+28.7", "0.0", "2,303"
   "func", "TT", "path delay", "+1180.3", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+245.7", "0.0", "11,841", "+17.9", "0.0", "11,533"
   "func", "FF", "fab_clk", "+294.5", "0.0", "2,446", "+19.1", "0.0", "2,303"
   "func", "FF", "path delay", "+1297.3", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+815.0", "0.0", "11,607", "+35.2", "0.0", "11,595"
   "shift", "SS", "fab_clk", "+818.4", "0.0", "2,310", "+48.9", "0.0", "2,299"
   "shift", "TT", "core_clk", "+857.6", "0.0", "11,607", "+27.3", "0.0", "11,595"
   "shift", "TT", "fab_clk", "+860.4", "0.0", "2,310", "+28.7", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.4", "0.0", "11,607", "+17.9", "0.0", "11,595"
   "shift", "FF", "fab_clk", "+882.6", "0.0", "2,310", "+19.1", "0.0", "2,299"

Flat timing with the four final slice netlists (make check-flat-timing,
r39) passes in every mode and corner: setup +13.1 ps (func, SS), hold
+26.7 ps at SS and +6.0 ps at FF in both modes.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tce_slice (final)
     - tce_top (final)
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed, with the pending row removed (in r39 itself FAIL on that row alone)
   * - outline and pins
     - the base's (frozen: pins, pin order, outline)
     - the base's
   * - utilization at the start, synthesized cells over the base's core less macros (check-utilization)
     - 53.29% (at most 51% x 1.08 = 55.1%)
     - (the plan sets none)
   * - utilization at the end, cells and taps over core less macros
     - 63.9% (no bound)
     - 25.0%
   * - utilization at the end, sign-off's utilisation_pct
     - 77.2%
     - 78.6%
   * - static IR drop, VDD / VSS (estimate)
     - 0.968% / 0.969% (share 1.0%)
     - 1.270% / 0.876% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 2.24% / 1.84% (limit 3%)
     -
   * - clock-pin slew at TT
     - 21.7 ps
     - 31.4 ps
   * - data slew at SS
     - 313.3 ps
     - 312.8 ps (limit 320 ps)
   * - SLVT share (check-slvt)
     - 14.3%
     - 12.4% over the top and four slices
   * - placed cells
     - 29,573
     - 35,328
   * - DRC, LVS
     - pass
     - pass
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 98.7%
   * - mutants caught, all / control
     - 93.3% / 85.0%
     - 96.7% / 95.0%
   * - power on the workload, TT (estimate)
     - 88.3 mW
     - 402.4 mW with the slices

The final revision holds 4 x 29,573 + 35,328 = 153,620 instances against
the specification's estimate of about 124,000.

Open
----

- A ``make signoff`` of these sources from a clean checkout has not been
  run to its end (runs/r36_scan_channels.rst).
- The final revision holds about 29,500 more instances than the
  specification's estimate. In release 1.0.1 5,131 per slice and 11,498 at
  the top were hold buffers.
