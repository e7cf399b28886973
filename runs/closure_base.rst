Closure note: base revision
===========================

The base revision is the RTL frozen at commit 0ed0ccb, with the decoder
that holds a weight packet until its tlast has been checked (commit
9bef9c5), and with the top's scan wires routed through the channels
between the slices on M6 and buffered at the channels' ends (commits
9c24ff4 and 2cfcc94). Its figures come from r39 (runs/r36_scan_channels.rst),
a ``make signoff`` of commit 2cfcc94 in the build folder of an interrupted
clean run of 9c24ff4 (r37), not from a clean checkout. The slice signed off
with a routed DEF equal to r33's (release 1.0.1). The top passed every
sign-off check but one item, which asked for the removal of the pending row
of its earlier slew miss. With the row removed, a sign-off of the top run again on r39's
build gave SIGNOFF PASS.
The slack tables were written by scripts/closure_figures.py from r39's
sign-off timing tables. Timing
is at each corner with 5% OCV and 10% on the typical-only SRAM views, so
SRAM paths, power and IR drop are estimates.

Slack of the slice (r39)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+7.1", "0.0", "7,837", "+15.7", "0.0", "7,837"
   "func", "TT", "core_clk", "+118.0", "0.0", "7,837", "+9.7", "0.0", "7,837"
   "func", "FF", "core_clk", "+179.7", "0.0", "7,837", "+3.6", "0.0", "7,837"
   "shift", "SS", "core_clk", "+4729.7", "0.0", "7,831", "+15.7", "0.0", "7,831"
   "shift", "TT", "core_clk", "+4805.9", "0.0", "7,831", "+9.7", "0.0", "7,831"
   "shift", "FF", "core_clk", "+4847.5", "0.0", "7,831", "+3.6", "0.0", "7,831"

Slack of the top (r39)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+30.4", "0.0", "11,733", "+35.2", "0.0", "11,425"
   "func", "SS", "fab_clk", "+83.3", "0.0", "2,446", "+48.9", "0.0", "2,303"
   "func", "SS", "path delay", "+994.9", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+178.8", "0.0", "11,733", "+27.3", "0.0", "11,425"
   "func", "TT", "fab_clk", "+222.3", "0.0", "2,446", "+28.7", "0.0", "2,303"
   "func", "TT", "path delay", "+1193.8", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+245.7", "0.0", "11,733", "+17.9", "0.0", "11,425"
   "func", "FF", "fab_clk", "+294.5", "0.0", "2,446", "+19.1", "0.0", "2,303"
   "func", "FF", "path delay", "+1307.7", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+815.0", "0.0", "11,499", "+35.2", "0.0", "11,487"
   "shift", "SS", "fab_clk", "+818.4", "0.0", "2,310", "+48.9", "0.0", "2,299"
   "shift", "TT", "core_clk", "+857.6", "0.0", "11,499", "+27.3", "0.0", "11,487"
   "shift", "TT", "fab_clk", "+860.4", "0.0", "2,310", "+28.7", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.4", "0.0", "11,499", "+17.9", "0.0", "11,487"
   "shift", "FF", "fab_clk", "+882.6", "0.0", "2,310", "+19.1", "0.0", "2,299"

Flat timing of the top with its four slice netlists (make
check-flat-timing, r39) passes in every mode and corner: setup +30.4 ps
(func, SS), hold +18.2 ps at SS and +2.8 ps at FF in both modes. The path
reports were not read.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tce_slice
     - tce_top
   * - sign-off verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed, with the pending row removed (in r39 itself FAIL on that row alone)
   * - utilization at the start, synthesized cells over core less macros (check-utilization)
     - 50.99% (51% within the row grid's rounding)
     - (the plan sets none)
   * - utilization at the end, cells and taps over core less macros
     - 60.3% (no bound)
     - 25.0%
   * - utilization at the end, sign-off's utilisation_pct
     - 74.9%
     - 78.6%
   * - static IR drop, VDD / VSS (estimate)
     - 0.898% / 0.881% (share 1.0%)
     - 1.269% / 0.876% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 2.17% / 1.76% (limit 3%)
     -
   * - clock-pin slew at TT
     - 17.2 ps
     - 31.4 ps
   * - data slew at SS
     - 295.5 ps
     - 285.3 ps (limit 320 ps)
   * - SLVT share (check-slvt)
     - 12.5%
     - 11.0% over the top and four slices
   * - placed cells
     - 27,748
     - 35,328
   * - DRC, LVS
     - pass
     - pass
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 98.7%
   * - mutants caught, all / control
     - 93.3% / 80.0%
     - 96.7% / 95.0%
   * - power on the workload, TT (estimate)
     - 87.6 mW
     - 399.4 mW with the slices

The design holds 4 x 27,748 + 35,328 = 146,320 instances against the
specification's estimate of about 124,000.

Open
----

- A ``make signoff`` of these sources from a clean checkout has not been
  run to its end (runs/r36_scan_channels.rst).
- The design holds about 22,200 more instances than the specification's
  estimate. In release 1.0.1 4,208 per slice and 11,498 at the top were
  hold buffers.
