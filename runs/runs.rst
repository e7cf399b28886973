Runs
====

One row for each run that decided something. Slack is at SS in the func
mode, with 5% OCV, 10% on the typical-only macros and the locked
uncertainty; until a clock tree exists the clocks are ideal. Area is the
die. A dash means that the stage was not reached.

RTL freeze is at commit 0ed0ccb. After it, an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in
the record of the run that shows it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 8b34bb8
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_trial_synthesis.rst
   * - r02
     - e1a82dd
     - tce_slice
     - placement
     - +36.1
     - 0
     - -
     - -
     - -
     - 10,737
     - r02_slice_place.rst
   * - r03
     - 5450ea3
     - tce_top
     - placement
     - +4.9 (core_clk), +159.1 (fab_clk)
     - 0
     - -
     - -
     - -
     - 71,198
     - r03_top_place.rst
   * - r03, rerun
     - 2c025c3
     - tce_top
     - placement
     - +3.2 (core_clk), +117.6 (fab_clk)
     - 0
     - -
     - -
     - -
     - 71,198
     - r03_top_place.rst
   * - r04
     - 5450ea3
     - tce_slice
     - GDS, sign-off
     - +29.0
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 10,737
     - r04_slice_gds.rst
   * - r05
     - cfd4ff8
     - tce_slice
     - ECO, sign-off
     - +2.3
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 10,779
     - r05_slice_eco.rst
   * - r06
     - 27fc277
     - tce_top
     - GDS, partial sign-off
     - +27.8 (core_clk), +38.4 (fab_clk)
     - 0
     - -11.2 (SS)
     - 0
     - 0
     - 71,198
     - r06_top_gds.rst
   * - r07
     - 419408c
     - tce_top
     - global route
     - -73.2 (scan_out ports, bound since widened)
     - -
     - +10.0 (FF)
     - 0
     - -
     - 71,198
     - r07_top_fixes.rst
   * - r08
     - 93e7445
     - both
     - GDS, sign-off
     - +2.3 (slice), +8.0 (top)
     - 0
     - -3.3 (top, FF); -274.5 (top, shift, SS)
     - 0
     - 0
     - 10,779 (slice), 71,384 (top)
     - r08_make_signoff.rst
   * - r09
     - b6f393f, fc44778
     - both
     - GDS, sign-off, project checks
     - +2.3 (slice), +3.7 (top)
     - 0
     - +6.6 (slice, FF); -5.1 (top, FF)
     - 0
     - 0
     - 10,779 (slice), 71,384 (top)
     - r09_make_signoff.rst
   * - r10
     - fc4d205 (stages to route), 17441ac (ECO)
     - tce_slice
     - GDS, sign-off (SIGNOFF PASS)
     - +7.1
     - 0
     - +3.6 (FF)
     - 4 (first global route)
     - 0
     - 10,779
     - r10_sram_clock_lead.rst, r12_ir_grids.rst, r13_clock_data_slew.rst
   * - r10
     - 59f446f (to the shift stage), 17441ac (global route)
     - tce_top
     - GDS, sign-off of timing, power and IR
     - +21.0
     - 0
     - -3.8 (FF)
     - 0
     - 0
     - 71,384
     - r11_shift_timing.rst, r13_clock_data_slew.rst
   * - r15
     - ea32866, 59f446f
     - tce_slice_final
     - global route, stopped
     - -28.9 (tree stage)
     - -74.4
     - +8.9 (FF, tree stage)
     - 77
     - -
     - 10,779
     - r15_final_revision.rst
   * - r16
     - 53a25d7 (clean checkout)
     - tce_slice
     - GDS, sign-off (SIGNOFF PASS), identical to r10
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r16_clean_runs.rst
   * - r16
     - 53a25d7 (clean checkout)
     - tce_slice_final
     - global route repairs, stopped
     - -49.2 (first global route)
     - -1,819
     - -84.5 (FF, first global route)
     - 67
     - -
     - 10,779
     - r16_clean_runs.rst, closure_final.rst
   * - r16
     - 53a25d7 (clean checkout)
     - tce_top
     - route repair, stopped
     - -
     - -
     - -
     - -
     - -
     - 71,384
     - r16_clean_runs.rst
   * - r18
     - 59f446f, 17441ac (r10 to routing), 53a25d7 (route repairs)
     - tce_top
     - GDS, sign-off
     - +22.3 (flow)
     - 0
     - +14.5 (FF, flow)
     - 0
     - 0
     - 71,384
     - r18_top_route_repair.rst
   * - r19
     - 3378ce2 with 32f536f's global route
     - tce_slice_final
     - GDS, ECO, sign-off
     - -1.4
     - -1.4
     - -9.3 (FF)
     - 67 (first global route)
     - 0
     - 10,779
     - r19_final_revision_route.rst, closure_final.rst
   * - r19
     - 3378ce2, layout of r18
     - tce_top_final
     - GDS streamed, sign-off
     - sign-off's timing passes
     - 0
     - sign-off's timing passes
     - -
     - LVS: 3 shorts
     - 71,384
     - r19_final_revision_route.rst
   * - r20
     - 3378ce2 with a trial repair stage, layout of r10 from global route
     - tce_top
     - GDS, sign-off
     - +17.7
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 71,384
     - r20_top_repair_one_session.rst
   * - r21
     - 3516568 to 800ecbe, new machine
     - tce_slice
     - GDS, ECO, sign-off (PASS)
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r21_final_slice_and_top_repair.rst
   * - r21
     - 800ecbe
     - tce_slice_final
     - GDS, ECO, sign-off (PASS)
     - +6.4
     - 0
     - +7.4 (FF)
     - 67 (first global route)
     - 0
     - 10,779
     - r21_final_slice_and_top_repair.rst
   * - r21
     - 77748dd
     - tce_top
     - GDS, sign-off (slew at 1 pin)
     - +15.0
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 71,384
     - r21_final_slice_and_top_repair.rst
   * - r21
     - ad8b171
     - tce_top_final
     - database and GDS, sign-off (slew at 1 pin)
     - +15.0
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 71,384
     - r21_final_slice_and_top_repair.rst
   * - r22
     - 274e412
     - tce_slice
     - make signoff from a clean checkout, sign-off (PASS)
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r22_clean_make_signoff.rst
   * - r22
     - 274e412
     - tce_slice_final
     - make signoff from a clean checkout, sign-off (PASS)
     - +6.4
     - 0
     - +7.4 (FF)
     - 67 (first global route)
     - 0
     - 10,779
     - r22_clean_make_signoff.rst
   * - r22
     - 274e412
     - tce_top
     - make signoff from a clean checkout, sign-off (slew at 1 pin, clock slew at 2 pins)
     - +8.0
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 71,384
     - r22_clean_make_signoff.rst
   * - r22
     - 274e412
     - tce_top_final
     - make signoff from a clean checkout, sign-off (slew at 1 pin, clock slew at 2 pins)
     - +8.0
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 71,384
     - r22_clean_make_signoff.rst
   * - r23
     - 2fa9381
     - tce_slice
     - ECO with a BUFx6f behind each scan output, sign-off (PASS); taken out again in c4ea261
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r23_scan_output_buffers.rst
   * - r23
     - 2fa9381
     - tce_top
     - global route on the new slice views, stopped (DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - 71,384
     - r23_scan_output_buffers.rst
   * - r24
     - c4ea261
     - tce_top
     - r22's route, route repair with split clock leaves, sign-off (slew at 1 pin)
     - +3.2
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 71,384
     - r24_split_clock_leaves.rst
   * - r24
     - c4ea261
     - tce_top_final
     - database and GDS, sign-off (slew at 1 pin)
     - +3.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 71,384
     - r24_split_clock_leaves.rst
   * - r25
     - b496b54
     - tce_slice
     - make signoff from a clean checkout, sign-off (PASS)
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r25_clean_make_signoff.rst
   * - r25
     - b496b54
     - tce_slice_final
     - make signoff from a clean checkout, sign-off (PASS)
     - +6.1
     - 0
     - +8.0 (FF)
     - 67 (first global route)
     - 0
     - 10,779
     - r25_clean_make_signoff.rst
   * - r25
     - b496b54
     - tce_top
     - make signoff from a clean checkout, sign-off (stale pending row only); flat timing -12.9 ps hold (shift, SS)
     - +8.1
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 71,384
     - r25_clean_make_signoff.rst
   * - r25
     - b496b54
     - tce_top_final
     - make signoff from a clean checkout, sign-off (stale pending row only)
     - +8.1
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 71,384
     - r25_clean_make_signoff.rst
   * - r26
     - 0edd83f
     - tce_top
     - r25's route, route repair with the scan inputs' hold lead, sign-off (setup -3.1 ps); flat hold +15.7 ps
     - -3.1
     - -9.5
     - +13.1 (FF)
     - 0
     - 0
     - 71,384
     - r26_flat_hold_lead.rst
   * - r27
     - 0edd83f
     - tce_top
     - as r26 with a setup repair in the route repair (not kept), partial sign-off (setup -7.5 ps)
     - -7.5
     - -27.1
     - +13.1 (FF)
     - 0
     - 0
     - 71,384
     - r26_flat_hold_lead.rst
   * - r28
     - 79438ff
     - tce_top
     - r25's slices, top from the global route with the 35 ps margin and the SLVT swap; sign-off's parasitics, slack, electrical and clocks pass; flat timing passes
     - +36.1
     - 0
     - +13.6 (FF)
     - 0
     - 0 (router)
     - 71,384
     - r28_compaction_setup.rst
   * - r29
     - 79438ff
     - tce_slice
     - make signoff from a clean checkout, sign-off (PASS)
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r29_clean_make_signoff.rst
   * - r29
     - 79438ff
     - tce_slice_final
     - make signoff from a clean checkout, sign-off (PASS)
     - +6.1
     - 0
     - +8.0 (FF)
     - 67 (first global route)
     - 0
     - 10,779
     - r29_clean_make_signoff.rst
   * - r29
     - 79438ff
     - tce_top
     - make signoff from a clean checkout, sign-off FAIL on clock-pin slew (74.6 ps at TT); flat timing passes
     - +42.2
     - 0
     - +14.9 (FF)
     - 0
     - 0
     - 71,384
     - r29_clean_make_signoff.rst
   * - r29
     - 79438ff
     - tce_top_final
     - make signoff from a clean checkout, sign-off FAIL on clock-pin slew (74.6 ps at TT); flat timing passes
     - +42.2
     - 0
     - +15.1 (FF)
     - 0
     - 0
     - 71,384
     - r29_clean_make_signoff.rst
   * - r30
     - c52398f
     - tce_top
     - r29's route, route repair with the clock-slew aim at 45 ps; sign-off's parasitics, slack, electrical and clocks pass (54.8 ps at TT); flat timing passes
     - +27.5
     - 0
     - +15.0 (FF)
     - 0
     - 0 (router)
     - 71,384
     - r30_clock_leaf_aim.rst
   * - r31
     - 9e983a9
     - tce_slice
     - make signoff from a clean checkout, sign-off (PASS)
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r31_release_make_signoff.rst
   * - r31
     - 9e983a9
     - tce_slice_final
     - make signoff from a clean checkout, sign-off (PASS)
     - +6.1
     - 0
     - +8.0 (FF)
     - 67 (first global route)
     - 0
     - 10,779
     - r31_release_make_signoff.rst
   * - r31
     - 9e983a9
     - tce_top
     - make signoff from a clean checkout, sign-off (PASS); flat timing passes; release 1.0
     - +23.3
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 71,384
     - r31_release_make_signoff.rst
   * - r31
     - 9e983a9
     - tce_top_final
     - make signoff from a clean checkout, sign-off (PASS); flat timing passes; release 1.0
     - +23.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 71,384
     - r31_release_make_signoff.rst
   * - r32
     - abbd67e
     - tce_top
     - make signoff from a clean checkout of release 1.0's sources; both tops fail sign-off on clock-pin slew (62.4 ps at TT); slices as r31
     - +28.4
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 71,384
     - r32_repeatable_top_tree.rst
   * - r32, tree
     - 581ba67
     - tce_top
     - r31's global placement, then place, tree and global route without mirroring and with leaves split by spread (working session)
     - +12.4
     - 0
     - +10.3 (FF)
     - 0
     - -
     - 71,384
     - r32_repeatable_top_tree.rst
   * - r33
     - 581ba67
     - tce_slice
     - make signoff from a clean checkout, sign-off (PASS); routed DEF as r31's and as the second build's
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r33_release_1_0_1.rst
   * - r33
     - 581ba67
     - tce_slice_final
     - make signoff from a clean checkout, sign-off (PASS); routed DEF as r31's and as the second build's
     - +6.1
     - 0
     - +8.0 (FF)
     - 67 (first global route)
     - 0
     - 10,779
     - r33_release_1_0_1.rst
   * - r33
     - 581ba67
     - tce_top
     - make signoff from a clean checkout, sign-off (PASS); flat timing passes; clock-pin slew 25.1 ps at TT; release 1.0.1
     - +34.9
     - 0
     - +17.0 (FF)
     - 0
     - 0
     - 71,384
     - r33_release_1_0_1.rst
   * - r33
     - 581ba67
     - tce_top_final
     - make signoff from a clean checkout, sign-off (PASS); flat timing passes; release 1.0.1
     - +34.9
     - 0
     - +11.7 (FF, shift)
     - 0
     - 0
     - 71,384
     - r33_release_1_0_1.rst
   * - r33, second build
     - 581ba67
     - all
     - the same commit built again in a folder of its own, to GDS without sign-off; every routed DEF equals r33's
     - +34.9 (top, route repair)
     - 0
     - +17.0 (FF, top, route repair)
     - 0
     - 0
     - 71,384
     - r33_release_1_0_1.rst
   * - r34
     - b873cb0
     - tce_slice
     - make signoff from a clean checkout, sign-off (PASS); routed DEF as r33's
     - +7.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 10,779
     - r34_rejected_weights.rst
   * - r34
     - b873cb0
     - tce_slice_final
     - make signoff from a clean checkout, sign-off (PASS); routed DEF as r33's
     - +6.1
     - 0
     - +8.0 (FF)
     - 67 (first global route, as r33)
     - 0
     - 10,779
     - r34_rejected_weights.rst
   * - r34
     - b873cb0
     - tce_top
     - make signoff from a clean checkout, weight packets held until their tlast; sign-off FAIL on one pin's slew (wire4743/A, 344.1 ps at SS); flat timing passes
     - +31.4
     - 0
     - +16.1 (FF)
     - 0
     - 0
     - 71,384
     - r34_rejected_weights.rst
   * - r34
     - b873cb0
     - tce_top_final
     - make signoff from a clean checkout; sign-off FAIL on the same pin's slew; flat timing passes
     - +31.4
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - 71,384
     - r34_rejected_weights.rst
   * - r35
     - 36ae099
     - tce_top
     - r34's build, the route repair redone with double-width scan-output wires; detailed route stalled at 124 violations (Rect Only on M4 and M5) and was stopped
     - -
     - -
     - -
     - 0
     - 124
     - 71,384
     - r34_rejected_weights.rst
   * - r36
     - 9c24ff4 with the channel regions' edges on the channel (not committed)
     - tce_top
     - trial in r34's build from the floorplan, channel runs on M6 but for six wires in the edge gcells; sign-off electrical FAIL (wire1393/A 344.0 ps at SS); no other check run
     - -
     - -
     - -
     - 0
     - 0
     - 71,384
     - r36_scan_channels.rst
   * - r37
     - 9c24ff4
     - tce_slice, tce_slice_final
     - make signoff from a clean checkout, sign-off PASS at both; routed DEFs as r33's
     - +7.1 / +6.1
     - 0
     - +3.6 / +8.0 (FF)
     - 0 / 67 (first global route, as r33)
     - 0
     - 10,779
     - r36_scan_channels.rst
   * - r37
     - 9c24ff4
     - tce_top
     - make signoff from a clean checkout, stopped in the top's detailed route by an outside kill; global route with every channel run on M6
     - -
     - -
     - -
     - 0
     - -
     - 71,384
     - r36_scan_channels.rst
   * - r38
     - 2cfcc94 without the strip-end buffers (not committed)
     - tce_top
     - trial on r36's routed top: route repair with 63 channel buffers at the spine ends; sign-off electrical (worst 303.2 ps at SS), slack and clocks PASS
     - +32.4
     - 0
     - +16.8 (FF)
     - 0
     - 0
     - 71,384
     - r36_scan_channels.rst
   * - r39
     - 2cfcc94
     - tce_slice, tce_slice_final
     - make signoff in r37's build folder (not a clean checkout), sign-off PASS at both; routed DEFs as r33's
     - +7.1 / +6.1
     - 0
     - +3.6 / +8.0 (FF)
     - 0 / 67 (first global route, as r33)
     - 0
     - 10,779
     - r36_scan_channels.rst
   * - r39
     - 2cfcc94
     - tce_top
     - make signoff in r37's build folder (not a clean checkout), 101 channel buffers; every sign-off check passes but the stale pending row's item (SIGNOFF FAIL); with the row removed, sign-off run again on the build: SIGNOFF PASS (29 passed); flat timing passes
     - +30.4
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 71,384
     - r36_scan_channels.rst
   * - r39
     - 2cfcc94
     - tce_top_final
     - the same, with the final slices; SIGNOFF PASS (30 passed) with the row removed
     - +30.4
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 71,384
     - r36_scan_channels.rst
   * - r40
     - 3e3f010's slice views on r39's route (trial)
     - tce_top
     - route repair of r39's detailed route with the slice inputs limited to 320 ps: 46 buffers against the limit, but u_slice1/scan_in[5] 407.25 ps at SS after the route (a repair buffer on the spine, the wire round the north edge on M3 and M4)
     - +28.7
     - 0
     - +17.8 (FF, shift)
     - 0
     - 0
     - 71,384
     - r40_slice_input_slews.rst
   * - r41
     - 3e3f010
     - both
     - make signoff from a clean checkout, stopped in the slice build once r40 showed the miss
     - -
     - -
     - -
     - -
     - -
     - -
     - r40_slice_input_slews.rst
   * - r42
     - c7fbc9d with r40's views (trial)
     - tce_top
     - from the global route on r39's placement: the edge-strip regions left the die's edge gcell rows open, and eight scan wires to the eastern slices ran 142 to 160 um of M4 along the edges; stopped in the route repair
     - +35.9 (global route)
     - 0
     - +26.3 (SS, global route)
     - 0
     - -
     - 71,384
     - r40_slice_input_slews.rst
   * - r43
     - c7fbc9d
     - both
     - make signoff from a clean checkout, stopped in the slice build once r42 showed the regions' effect
     - -
     - -
     - -
     - -
     - -
     - -
     - r40_slice_input_slews.rst
   * - r44
     - 01bf7ff
     - both
     - make signoff from a clean checkout, stopped in the slice build when CI failed on the placed views
     - -
     - -
     - -
     - -
     - -
     - -
     - r40_slice_input_slews.rst
   * - r45
     - 4fc6316
     - tce_slice, tce_slice_final
     - make signoff from a clean checkout, sign-off PASS at both; routed DEFs as r33's
     - +7.1 / +6.1
     - 0
     - +3.6 / +8.0 (FF)
     - as r33's
     - 0
     - 10,779
     - r40_slice_input_slews.rst
   * - r45
     - 4fc6316
     - tce_top, tce_top_final
     - make signoff from a clean checkout: the eastern slices' scan wires through the channel; SIGNOFF FAIL at both tops on electrical alone (4 pins over 320 ps at SS, worst 604.5 ps at channel_west_3615655/A, none a slice pin); flat timing passes
     - +35.6
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 71,384
     - r40_slice_input_slews.rst
   * - r47
     - 7d7bbbe without the repair's M6 adjustment, on r45's placement (trial)
     - tce_top
     - from the global route on r45's clock-tree database: both columns' edge strips and the east strip closed, no overflow, the east strip's verticals on M7, no detailed-route violation; the route repair's incremental global route stopped (GRT-0232), the western channel full at the router's M6 derating
     - +5.1 (detailed route)
     - 0
     - -6.7 (FF, before the repair)
     - 0 (first global route)
     - 0
     - 71,384
     - r47_channel_runs.rst
   * - r48
     - 7d7bbbe on r47's route (trial)
     - tce_top
     - route repair to the end of its incremental global route, M6 at full capacity: every edited net routed, every channel run through its channel
     - -
     - -
     - -
     - 0
     - -
     - 71,384
     - r47_channel_runs.rst
   * - r49
     - 7d7bbbe
     - both
     - make signoff from a clean checkout, stopped after a minute: the commit's signoff/pending still held the tops' slew rows
     - -
     - -
     - -
     - -
     - -
     - -
     - r47_channel_runs.rst
   * - r50
     - 7d7bbbe on r47's route (trial)
     - tce_top
     - whole route repair on 4 threads, stopped in its detailed route so that r51 had the machine
     - -
     - -
     - -
     - 0
     - -
     - 71,384
     - r47_channel_runs.rst
   * - r51
     - 2906fa6
     - tce_slice, tce_slice_final
     - make signoff from a clean checkout, sign-off PASS at both; routed DEFs as r33's
     - +7.1 / +6.1
     - 0
     - +3.6 / +8.0 (FF)
     - as r33's
     - 0
     - 10,779
     - r47_channel_runs.rst
   * - r51
     - 2906fa6
     - tce_top, tce_top_final
     - make signoff from a clean checkout (release 1.0.2): SIGNOFF PASS at both tops, every channel run through its channel, the east strip's runs on M7, worst slew 255.2 ps (270.7 ps final) at SS; every project check passes
     - +28.5
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 71,384
     - r47_channel_runs.rst
   * - r52
     - db46558
     - tce_slice, tce_slice_final
     - make signoff from a clean checkout on a second machine, sign-off PASS at both; routed DEFs as r33's
     - +7.1 / +6.1
     - 0
     - +3.6 / +8.0 (FF)
     - as r33's
     - 0
     - 10,779
     - r47_channel_runs.rst
   * - r52
     - db46558
     - tce_top, tce_top_final
     - make signoff from a clean checkout on a second machine: SIGNOFF PASS at both tops, every sign-off figure as r51's; every project check passes (38 passed, 0 failed)
     - +28.5
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 71,384
     - r47_channel_runs.rst
