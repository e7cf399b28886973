r16: make signoff from clean checkouts
======================================

``make signoff`` was started four times this session, each time on a fresh
clone of the commit named below with an empty build folder, at the pinned
thread counts (four per OpenROAD session, eight for the slices' detailed
route, twelve for the top's). None reached the top's sign-off. What each
start showed, and what changed before the next:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Reached
     - Stopped by
     - Change that followed
   * - 1
     - f21b528
     - both slices' global route
     - the base slice's global route left 84 overflowing gcells, over its limit of 10::

         Global route: 84 overflowing gcells
         Error: global_route.tcl, 28 global route left 84 overflowing gcells, over 10

     - up to 100 single-track overflows left to the detailed router (cd2b547)
   * - 2
     - cd2b547
     - both slices' clock tree
     - stopped by hand: signoff/pending still held the row tce_top:rtl, which
       the top built from the frozen RTL no longer fails (``signoff run --only
       rtl`` on r10: 6 of 7 items passed, "nothing fails under the pending row
       tce_top:rtl: remove the row"), so the top's sign-off would have failed
       on the stale row alone
     - row removed (e7e2fd2)
   * - 3
     - e7e2fd2
     - the final slice's detailed route, the base slice's global route repairs
     - stopped by hand after 70 minutes in the base slice's global route stage,
       whose incremental routes after each repair re-ran the router's overflow
       iterations (100 so far) on the 84 overflowing gcells; the final slice's
       stage had taken 3,660 s
     - the slice's SRAM clock lead measured over the nearest leaf again, as in
       r10 (53a25d7)
   * - 4
     - 53a25d7
     - the base slice signed off; the final slice's global route repairs;
       the top's route repair stage
     - the end of the session: the final slice's global route stage had run
       for more than three hours on 67 overflowing gcells, and the top had
       reached repair_shift
     - none yet

Starts 1 to 3 measured the banks' lead over the registers that drive each
SRAM with a 25 ps target. Against r10's lead over the nearest leaf, that
left more hold buffers (4,702 against 4,208 after the tree stage, see r17),
crowded the corner between the weight SRAM and bank 0 (84 overflowing
gcells against fewer than 10), and read -61.4 ps of setup at SS on the
first global route against r10's -6.2 ps. Start 4 reproduces r10's tree
stage for the base slice exactly (the same nine SRAM feeds and leads, 1,685
hold buffers in the stage's repair, setup +13.5 ps at SS).

Run time
--------

Start 4's base slice reproduced r10 exactly: its abstract, its three
Liberty views and its netlist are byte for byte those of the r10 working
build, and its sign-off passed::

    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.007127 hold_slack_ns=0.003565 ...

(lock reads not applicable in a clone outside the project's folder; CI runs
it.) Stage times of start 4, in seconds, with the final slice built beside
the base slice and the top beside the base slice's sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - tce_slice
     - tce_slice_final
     - tce_top
   * - synthesis to placement
     - 430
     - 430
     - 480
   * - clock tree (and shift hold at the top)
     - 386
     - 441
     - 538
   * - global route and its repairs
     - 2,743
     - over 12,000, not ended
     - 769
   * - detailed route
     - 2,812
     - -
     - 2,445 (12 threads)
   * - finish and ECO
     - 1,808
     - -
     - -
   * - views
     - 99
     - -
     - -
   * - sign-off
     - 577
     - -
     - -

The base slice took 8,279 s to its views. Its global route stage is long
because each incremental route after a repair re-runs the router on the
whole slice; the final slice's, with 67 overflowing gcells at the corner
between the weight SRAM and bank 0, re-ran 50 overflow iterations for each
incremental route and had not ended after three hours. The top's route
repair stages take about 70 to 80 minutes each (r18). At these figures a
full make signoff takes about seven hours, against the five that a session
allows.

Not run
-------

The final slice's routing and sign-off, the top's repair stages and
finish, both tops' sign-off, the project checks, the hand-off and the
revisions' identity check, all in start 4. The congestion at the weight
SRAM corner of the final slice and the top's full-design repair routes are
the causes to work before the next start.
