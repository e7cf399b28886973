Closure note: base revision
===========================

The base revision is the RTL frozen at commit 0ed0ccb. Its figures come
from r33 (runs/r33_release_1_0_1.rst), a ``make signoff`` run from a
clean checkout of commit 581ba67, which is release 1.0.1. Both levels
signed off in that run. The slack tables were written by
scripts/closure_figures.py from that run's sign-off timing tables. Timing
is at each corner with 5% OCV and 10% on the typical-only SRAM views, so
SRAM paths, power and IR drop are estimates.

Slack of the slice (r33)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+7.1", "0.0", "7,837", "+15.7", "0.0", "7,837"
   "func", "TT", "core_clk", "+118.0", "0.0", "7,837", "+9.7", "0.0", "7,837"
   "func", "FF", "core_clk", "+179.7", "0.0", "7,837", "+3.6", "0.0", "7,837"
   "shift", "SS", "core_clk", "+4729.7", "0.0", "7,831", "+15.7", "0.0", "7,831"
   "shift", "TT", "core_clk", "+4805.9", "0.0", "7,831", "+9.7", "0.0", "7,831"
   "shift", "FF", "core_clk", "+4847.5", "0.0", "7,831", "+3.6", "0.0", "7,831"

Slack of the top (r33)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+34.9", "0.0", "11,431", "+42.7", "0.0", "11,123"
   "func", "SS", "fab_clk", "+141.6", "0.0", "2,446", "+47.1", "0.0", "2,303"
   "func", "SS", "path delay", "+930.4", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+207.0", "0.0", "11,431", "+29.5", "0.0", "11,123"
   "func", "TT", "fab_clk", "+290.4", "0.0", "2,446", "+28.6", "0.0", "2,303"
   "func", "TT", "path delay", "+1142.9", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+281.6", "0.0", "11,431", "+17.0", "0.0", "11,123"
   "func", "FF", "fab_clk", "+351.8", "0.0", "2,446", "+19.5", "0.0", "2,303"
   "func", "FF", "path delay", "+1270.0", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+816.3", "0.0", "11,197", "+42.7", "0.0", "11,185"
   "shift", "SS", "fab_clk", "+821.7", "0.0", "2,310", "+47.1", "0.0", "2,299"
   "shift", "TT", "core_clk", "+857.5", "0.0", "11,197", "+29.5", "0.0", "11,185"
   "shift", "TT", "fab_clk", "+862.2", "0.0", "2,310", "+28.6", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.1", "0.0", "11,197", "+17.0", "0.0", "11,185"
   "shift", "FF", "fab_clk", "+884.3", "0.0", "2,310", "+19.5", "0.0", "2,299"

Flat timing of the top with its four slice netlists (make
check-flat-timing, r33) passes in every mode and corner: setup +34.9 ps
(func, SS), hold +15.7 ps at SS and +0.4 ps at FF in both modes. In r28
the FF figure was a scan hop inside a slice, from u_slice0's
u_bank3.word_valid[94] to a multiplier register's scan input, which the
slice's own sign-off reads at +3.6 ps. r33's path reports were not read,
since the final revision's check writes over them.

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
   * - utilization at the start, synthesized cells over core less macros (check-utilization)
     - 50.99% (51% within the row grid's rounding)
     - (the plan sets none)
   * - utilization at the end, cells and taps over core less macros
     - 60.3% (no bound)
     - 24.4%
   * - utilization at the end, sign-off's utilisation_pct
     - 74.9%
     - 78.4%
   * - static IR drop, VDD / VSS (estimate)
     - 0.898% / 0.881% (share 1.0%)
     - 1.022% / 0.773% (share 2.0%)
   * - summed IR drop, VDD / VSS (check-ir-sum, estimate)
     - 1.92% / 1.65% (limit 3%)
     -
   * - clock-pin slew at TT
     - 17.2 ps
     - 25.1 ps
   * - data slew at SS
     - 295.5 ps
     - 298.3 ps
   * - SLVT share (check-slvt)
     - 12.5%
     - 11.0% over the top and four slices
   * - placed cells
     - 27,748
     - 34,645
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

The design holds 4 x 27,748 + 34,645 = 145,637 instances against the
specification's estimate of about 124,000.

Open
----

- Flat timing's hold at FF is +0.4 ps (r31: +0.6 ps).
- The design holds about 21,600 more instances than the specification's
  estimate, of which 4,208 per slice and 11,498 at the top are hold
  buffers.
