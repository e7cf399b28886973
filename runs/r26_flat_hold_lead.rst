r26 and r27: the scan inputs' hold lead, on r25's routed top
============================================================

Both are working builds: r25's build folder with only the top's route
repair and finishing stage run again, at eight threads. r26 adds a second
minimum input delay, 40 ps earlier, on the 40 scan inputs in the route
repair's shift scenes (route_input_hold_leads), so that the hold repair
sees the arrival that the flat netlist's reference register gives. r27
adds to that a setup repair with a 12 ps margin before the hold repair.
Neither is a ``make signoff`` run.

::

    Hold budget: 38 inputs on core_clk 40 ps earlier
    Hold budget: 2 inputs on fab_clk 40 ps earlier
    Slack repair_start shift_ss: setup 817.0 ps (TNS 0.0), hold -32.0 ps (TNS -46.2)
    Slack repair_estimate shift_ss: setup 817.0 ps (TNS 0.0), hold 41.5 ps (TNS 0.0)

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r26 (lead)
     - r27 (lead and setup repair)
   * - flat timing, hold, shift, SS
     - -12.9 ps
     - +15.7 ps
     - +15.7 ps
   * - flat timing, hold, FF
     - +0.5 ps
     - +0.3 ps
     - +0.3 ps
   * - setup, func, SS, repair estimate
     - +4.0 ps
     - +4.0 ps
     - +12.5 ps
   * - setup, func, SS, after the reroute (sign-off)
     - +8.1 ps
     - -3.1 ps
     - -7.5 ps
   * - clock-pin slew at SS after the reroute
     - 61.9 ps
     - 62.1 ps
     - 62.2 ps

The lead cures the flat timing's hold miss. r26's full sign-off of the
top failed on setup (and on its record, whose comparison file was r25's):

::

    SIGNOFF FAIL tce_top (not signed off): 27 passed; failed: slack, record
    fail setup/func/SS: -0.007467 ns (at least 0), u_core.u_compaction.pixel_mask[8]$_DFFE_PP_/QN to u_core.u_compaction.queue[205]$_DFFE_PP_/D; 4 of 13336 endpoints miss, by 0.02706 ns in all

(the second line is r27's). The failing paths are the compaction unit's
pixel_mask[8] to queue paths, which read -6.1 ps after the detailed route
of a working build of b496b54 and -4.1 ps after r25's. The route repair
routes every net again, and those paths then move by 11 to 20 ps either
way with no change of their own cells: the setup repair of r27 brought
them to +12.5 ps on its estimate and the reroute left -7.5 ps. Repairing
setup before the reroute does not hold, so it was not taken into the
flow. The lead was kept (route_input_hold_leads). The compaction paths'
sensitivity to the reroute is the next thing to fix, at their placement
or by a route repair that keeps the routes of untouched nets.
