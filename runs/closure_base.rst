Closure note: base revision
===========================

The base revision is the RTL frozen at commit 0ed0ccb. Its figures come
from r31 (runs/r31_release_make_signoff.rst), a ``make signoff`` run from
a clean checkout of commit 9e983a9, which is release 1.0. Both levels
signed off in that run. The slack tables were written by
scripts/closure_figures.py from that run's sign-off timing tables. Timing
is at each corner with 5% OCV and 10% on the typical-only SRAM views, so
SRAM paths, power and IR drop are estimates.

Slack of the slice (r31)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+7.1", "0.0", "7,837", "+15.7", "0.0", "7,837"
   "func", "TT", "core_clk", "+118.0", "0.0", "7,837", "+9.7", "0.0", "7,837"
   "func", "FF", "core_clk", "+179.7", "0.0", "7,837", "+3.6", "0.0", "7,837"
   "shift", "SS", "core_clk", "+4729.7", "0.0", "7,831", "+15.7", "0.0", "7,831"
   "shift", "TT", "core_clk", "+4805.9", "0.0", "7,831", "+9.7", "0.0", "7,831"
   "shift", "FF", "core_clk", "+4847.5", "0.0", "7,831", "+3.6", "0.0", "7,831"

Slack of the top (r31)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+23.3", "0.0", "11,431", "+39.3", "0.0", "11,123"
   "func", "SS", "fab_clk", "+141.2", "0.0", "2,446", "+48.1", "0.0", "2,303"
   "func", "SS", "path delay", "+965.5", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+214.4", "0.0", "11,431", "+26.9", "0.0", "11,123"
   "func", "TT", "fab_clk", "+277.7", "0.0", "2,446", "+29.2", "0.0", "2,303"
   "func", "TT", "path delay", "+1178.2", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+275.9", "0.0", "11,431", "+12.2", "0.0", "11,123"
   "func", "FF", "fab_clk", "+336.6", "0.0", "2,446", "+18.9", "0.0", "2,303"
   "func", "FF", "path delay", "+1300.0", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+817.3", "0.0", "11,197", "+39.3", "0.0", "11,185"
   "shift", "SS", "fab_clk", "+823.0", "0.0", "2,310", "+48.1", "0.0", "2,299"
   "shift", "TT", "core_clk", "+856.9", "0.0", "11,197", "+26.9", "0.0", "11,185"
   "shift", "TT", "fab_clk", "+863.5", "0.0", "2,310", "+29.2", "0.0", "2,299"
   "shift", "FF", "core_clk", "+878.6", "0.0", "11,197", "+12.2", "0.0", "11,185"
   "shift", "FF", "fab_clk", "+884.6", "0.0", "2,310", "+18.9", "0.0", "2,299"

Flat timing of the top with its four slice netlists (make
check-flat-timing, r31) passes in every mode and corner: setup +23.3 ps
(func, SS), hold +16.1 ps at SS and +0.6 ps at FF in both modes. In r28
the +0.6 ps was a scan hop inside a slice, from u_slice0's
u_bank3.word_valid[94] to a multiplier register's scan input, which the
slice's own sign-off reads at +3.6 ps. r31's path reports were not read,
since the final revision's check writes over them; its slices are r28's.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tce_slice
     - tce_top
   * - sign-off verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - utilization, plan's figure (check-utilization)
     - 60.3% (target 55.1%, missed)
     - 24.4% (the plan sets none)
   * - utilization, sign-off's utilisation_pct
     - 74.9%
     - 78.4%
   * - static IR drop, VDD / VSS (estimate)
     - 0.898% / 0.881% (share 1.0%)
     - 1.073% / 0.787% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 1.97% / 1.67% (limit 3%)
     -
   * - clock-pin slew at TT
     - 17.2 ps
     - 53.2 ps
   * - data slew at SS
     - 295.5 ps
     - 297.3 ps
   * - SLVT share (check-slvt)
     - 12.5%
     - 11.0% over the top and four slices
   * - placed cells
     - 27,748
     - 34,682
   * - DRC, LVS
     - pass
     - pass
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 98.6%
   * - mutants caught, all / control
     - 93.3% / 80.0%
     - 96.7% / 95.0%
   * - power on the workload, TT (estimate)
     - 88.0 mW
     - 401.1 mW with the slices

The design holds 4 x 27,748 + 34,682 = 145,674 instances against the
specification's estimate of about 124,000.

Open
----

- The slice's utilization (60.3% against 55.1%, runs/r17_utilization.rst).
- The top's clock-pin slew passes with 6.8 ps to spare, and a reroute of
  the top has moved a capture-clock leaf by up to about 18 ps (r29).
