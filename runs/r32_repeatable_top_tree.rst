r32: a top that rebuilds the same, and compact clock leaves at the tree
========================================================================

Release 1.0 (commit 9e983a9) signed off at every level in r31, but a
clean ``make signoff`` of commit abbd67e, which holds the same design
sources, ended 32 passed, 4 failed in 3 hours 21 minutes. Both tops
failed sign-off on one clock pin::

    SIGNOFF PASS tce_slice: 27 passed
    SIGNOFF PASS tce_slice_final: 28 passed
    SIGNOFF FAIL tce_top (not signed off): 27 passed; failed: clocks
    SIGNOFF FAIL tce_top_final (not signed off): 28 passed; failed: clocks
      slew/func/TT fail 62.392 ps (at most 60), u_core.u_interleaver.captured[73]$_DFF_P_/CLK; 1 of 5889 pins over
    STEP FAIL check-utilization, final-check-utilization

The slices came out with r31's figures to the last digit. The top's tree
stage ended its detailed placement at HPWL 267,582.5 um (r29 267,581.6 um,
r31 267,582.2 um). The route repair then started from 95.8 ps at SS on
u_core.u_interleaver.captured[69] (r31: 61.4 ps), swapped 9 cells to SLVT
(r31: 24), and ended at 67.8 ps at SS. Top setup read +28.4 ps and hold
+11.5 ps at FF. Flat timing and every other project check passed.

This record covers the working sessions that found the two causes, on
r31's build folder with its slice views. None of them is a ``make
signoff`` run.

Where the top parts
-------------------

The top's clock-tree stage was run four times from r31's placed database
(place.odb) with the same scripts, settings and 8 threads. Each log agrees
with the others line by line up to optimize_mirroring, and in the third
and fourth sessions the DEF written just before that command was
identical, byte for byte. The mirroring then differs::

    r31, make signoff     [INFO DPL-0020] Mirrored 13156 instances   HPWL after 267582.2 u
    session 1             [INFO DPL-0020] Mirrored 13156 instances   HPWL after 267581.6 u
    session 2             [INFO DPL-0020] Mirrored 13155 instances   HPWL after 267582.1 u
    sessions 3 and 4      [INFO DPL-0020] Mirrored 13157 instances   HPWL after 267581.7 u

OpenROAD's mirroring pass keeps its net boxes in a hash table keyed on the
nets' addresses, builds its list of candidates by walking that table, and
sorts the list by net length with an unstable sort. Nets of equal length
therefore come in an order that follows the objects' addresses, which
change from one session to the next, and each decision to mirror a cell
depends on those taken before it. The same pass runs in the top's place
and shift-hold stages.

The top's stages now go without it (mirror_cells 0 in the top's settings),
at about 1.4% of its wire length (271,337.7 um before the pass, 267,582 um
after it, in r31). The slices keep the pass. Their layouts have come out
identical in r29, r31 and the rebuild of 1.0, so the hazard has not shown
there, but it is not removed; r33 builds them twice more.

Why the capture clock's leaves are slow
---------------------------------------

The interleaver's capture clock (u_core.u_interleaver.capture_clk, a
clock gate's output) drives 128 registers, u_core.u_interleaver.captured.
Each captures a bit of the slices' drain, so the placer spreads them along
the spine from the northern to the southern slices, over 75 x 138 um. The
tree builder clusters sinks only on its large nets (the log gives a
clustering result for core_clk_regs with 2,652 sinks and pixel_clk with
512, and none for the capture clock), and its H-tree of 16 leaves gave
single leaves registers from both ends of the spine. The tree also hangs
a dummy load on most of these leaves, and pull_clock_leaves, which moves a
leaf buffer to its registers, passes over any net with a load other than a
register. From r31's tree stage, with the placement estimate at SS::

    leaf            master     registers  box of registers  slew
    clkbuf_4_0_0    BUFx16f    4          11 x 136 um       78.0 ps
    clkbuf_4_4_0    BUFx16f    6          101 x 12 um       70.4 ps
    clkbuf_4_9_0    BUFx16f    7          8 x 11 um         58.0 ps

The first two have registers at both ends of the spine or of the southern
stretch. The third has compact registers, but its buffer stayed 57 um
(Manhattan) from their centre, beside its dummy load. Each of the three
had already been given the strong buffer at the tree stage, and the route
repair split clkbuf_4_0_0 again in r30. The clock's wires are estimated
on M5 at the tree stage and routed on M4 to M7, with the last stretch to
each register on the lower layers, so the routed slew reads higher than
the estimate.

Fix at the tree stage
---------------------

After the tree is built, split_spread_clock_leaves halves the registers
of any leaf whose box exceeds a half-perimeter of 40 um (clock_leaf_span)
along its longer side, until each part fits. The leaf buffer and its dummy
loads move to the first part, and each other part gets a buffer of the
same master at its centre, fed from the leaf's own input, so the parts
stay one stage below the same parent. A leaf that fits but carries dummy
loads is moved to its registers with them. The top's place stage was run
again from r31's global placement without the mirroring pass, and the tree
stage then gave::

    Clock tree: clkbuf_4_0_0_u_core.u_interleaver.capture_clk split into 2 parts of 2/2 registers
    Clock tree: clkbuf_4_4_0_u_core.u_interleaver.capture_clk split into 3 parts of 3/1/2 registers
    Clock tree: 5 leaves split by spread, 10 buffers added, 21 leaves with dummy loads moved
    Clock tree: 0 leaf buffers strengthened

.. list-table::
   :header-rows: 1

   * - Figure, top, tree stage
     - r31
     - r32 (tree fix, r31's global placement)
   * - slowest capture-clock leaf, SS estimate
     - 78.0 ps (clkbuf_4_0_0)
     - 26.2 ps (clkbuf_4_15_0)
   * - slowest register leaf of any clock, SS estimate
     - 78.0 ps
     - 32.2 ps
   * - leaves given the strong buffer
     - 3
     - 0
   * - slack after the tree's repair, SS setup / hold, FF hold
     - +11.8 / +13.8 / +7.9 ps
     - +12.3 / +12.2 / +9.8 ps
   * - slack after the global route's repair, SS setup / FF hold
     - +23.2 / +9.7 ps
     - +12.4 / +10.3 ps
   * - global-route overflow
     - 0
     - 0

The session was stopped in detailed routing, since its 20 GB beside the
release run's four slice builds left too little memory. The routed
figures are r33's (runs/r33_release_1_0_1.rst).

What is open
------------

The slices keep the mirroring pass and so the hazard, although it has not
shown there. The three clock nets that feed the slices' clock pins
(clknet_leaf_0, 3 and 4 of core_clk) read 94 to 165 ps at the slice pins
in the placement estimate at SS, as they did in r31. Those pins are no
register clock pins, and sign-off passed them in r31. They were not
changed or examined further.
