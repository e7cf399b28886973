r08: make signoff from an empty build folder
============================================

``make signoff`` ran on a clean checkout of commit 93e7445 with an empty build
folder. The slice's ECO stage failed on its timing fallback (EST-0104), was
fixed in commit 485de9e, and the run was started again on the same build
folder from the ECO. The rebuilt slice's final and ECO layouts and its views
are bit-identical to those of r05.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slice build to ECO and views
     - pass (1041 s from the ECO)
   * - top build to GDS
     - pass (2891 s)
   * - slice sign-off
     - SIGNOFF PASS, 26 checks (setup +2.3 ps, hold +6.6 ps)
   * - top sign-off
     - SIGNOFF FAIL, 23 passed; rtl, ir, slack, clocks, electrical fail
   * - four-state reset check
     - pass

Top misses: hold in func at FF -3.3 ps (7 endpoints), shift hold at SS
-274.5 ps from scan_in[32] (2 endpoints); slew 341 ps at 4 pins against 320;
clock slew 73.1 ps at 7 interleaver registers against 60; static IR drop
3.52% VDD and 3.30% VSS against the top's 2.0% share (estimate, typical-only
SRAM views); rtl comparison 812 registers from recoded state machines and
memory read-port registers. Setup +8.0 ps. Flat timing, scan shift and the
layout target scripts were not part of this run.
