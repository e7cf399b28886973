r31: make signoff from a clean checkout of 9e983a9, release 1.0
================================================================

This run is ``make signoff`` on a fresh clone of commit 9e983a9 with an
empty build folder. It ran from 20:41 to 00:03 on this machine, 12,120 s
(3 hours 22 minutes), with nothing else beside it, and ended with
34 passed, 2 failed. Against r29 it carries the route repair's clock-slew
aim of 45 ps at SS (runs/r30_clock_leaf_aim.rst), and signoff/pending no
longer lists the tops' clock-pin slew. Commit 9e983a9 is release 1.0. A
later clean rebuild of the same design sources did not repeat this result:
both tops failed on one clock pin's slew (runs/r32_repeatable_top_tree.rst).

Result
------

::

    STEP PASS slice-build (4334 s)
    STEP PASS top-build (4757 s)
    STEP PASS slice-final-build (4317 s)
    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tce_top_final: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    STEP FAIL check-utilization (exit 2, 6 s)
    STEP FAIL final-check-utilization (exit 2, 7 s)
    34 passed, 2 failed

Every level of both revisions signs off in one run. Every other project
check passed: scan shift through all 40 chains, the four-state reset
check, SLVT share, channels, slice pins, summed IR drop and flat timing in
every mode and corner, each on both revisions and each with its bad input
failing as it must, and the hand-off and the revisions' identity check.
The two failures are the slice's utilization in the plan's figure,
60.3% (base) and 63.9% (final) against 55.1%, which signoff/pending lists
after three attempts (runs/r17_utilization.rst). The design is therefore
signed off at every level but misses that one project target.

The clock-pin slew at the top
-----------------------------

The route repair found the capture clock's slowest leaf at 61.4 ps at SS,
strengthened two leaves and split three, all against the aim of 45 ps,
and the reroute of the top left 59.2 ps at SS::

    Clock slew repair_start: 61.4 ps at u_core.u_interleaver.captured[69]$_DFF_P_/CLK
    Clock tree: 2 leaf buffers strengthened
    Clock tree: 3 leaves split
    Clock slew repair: 59.2 ps at u_core.u_interleaver.captured[73]$_DFF_P_/CLK

Sign-off reads it at TT::

    slew/func/TT pass 53.248 ps (at most 60), u_core.u_interleaver.captured[73]$_DFF_P_/CLK; 0 of 5889 pins over

The margin is 6.8 ps. The reroute still moves a capture-clock leaf by up
to about 18 ps at SS (r29), so a later top with a different route can miss
again. That weakness stays listed.

Setup at the top
----------------

The top did not repeat r29's layout. Its placement matched r29's, but the
detailed placement after the clock tree mirrored cells to a slightly
different result (HPWL 267,582.2 um against 267,581.6 um), and from there
the runs part. This was not investigated further. The global route read
+23.2 ps in place of +26.9 ps, and the route repair's swap of 24 cells to
SLVT gave +48.8 ps, of which the reroute took 25.5 ps::

    Slack route ss: setup 15.0 ps (TNS 0.0), hold 16.4 ps (TNS 0.0)
    Swap: 24 cells to SLVT on paths under 30 ps of setup slack, round 1
    Slack repair_swap ss: setup 48.8 ps (TNS 0.0), hold 16.4 ps (TNS 0.0)
    Slack repair ss: setup 23.3 ps (TNS 0.0), hold 39.3 ps (TNS 0.0)

The worst path is again in the compaction unit, from
u_core.u_compaction.pixel_mask[2] to u_core.u_compaction.queue[206], at
+23.3 ps in sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r31
   * - sign-off, slice / top, base
     - PASS / FAIL (clock-pin slew)
     - PASS / PASS
   * - sign-off, slice / top, final
     - PASS / FAIL (clock-pin slew)
     - PASS / PASS
   * - clock-pin slew at TT, top
     - 74.6 ps (limit 60)
     - 53.2 ps
   * - setup, func, SS, top (sign-off)
     - +42.2 ps
     - +23.3 ps
   * - hold, FF, top (sign-off), base / final
     - +14.9 / +15.1 ps
     - +12.2 / +12.4 ps
   * - flat timing, base, setup SS / hold SS / hold FF
     - +36.4 / +16.1 / +0.6 ps
     - +23.3 / +16.1 / +0.6 ps
   * - flat timing, final, setup SS / hold SS / hold FF
     - +13.1 / +24.9 / +2.5 ps
     - +13.1 / +24.9 / +2.5 ps
   * - data slew at SS, top
     - 298.6 ps
     - 297.3 ps
   * - IR drop, top, VDD / VSS (estimate)
     - 1.065% / 0.786%
     - 1.073% / 0.787%
   * - summed IR drop, base, VDD / VSS (estimate)
     - 1.96% / 1.67%
     - 1.97% / 1.67%
   * - summed IR drop, final, VDD / VSS (estimate)
     - 2.03% / 1.76%
     - 2.04% / 1.76%
   * - top cells
     - 34,631
     - 34,682
   * - run time
     - 12,152 s
     - 12,120 s

The slices came out bit for bit as in r29 (the same routed DEF), so their
figures are r29's and r25's.

Release bars
------------

``make signoff`` runs sign-off without its release bars. After the run,
``signoff run --release`` was run on r31's build folder for each level,
each with its own ``--out``, from 00:04 to 00:49. At the release bars an
open item fails, the final revision's extra benches do not count for
coverage and mutants, and the record check compares the figures with
runs/signoff.csv. Every level passed::

    SIGNOFF PASS tce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS tce_top_final: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own checks are not part of that command, so the slice's
utilization miss stands as in the run above.
