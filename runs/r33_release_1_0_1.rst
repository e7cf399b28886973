r33: release 1.0.1, a clean make signoff built twice
======================================================

This run is ``make signoff`` on a fresh clone of commit 581ba67 with an
empty build folder and an empty home folder. It ran from 05:16 to 08:51
on this machine, 12,880 s (3 hours 35 minutes), beside a second build of the same
commit, and ended with 36 passed, 0 failed. Against release 1.0 it carries
the top without the mirroring pass and the clock leaves split and pulled
at the tree stage (runs/r32_repeatable_top_tree.rst), check-utilization
on the specification's start figures, and the identity check against
release 1.0's outlines and pins. signoff/pending is empty.

A second clone of the same commit built the same layouts in a folder of
its own: both slices side by side while r33 built its slices, and the top
once r33's top had been built. Its slices were held in the middle of the
run (its two detailed routes stopped for 9 minutes, and its next stages
held for 15 and 32 minutes), so that the two builds did not run out of the
machine's 47 GB. That second build ran no sign-off.

Result
------

::

    STEP PASS slice-build (6079 s)
    STEP PASS top-build (4108 s)
    STEP PASS slice-final-build (6138 s)
    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tce_top_final: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    STEP PASS check-utilization (7 s)
    STEP PASS final-check-utilization (7 s)
    STEP PASS check-revision-identity (2 s)
    36 passed, 0 failed

Every level of both revisions signs off, and every project check passed
on both revisions, each with its bad input failing as it must: scan shift
through all 40 chains, the four-state reset check, SLVT share,
utilization, channels, slice pins, summed IR drop, flat timing in every
mode and corner, the hand-off, and the identity check of the two
revisions against each other and against release 1.0's list. Release
1.0.1 is commit 581ba67.

Two builds of one commit
------------------------

Every routed layout of the second build equals r33's, byte for byte: the
top's final DEF, netlist and databases (after detailed routing, after the
route repair and finished), and both slices' DEFs after routing and after
the ECO. SHA-256 of the final DEFs, the same in both builds::

    27cac1e1504f9e85...  tce_top/final.def
    784942e94aebd011...  tce_slice/eco.def
    12c9091a8e8a9373...  tce_slice_final/eco.def

The top's placed DEF and its databases after the tree, the shift-hold repair and
the global route were compared too, and were equal. The GDS files differ
in 1,086 to 1,356 bytes each, the dates that the stream writer puts in its
records, and KLayout's layout comparison (LayoutDiff) found the four GDS
files of each build identical in content. Both slices' DEFs also equal
r31's, which came from commit 9e983a9, whose slice flow differs from this
one only by the mirror_cells setting, which the slices leave at its
default of running the pass.

The second build ran its stages at the same thread counts as r33 (4, 8
in the slices' detailed route, and 8 for the top with 12 in its detailed
route), with its slices beside r33's and its top after r33's top. In this
pair of builds the layouts did not depend on the load of the machine, on
a stage stopped for minutes, or on the folder.

The clock-pin slew at the top
-----------------------------

The tree stage split five leaves and moved 21 leaves with dummy loads, as
in r32, and gave no leaf the strong buffer. On the routed top the route
repair found the slowest register clock pin at 30.4 ps at SS, under its
aim of 45 ps, so it strengthened and split nothing. The reroute left
30.0 ps::

    Clock slew repair_start: 30.4 ps at u_output_fifo.read_gray[3]$_SDFF_PP0_/CLK
    Clock tree: 0 leaf buffers strengthened
    Clock tree: 0 leaves split
    Clock slew repair: 30.0 ps at u_output_fifo.read_gray[3]$_SDFF_PP0_/CLK

Sign-off reads it at TT::

    slew/func/TT 25.06 ps (at most 60), u_output_fifo.read_gray[3]$_SDFF_PP0_/CLK; 0 of 5889 pins over

The margin is 34.9 ps. The capture clock's registers are no longer the
slowest. The largest step that a reroute has made on a capture-clock
leaf is about 18 ps at SS (r29), which this margin holds twice over.

Utilization as the specification states it
------------------------------------------

