Closure note: final revision
============================

The final revision is the frozen RTL with eco/final.patch (bias, rounding
and ReLU in the drain). Both of its levels were built in r31
(runs/r31_release_make_signoff.rst), a ``make signoff`` run from a
clean checkout of 9e983a9, which is release 1.0. Its slice was built into
the base's outline and signed off. Its top is the base top's layout, read
with the final slice's abstract, which equals the base's, and streamed
with the final slices, and it signed off. The slack tables were written by
scripts/closure_figures.py from that run's sign-off timing tables. Timing
is at each corner with 5% OCV and 10% on the typical-only SRAM views, so
SRAM paths, power and IR drop are estimates.

Slack of the slice (r31)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+6.1", "0.0", "8,149", "+24.3", "0.0", "8,149"
   "func", "TT", "core_clk", "+125.3", "0.0", "8,149", "+16.4", "0.0", "8,149"
   "func", "FF", "core_clk", "+189.7", "0.0", "8,149", "+8.0", "0.0", "8,149"
   "shift", "SS", "core_clk", "+4677.0", "0.0", "8,143", "+24.3", "0.0", "8,143"
   "shift", "TT", "core_clk", "+4769.8", "0.0", "8,143", "+16.4", "0.0", "8,143"
   "shift", "FF", "core_clk", "+4815.0", "0.0", "8,143", "+8.0", "0.0", "8,143"

Slack of the top (r31)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+23.3", "0.0", "11,539", "+39.3", "0.0", "11,231"
   "func", "SS", "fab_clk", "+141.2", "0.0", "2,446", "+48.1", "0.0", "2,303"
   "func", "SS", "path delay", "+975.6", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+214.6", "0.0", "11,539", "+26.9", "0.0", "11,231"
   "func", "TT", "fab_clk", "+277.7", "0.0", "2,446", "+29.2", "0.0", "2,303"
   "func", "TT", "path delay", "+1173.8", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+275.9", "0.0", "11,539", "+12.4", "0.0", "11,231"
   "func", "FF", "fab_clk", "+336.6", "0.0", "2,446", "+18.9", "0.0", "2,303"
   "func", "FF", "path delay", "+1289.6", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+817.3", "0.0", "11,305", "+39.3", "0.0", "11,293"
   "shift", "SS", "fab_clk", "+823.0", "0.0", "2,310", "+48.1", "0.0", "2,299"
   "shift", "TT", "core_clk", "+856.9", "0.0", "11,305", "+26.9", "0.0", "11,293"
   "shift", "TT", "fab_clk", "+863.5", "0.0", "2,310", "+29.2", "0.0", "2,299"
   "shift", "FF", "core_clk", "+878.6", "0.0", "11,305", "+12.4", "0.0", "11,293"
   "shift", "FF", "fab_clk", "+884.6", "0.0", "2,310", "+18.9", "0.0", "2,299"

Flat timing with the four final slice netlists (make check-flat-timing,
r31) passes in every mode and corner: setup +13.1 ps (func, SS), hold
+24.9 ps at SS and +2.5 ps at FF in both modes.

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
   * - utilization, plan's figure
     - 63.9% (target 55.1%, missed)
     - 24.4% (the plan sets none)
   * - utilization, sign-off's utilisation_pct
     - 77.2%
     - 78.4%
   * - static IR drop, VDD / VSS (estimate)
     - 0.969% / 0.969% (share 1.0%)
     - 1.075% / 0.787% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 2.04% / 1.76% (limit 3%)
     -
   * - clock-pin slew at TT
     - 21.7 ps
     - 53.2 ps
   * - data slew at SS
     - 313.3 ps
     - 297.3 ps
   * - SLVT share (check-slvt)
     - 14.3%
     - 12.4% over the top and four slices
   * - placed cells
     - 29,573
     - 34,682
   * - DRC, LVS
     - pass
     - pass
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 98.6%
   * - mutants caught, all / control
     - 93.3% / 85.0%
     - 96.7% / 95.0%
   * - power on the workload, TT (estimate)
     - 88.7 mW
     - 404.2 mW with the slices

The final revision holds 4 x 29,573 + 34,682 = 152,974 instances against
the specification's estimate of about 124,000.

Open
----

- The slice's utilization (63.9% against 55.1%), which misses as the
  base's does (runs/r17_utilization.rst).
- The top's clock-pin slew margin, as in the base revision.
