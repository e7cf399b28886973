Closure note: base revision
===========================

The base revision is the RTL frozen at commit 0ed0ccb, with the decoder
that holds a weight packet until its tlast has been checked (commit
9bef9c5). Its figures come from r45 (runs/r40_slice_input_slews.rst), a
``make signoff`` of commit 4fc6316 on a fresh clone with an empty build
folder. The slice signed off with a routed DEF equal to r33's (release
1.0.1). The top failed sign-off on one check, the slew at four of its own
pins (signoff/pending), and passed every other. The slack tables were
written by scripts/closure_figures.py from r45's sign-off timing tables.
Timing is at each corner with 5% OCV and 10% on the typical-only SRAM
views, so SRAM paths, power and IR drop are estimates.

Slack of the slice (r45)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+7.1", "0.0", "7,837", "+15.7", "0.0", "7,837"
   "func", "TT", "core_clk", "+118.0", "0.0", "7,837", "+9.7", "0.0", "7,837"
   "func", "FF", "core_clk", "+179.7", "0.0", "7,837", "+3.6", "0.0", "7,837"
   "shift", "SS", "core_clk", "+4729.7", "0.0", "7,831", "+15.7", "0.0", "7,831"
   "shift", "TT", "core_clk", "+4805.9", "0.0", "7,831", "+9.7", "0.0", "7,831"
   "shift", "FF", "core_clk", "+4847.5", "0.0", "7,831", "+3.6", "0.0", "7,831"

Slack of the top (r45)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+35.6", "0.0", "11,733", "+39.0", "0.0", "11,425"
   "func", "SS", "fab_clk", "+87.4", "0.0", "2,446", "+47.5", "0.0", "2,303"
   "func", "SS", "path delay", "+897.2", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+188.9", "0.0", "11,733", "+28.5", "0.0", "11,425"
   "func", "TT", "fab_clk", "+232.2", "0.0", "2,446", "+29.5", "0.0", "2,303"
   "func", "TT", "path delay", "+1127.5", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+252.7", "0.0", "11,733", "+18.8", "0.0", "11,425"
   "func", "FF", "fab_clk", "+305.4", "0.0", "2,446", "+19.6", "0.0", "2,303"
   "func", "FF", "path delay", "+1264.3", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+813.0", "0.0", "11,499", "+39.0", "0.0", "11,487"
   "shift", "SS", "fab_clk", "+819.9", "0.0", "2,310", "+47.5", "0.0", "2,299"
   "shift", "TT", "core_clk", "+856.2", "0.0", "11,499", "+28.5", "0.0", "11,487"
   "shift", "TT", "fab_clk", "+860.8", "0.0", "2,310", "+29.5", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.3", "0.0", "11,499", "+18.8", "0.0", "11,487"
   "shift", "FF", "fab_clk", "+882.7", "0.0", "2,310", "+19.6", "0.0", "2,299"

Flat timing of the top with its four slice netlists (make
check-flat-timing, r45) passes in every mode and corner: setup +35.6 ps
(func, SS), hold +18.4 ps (func) and +9.1 ps (shift) at SS and +3.0 ps at
FF in both modes. The path reports were not read.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tce_slice
     - tce_top
   * - sign-off verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 27 passed, failed: electrical (slew at 4 pins)
   * - utilization at the start, synthesized cells over core less macros (check-utilization)
     - 50.99% (51% within the row grid's rounding)
     - (the plan sets none)
   * - utilization at the end, cells and taps over core less macros
     - 60.3% (no bound)
     - 25.1%
   * - utilization at the end, sign-off's utilisation_pct
     - 74.9%
     - 78.6%
   * - static IR drop, VDD / VSS (estimate)
     - 0.898% / 0.881% (share 1.0%)
     - 1.237% / 0.848% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 2.13% / 1.73% (limit 3%)
     -
   * - clock-pin slew at TT
     - 17.2 ps
     - 23.8 ps
   * - data slew at SS
     - 295.5 ps
     - 604.5 ps at channel_west_3615655/A, 4 pins over (limit 320 ps; the slices' input pins under it)
   * - SLVT share (check-slvt)
     - 12.5%
     - 11.0% over the top and four slices
   * - placed cells
     - 27,748
     - 35,541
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
     - 399.5 mW with the slices

The design holds 4 x 27,748 + 35,541 = 146,533 instances against the
specification's estimate of about 124,000.

Open
----

- The top's data slew: four of its pins are over 320 ps (signoff/pending,
  runs/r40_slice_input_slews.rst).
- The design holds about 22,500 more instances than the specification's
  estimate. In release 1.0.1 4,208 per slice and 11,498 at the top were
  hold buffers.
