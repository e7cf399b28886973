Closure note: final revision
============================

The final revision is the frozen RTL with eco/final.patch (bias, rounding
and ReLU in the drain). Both of its levels were built in r33
(runs/r33_release_1_0_1.rst), a ``make signoff`` run from a clean
checkout of 581ba67, which is release 1.0.1. Its slice was built into
the base's outline and signed off. Its top is the base top's layout, read
with the final slice's abstract, which equals the base's, and streamed
with the final slices, and it signed off. The slack tables were written by
scripts/closure_figures.py from that run's sign-off timing tables. Timing
is at each corner with 5% OCV and 10% on the typical-only SRAM views, so
SRAM paths, power and IR drop are estimates.

Slack of the slice (r33)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+6.1", "0.0", "8,149", "+24.3", "0.0", "8,149"
   "func", "TT", "core_clk", "+125.3", "0.0", "8,149", "+16.4", "0.0", "8,149"
   "func", "FF", "core_clk", "+189.7", "0.0", "8,149", "+8.0", "0.0", "8,149"
   "shift", "SS", "core_clk", "+4677.0", "0.0", "8,143", "+24.3", "0.0", "8,143"
   "shift", "TT", "core_clk", "+4769.8", "0.0", "8,143", "+16.4", "0.0", "8,143"
   "shift", "FF", "core_clk", "+4815.0", "0.0", "8,143", "+8.0", "0.0", "8,143"

Slack of the top (r33)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+34.9", "0.0", "11,539", "+42.7", "0.0", "11,231"
   "func", "SS", "fab_clk", "+141.6", "0.0", "2,446", "+47.1", "0.0", "2,303"
   "func", "SS", "path delay", "+940.5", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+207.0", "0.0", "11,539", "+29.5", "0.0", "11,231"
   "func", "TT", "fab_clk", "+290.4", "0.0", "2,446", "+28.6", "0.0", "2,303"
   "func", "TT", "path delay", "+1150.4", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+281.3", "0.0", "11,539", "+17.2", "0.0", "11,231"
   "func", "FF", "fab_clk", "+351.8", "0.0", "2,446", "+19.5", "0.0", "2,303"
   "func", "FF", "path delay", "+1276.5", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+816.3", "0.0", "11,305", "+42.7", "0.0", "11,293"
   "shift", "SS", "fab_clk", "+821.7", "0.0", "2,310", "+47.1", "0.0", "2,299"
   "shift", "TT", "core_clk", "+857.5", "0.0", "11,305", "+29.5", "0.0", "11,293"
   "shift", "TT", "fab_clk", "+862.2", "0.0", "2,310", "+28.6", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.1", "0.0", "11,305", "+11.7", "0.0", "11,293"
   "shift", "FF", "fab_clk", "+884.3", "0.0", "2,310", "+19.5", "0.0", "2,299"

Flat timing with the four final slice netlists (make check-flat-timing,
r33) passes in every mode and corner: setup +13.1 ps (func, SS), hold
+24.5 ps at SS and +2.2 ps at FF in both modes.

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
     - 24.4%
   * - utilization at the end, sign-off's utilisation_pct
     - 77.2%
     - 78.4%
   * - static IR drop, VDD / VSS (estimate)
     - 0.969% / 0.969% (share 1.0%)
     - 1.023% / 0.773% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 1.99% / 1.74% (limit 3%)
     -
   * - clock-pin slew at TT
     - 21.7 ps
     - 25.1 ps
   * - data slew at SS
     - 313.3 ps
     - 301.9 ps
   * - SLVT share (check-slvt)
     - 14.3%
     - 12.4% over the top and four slices
   * - placed cells
     - 29,573
     - 34,645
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
     - 404.3 mW with the slices

The final revision holds 4 x 29,573 + 34,645 = 152,937 instances against
the specification's estimate of about 124,000.

Open
----

- The top's worst hold is +11.7 ps at FF in the shift mode (r31:
  +12.4 ps), and flat timing's hold at FF is +2.2 ps (r31: +2.5 ps).
- The final revision holds about 29,000 more instances than the
  specification's estimate, of which 5,131 per slice and 11,498 at the
  top are hold buffers.
