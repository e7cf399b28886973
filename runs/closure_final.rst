Closure note: final revision
============================

The final revision is the frozen RTL with eco/final.patch (bias, rounding
and ReLU in the drain), with the decoder that holds a weight packet until
its tlast has been checked (commit 9bef9c5). Its figures come from r51
(runs/r47_channel_runs.rst), a ``make signoff`` of commit 2906fa6 on
a fresh clone with an empty build folder. Its slice was built into the
base's outline and signed off, with a routed DEF equal to r33's (release
1.0.1). Its top is the base top's layout, read with the final slice's
abstract, which equals the base's, and streamed with the final slices. It
signed off. The slack tables were written by scripts/closure_figures.py
from r51's sign-off timing tables.
Timing is at each corner with 5% OCV and 10% on the typical-only SRAM
views, so SRAM paths, power and IR drop are estimates.

Slack of the slice (r51)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+6.1", "0.0", "8,149", "+24.3", "0.0", "8,149"
   "func", "TT", "core_clk", "+125.3", "0.0", "8,149", "+16.4", "0.0", "8,149"
   "func", "FF", "core_clk", "+189.7", "0.0", "8,149", "+8.0", "0.0", "8,149"
   "shift", "SS", "core_clk", "+4677.0", "0.0", "8,143", "+24.3", "0.0", "8,143"
   "shift", "TT", "core_clk", "+4769.8", "0.0", "8,143", "+16.4", "0.0", "8,143"
   "shift", "FF", "core_clk", "+4815.0", "0.0", "8,143", "+8.0", "0.0", "8,143"

Slack of the top (r51)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+28.5", "0.0", "11,841", "+40.3", "0.0", "11,533"
   "func", "SS", "fab_clk", "+85.0", "0.0", "2,446", "+48.6", "0.0", "2,303"
   "func", "SS", "path delay", "+928.5", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+189.2", "0.0", "11,841", "+26.2", "0.0", "11,533"
   "func", "TT", "fab_clk", "+226.5", "0.0", "2,446", "+29.8", "0.0", "2,303"
   "func", "TT", "path delay", "+1149.3", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+251.9", "0.0", "11,841", "+14.8", "0.0", "11,533"
   "func", "FF", "fab_clk", "+299.7", "0.0", "2,446", "+19.4", "0.0", "2,303"
   "func", "FF", "path delay", "+1279.9", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+812.8", "0.0", "11,607", "+40.3", "0.0", "11,595"
   "shift", "SS", "fab_clk", "+820.9", "0.0", "2,310", "+48.6", "0.0", "2,299"
   "shift", "TT", "core_clk", "+856.1", "0.0", "11,607", "+26.2", "0.0", "11,595"
   "shift", "TT", "fab_clk", "+861.3", "0.0", "2,310", "+29.8", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.2", "0.0", "11,607", "+14.8", "0.0", "11,595"
   "shift", "FF", "fab_clk", "+883.0", "0.0", "2,310", "+19.4", "0.0", "2,299"

Flat timing with the four final slice netlists (make check-flat-timing,
r51) passes in every mode and corner: setup +13.1 ps (func, SS), hold
+27.0 ps at SS and +6.2 ps at FF in both modes.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tce_slice (final)
     - tce_top (final)
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - outline and pins
     - the base's (frozen: pins, pin order, outline)
     - the base's
   * - utilization at the start, synthesized cells over the base's core less macros (check-utilization)
     - 53.29% (at most 51% x 1.08 = 55.1%)
     - (the plan sets none)
   * - utilization at the end, cells and taps over core less macros
     - 63.9% (no bound)
     - 25.1%
   * - utilization at the end, sign-off's utilisation_pct
     - 77.2%
     - 78.6%
   * - static IR drop, VDD / VSS (estimate)
     - 0.968% / 0.969% (share 1.0%)
     - 1.238% / 0.849% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 2.21% / 1.82% (limit 3%)
     -
   * - clock-pin slew at TT
     - 21.7 ps
     - 23.9 ps
   * - data slew at SS
     - 313.3 ps
     - 270.7 ps at u_slice2/reg_data[14] (limit 320 ps)
   * - SLVT share (check-slvt)
     - 14.3%
     - 12.4% over the top and four slices
   * - placed cells
     - 29,573
     - 35,549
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

The final revision holds 4 x 29,573 + 35,549 = 153,841 instances against
the specification's estimate of about 124,000.

Open
----

- The final revision holds about 29,800 more instances than the
  specification's estimate. In release 1.0.1 5,131 per slice and 11,498 at
  the top were hold buffers.