check-utilization held the end figure until release 1.0: standard cells
and taps after the tree, hold and repair buffers, over the core less
macros, at most 55.1% for the slice. No requirement states that bound.
The specification (Floorplan) derives the outline from the synthesized
cell area, so that the base slice starts at 51% of its core less macros,
and the final revision's 8% of added logic takes the same outline to
0.51 x 1.08 = 55.1%. Taps, the clock tree and the hold and repair buffers
alone took 4.6 points over the logic (runs/r17_utilization.rst), so no
layout of this logic could have met the old bound. The check now holds
the start figures, of the synthesized cells (after the scan swap, which
the outline is sized on) in each revision's floorplan database, and
prints the end figures beside them without a bound::

    base: core 108.432 x 95.310 um (10334.7 um2), macros 3803.3 um2, core less macros 6531.4 um2
    base: synthesized cells 3330.7 um2, start figure 50.99%
    base: start figure 50.99% meets 51% within the rounding of the row grid (50.73% to 51%)
    tce_slice end: plan figure 60.3% (cells and taps over the core less macros), sign-off figure 74.9% (utilisation_pct, with macros)
    final: synthesized cells 3480.5 um2 (+4.5% over the base), figure 53.29% in the base's outline
    final: figure 53.29% meets at most 55.1% (51% x 1.08)
    tce_slice end: plan figure 63.9% (cells and taps over the core less macros), sign-off figure 77.2% (utilisation_pct, with macros)

Its bad inputs failed as they must: a file that is no database, and the
final revision's floorplan judged as the base's::

    utilization_not_a_database: must fail with 'could not|FAIL'
      failed as it must:   FAIL the floorplans could not be read: database file is not an OpenDB Database
    utilization_final_as_base: must fail with 'FAIL base start figure'
      failed as it must:   FAIL base start figure 53.29% is over the specification's 51%

The utilization pending row, which r17 left after three attempts at the
end figure, is removed. The final revision's logic came to 4.5% over the
base's, not the 8% that the specification allows for.

Release bars
------------

``make signoff`` runs sign-off without its release bars. After the run,
``signoff run --release`` was run on r33's build folder for each level,
each with its own ``--out``, from 09:29 to 10:07, the slices side by side
and then the tops. At the release bars an open item fails, the final
revision's extra benches do not count for coverage and mutants, and the
record check compares the figures with runs/signoff.csv, which r33 wrote.
Every level passed::

    SIGNOFF PASS tce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS tce_top_final: 30 passed; not applicable: lock, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (release 1.0)
     - r33 (release 1.0.1)
   * - sign-off, slice / top, both revisions
     - PASS / PASS
     - PASS / PASS
   * - project checks
     - 34 passed, 2 failed (end utilization)
     - 36 passed, 0 failed
   * - clock-pin slew at TT, top
     - 53.2 ps
     - 25.1 ps
   * - slowest clock pin before / after the route repair's reroute, SS
     - 61.4 / 59.2 ps
     - 30.4 / 30.0 ps
   * - leaves strengthened / split in the route repair
     - 2 / 3
     - 0 / 0
   * - cells swapped to SLVT in the route repair
     - 24
     - 28
   * - setup, func, SS, top (sign-off)
     - +23.3 ps
     - +34.9 ps
   * - hold, FF, top (sign-off), base / final
     - +12.2 / +12.4 ps
     - +17.0 / +11.7 ps (shift)
   * - flat timing, base, setup SS / hold SS / hold FF
     - +23.3 / +16.1 / +0.6 ps
     - +34.9 / +15.7 / +0.4 ps
   * - flat timing, final, setup SS / hold SS / hold FF
     - +13.1 / +24.9 / +2.5 ps
     - +13.1 / +24.5 / +2.2 ps
   * - data slew at SS, top, base / final
     - 297.3 / 297.3 ps
     - 298.3 / 301.9 ps
   * - IR drop, top, VDD / VSS (estimate)
     - 1.073% / 0.787%
     - 1.022% / 0.773%
   * - summed IR drop, base, VDD / VSS (estimate)
     - 1.97% / 1.67%
     - 1.92% / 1.65%
   * - summed IR drop, final, VDD / VSS (estimate)
     - 2.04% / 1.76%
     - 1.99% / 1.74%
   * - top wire length (sign-off)
     - 306,142 um
     - 305,285 um
   * - top cells
     - 34,682
     - 34,645
   * - start utilization, base / final (check-utilization)
     - not checked
     - 50.99% / 53.29%
   * - run time
     - 12,120 s alone
     - 12,880 s beside a second build

The slices came out bit for bit as in r31, and so with r31's figures.

What is open
------------

- The final top's worst hold fell from +12.4 ps to +11.7 ps at FF (shift
  mode), and flat timing's hold at FF from +0.6 to +0.4 ps (base) and
  from +2.5 to +2.2 ps (final). All stay above 0. The paths were not
  read.
- The slices keep the cell mirroring pass, whose order can change from
  one session to the next. It has not changed their layouts in any build
  so far.
- The design holds 145,637 instances against about 124,000, with 4,208
  hold buffers per slice (5,131 in the final revision) and 11,498 at the
  top (scripts/area_breakdown.py).
