Closure note: final revision
============================

The final revision is the frozen RTL with eco/final.patch (bias, rounding
and ReLU in the drain). Its slice was built into the base's outline and
signed off in the working build r21 (runs/r21_final_slice_and_top_repair.rst):
SIGNOFF PASS. Its top is the base top's layout of r21, read with the final
slice's abstract, which equals the base's, and streamed with the final
slices. It misses the slew limit at one pin, as the base top does, and is
not signed off. No make signoff run from a clean checkout has built this
revision. Timing is at each corner with 5% OCV and 10% on the
typical-only SRAM views, so SRAM paths, power and IR drop are estimates.
The slack tables were written by scripts/closure_figures.py from
sign-off's timing tables of r21.

Slack of the slice (r21)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+6.4", "0.0", "8,149", "+24.2", "0.0", "8,149"
   "func", "TT", "core_clk", "+123.9", "0.0", "8,149", "+16.3", "0.0", "8,149"
   "func", "FF", "core_clk", "+189.3", "0.0", "8,149", "+7.4", "0.0", "8,149"
   "shift", "SS", "core_clk", "+4677.0", "0.0", "8,143", "+24.2", "0.0", "8,143"
   "shift", "TT", "core_clk", "+4768.3", "0.0", "8,143", "+16.3", "0.0", "8,143"
   "shift", "FF", "core_clk", "+4818.5", "0.0", "8,143", "+7.4", "0.0", "8,143"

Slack of the top (r21)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+15.0", "0.0", "11,539", "+43.1", "0.0", "11,231"
   "func", "SS", "fab_clk", "+127.9", "0.0", "2,446", "+49.6", "0.0", "2,303"
   "func", "SS", "path delay", "+878.4", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+165.1", "0.0", "11,539", "+27.1", "0.0", "11,231"
   "func", "TT", "fab_clk", "+260.6", "0.0", "2,446", "+30.3", "0.0", "2,303"
   "func", "TT", "path delay", "+1125.4", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+242.4", "0.0", "11,539", "+10.2", "0.0", "11,231"
   "func", "FF", "fab_clk", "+335.1", "0.0", "2,446", "+18.9", "0.0", "2,303"
   "func", "FF", "path delay", "+1272.5", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+817.5", "0.0", "11,305", "+43.1", "0.0", "11,293"
   "shift", "SS", "fab_clk", "+813.2", "0.0", "2,310", "+49.6", "0.0", "2,299"
   "shift", "TT", "core_clk", "+858.5", "0.0", "11,305", "+27.1", "0.0", "11,293"
   "shift", "TT", "fab_clk", "+856.7", "0.0", "2,310", "+30.3", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.9", "0.0", "11,305", "+10.2", "0.0", "11,293"
   "shift", "FF", "fab_clk", "+880.3", "0.0", "2,310", "+18.9", "0.0", "2,299"

Flat timing with the four final slice netlists (make check-flat-timing,
r21): setup +13.1 ps (func, SS), hold +4.3 ps at FF in both modes.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tce_slice (final)
     - tce_top (final)
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, electrical: slew 337.2 ps at wire15112/A (limit
       320 ps); frozen (0 cells changed against the base), macros and
       LVS pass
   * - outline and pins
     - the base's (frozen: pins, pin order, outline)
     - the base's
   * - utilization, plan's figure
     - 63.9% (target 55.1%, missed)
     - 24.2% (the plan sets none)
   * - utilization, sign-off's utilisation_pct
     - 77.2%
     - 78.3%
   * - static IR drop, VDD / VSS (estimate)
     - 0.969% / 0.969% (share 1.0%)
     - 1.248% / 0.812% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 2.22% / 1.78% (limit 3%)
     -
   * - clock-pin slew at TT
     - 21.7 ps
     - 57.6 ps
   * - SLVT share (check-slvt)
     - 14.3%
     - 12.4% over the top and four slices
   * - placed cells
     - 29,565
     - 34,092
   * - DRC, LVS
     - pass
     - pass
   * - power on the workload, TT (estimate)
     - 88.7 mW
     - 404.0 mW with the slices
   * - coverage, mutants (final bench)
     - lines and branches 100%, mutants 93.3% all, 85.0% control
     -

The final revision holds 4 x 29,565 + 34,092 = 152,352 instances against
the specification's estimate of about 124,000.

Open
----

- The top's slew at wire15112/A, shared with the base (signoff/pending).
- The slice's utilization (63.9% against 55.1%), which misses as the
  base's does (runs/r17_utilization.rst).
- A make signoff run from a clean checkout that builds this revision, and
  its hand-off from that run.
