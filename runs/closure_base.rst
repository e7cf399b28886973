Closure note: base revision
===========================

The base revision is the RTL frozen at commit 0ed0ccb, with the decoder
that holds a weight packet until its tlast has been checked (commit
9bef9c5). Its figures come from r51 (runs/r47_channel_runs.rst), a
``make signoff`` of commit 2906fa6 on a fresh clone with an empty build
folder. The slice signed off with a routed DEF equal to r33's (release
1.0.1), and so did the top. The slack tables were written by
scripts/closure_figures.py from r51's sign-off timing tables.
Timing is at each corner with 5% OCV and 10% on the typical-only SRAM
views, so SRAM paths, power and IR drop are estimates.

Slack of the slice (r51)
------------------------

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+7.1", "0.0", "7,837", "+15.7", "0.0", "7,837"
   "func", "TT", "core_clk", "+118.0", "0.0", "7,837", "+9.7", "0.0", "7,837"
   "func", "FF", "core_clk", "+179.7", "0.0", "7,837", "+3.6", "0.0", "7,837"
   "shift", "SS", "core_clk", "+4729.7", "0.0", "7,831", "+15.7", "0.0", "7,831"
   "shift", "TT", "core_clk", "+4805.9", "0.0", "7,831", "+9.7", "0.0", "7,831"
   "shift", "FF", "core_clk", "+4847.5", "0.0", "7,831", "+3.6", "0.0", "7,831"

Slack of the top (r51)
----------------------

The "path delay" rows are the scan outputs, bounded by set_max_delay in
the functional mode.

.. csv-table::
   :header: "Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints", "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"

   "func", "SS", "core_clk", "+28.5", "0.0", "11,733", "+40.3", "0.0", "11,425"
   "func", "SS", "fab_clk", "+85.0", "0.0", "2,446", "+48.6", "0.0", "2,303"
   "func", "SS", "path delay", "+918.4", "0.0", "40", "", "", ""
   "func", "TT", "core_clk", "+189.3", "0.0", "11,733", "+26.2", "0.0", "11,425"
   "func", "TT", "fab_clk", "+226.5", "0.0", "2,446", "+29.8", "0.0", "2,303"
   "func", "TT", "path delay", "+1141.9", "0.0", "40", "", "", ""
   "func", "FF", "core_clk", "+252.8", "0.0", "11,733", "+14.8", "0.0", "11,425"
   "func", "FF", "fab_clk", "+299.7", "0.0", "2,446", "+19.4", "0.0", "2,303"
   "func", "FF", "path delay", "+1273.4", "0.0", "40", "", "", ""
   "shift", "SS", "core_clk", "+812.8", "0.0", "11,499", "+40.3", "0.0", "11,487"
   "shift", "SS", "fab_clk", "+820.9", "0.0", "2,310", "+48.6", "0.0", "2,299"
   "shift", "TT", "core_clk", "+856.1", "0.0", "11,499", "+26.2", "0.0", "11,487"
   "shift", "TT", "fab_clk", "+861.3", "0.0", "2,310", "+29.8", "0.0", "2,299"
   "shift", "FF", "core_clk", "+879.2", "0.0", "11,499", "+14.8", "0.0", "11,487"
   "shift", "FF", "fab_clk", "+883.0", "0.0", "2,310", "+19.4", "0.0", "2,299"

Flat timing of the top with its four slice netlists (make
check-flat-timing, r51) passes in every mode and corner: setup +28.5 ps
(func, SS), hold +18.4 ps at SS and +3.0 ps at FF in both modes. The path reports were not read.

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
     - 23.9 ps
   * - data slew at SS
     - 295.5 ps
     - 255.2 ps (limit 320 ps, the slices' input pins included)
   * - SLVT share (check-slvt)
     - 12.5%
     - 11.0% over the top and four slices
   * - placed cells
     - 27,748
     - 35,549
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

The design holds 4 x 27,748 + 35,549 = 146,541 instances against the
specification's estimate of about 124,000.

Open
----

- The design holds about 22,500 more instances than the specification's
  estimate. In release 1.0.1 4,208 per slice and 11,498 at the top were
  hold buffers.
