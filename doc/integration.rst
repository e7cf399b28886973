Integration
===========

Cremona-TCE is delivered as the hardened block tce_top, which contains four
placed instances of the hardened slice tce_slice. You place tce_top as one
block abutting the fabric router, feed it two clocks, two resets and the
supply at the bumps, and drive it through the streams and the sideband that
*Interface* specifies. A figure that comes from a run names it, and the
run records are kept in runs/.

Hand-off
--------

Both revisions, base and final, are delivered with the same outline, pins
and port budgets. The final revision changes only the inside of the slices,
so its top keeps the base's netlist, placement and routing, and only the
top's GDS is streamed again with the final slices merged in.

You write the hand-off with ``make handoff`` after both levels of both
revisions have been signed off. It copies each view into
build/handoff/<revision>/<level>/, writes the top's abstract and Liberty
views, and lists every file with its SHA-256 in
build/handoff/<revision>/manifest.txt, which ``sha256sum -c manifest.txt``
verifies in that folder. If an input is missing, the revision stops with a
list of every missing file, and no view is left out. ``make
check-revision-identity`` then compares the two revisions' abstracts (size,
and each pin's name, direction, layer and shapes) and pin files at both
levels, and fails on any difference. It also compares each revision with
releases/1.0_outlines_and_pins.json, the outlines and pins of release 1.0
as the check wrote them from the hand-off of a ``make signoff`` of that
release (r31), so a later release keeps the outlines, pin positions and pin
files that you received in 1.0.

Base revision
~~~~~~~~~~~~~

The slice's files come from its layout after the ECO, and the top's from its
finished layout. The SPEF files of both levels are those of their sign-off
runs.

.. list-table:: Base revision, tce_slice
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - tce_slice.gds
     - layout after the ECO, with empty cells for the SRAMs
     -
   * - tce_slice.lef
     - abstract with the outline, the pins, and every used layer blocked
       over the core
     -
   * - tce_slice_slow.lib, tce_slice_typical.lib, tce_slice_fast.lib
     - timing view, one corner each
     - SS, TT, FF
   * - tce_slice.v
     - routed netlist after the ECO
     -
   * - tce_slice_SS.spef, tce_slice_TT.spef, tce_slice_FF.spef
     - parasitics of the sign-off extraction
     - SS, TT, FF
   * - tce_slice_func.sdc, tce_slice_shift.sdc
     - constraints
     - func, shift
   * - tce_slice_pins.csv
     - pin order and edges
     -

.. list-table:: Base revision, tce_top
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - tce_top.gds
     - finished layout with the four slices' layouts merged in, and empty
       cells for the SRAMs
     -
   * - tce_top.lef
     - abstract with the outline, the pins, and every used layer (M8 and M9
       included) blocked over the core
     -
   * - tce_top_slow.lib, tce_top_typical.lib, tce_top_fast.lib
     - timing view, one corner each, with the slices timed by their own
       views of the same corner
     - SS, TT, FF
   * - tce_top.v
     - routed netlist, which instantiates tce_slice four times
     -
   * - tce_top_SS.spef, tce_top_TT.spef, tce_top_FF.spef
     - parasitics of the sign-off extraction, the top's own wires only
     - SS, TT, FF
   * - tce_top_func.sdc, tce_top_shift.sdc
     - constraints
     - func, shift
   * - tce_top_pins.csv
     - pin order and edges, in the fabric router's order
     -

Final revision
~~~~~~~~~~~~~~

The final slice is built into the base's core with the base's pins, and its
files come from its own layout after the ECO and its own sign-off run. The
final top has the base's netlist and database, and its own GDS and sign-off
run.

.. list-table:: Final revision, tce_slice
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - tce_slice.gds
     - layout after the ECO, with empty cells for the SRAMs
     -
   * - tce_slice.lef
     - abstract, identical to the base's
     -
   * - tce_slice_slow.lib, tce_slice_typical.lib, tce_slice_fast.lib
     - timing view, one corner each
     - SS, TT, FF
   * - tce_slice.v
     - routed netlist after the ECO, with bias, rounding and ReLU in the
       drain
     -
   * - tce_slice_SS.spef, tce_slice_TT.spef, tce_slice_FF.spef
     - parasitics of the final slice's sign-off extraction
     - SS, TT, FF
   * - tce_slice_func.sdc, tce_slice_shift.sdc
     - constraints, the base's files
     - func, shift
   * - tce_slice_pins.csv
     - pin order and edges, the base's file
     -

.. list-table:: Final revision, tce_top
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - tce_top.gds
     - the base's layout streamed again with the final slices' layouts
       merged in
     -
   * - tce_top.lef
     - abstract written from the base's database
     -
   * - tce_top_slow.lib, tce_top_typical.lib, tce_top_fast.lib
     - timing view, one corner each, with the slices timed by the final
       slice's views
     - SS, TT, FF
   * - tce_top.v
     - the base's routed netlist
     -
   * - tce_top_SS.spef, tce_top_TT.spef, tce_top_FF.spef
     - parasitics of the final top's sign-off extraction
     - SS, TT, FF
   * - tce_top_func.sdc, tce_top_shift.sdc
     - constraints, the base's files
     - func, shift
   * - tce_top_pins.csv
     - pin order and edges, the base's file
     -

Timing views
~~~~~~~~~~~~

Each Liberty view is written from the signed-off layout in an OpenROAD
session of its own, with the wires extracted and the clocks propagated. Its
arcs therefore include the clock tree. The slice's views are timed on its
flow's own extraction and the top's on the sign-off extraction that is
handed off with it. Both use the functional constraints without the driving
cell, because your cells drive the pins. scan_en and scan_mode are left
free, and the scan pins have arcs too. Each input pin carries a
max_transition, the lowest limit among the cell pins that it drives (320 ps
at every corner, the ASAP7 cells' limit); an input that drives no cell takes
the same figure. The SRAM macros are the ASAP7
platform's fakeram and fakeregfile cells. Their Liberty has a single typical
corner, and every SRAM path in the views is therefore an estimate.

Sign-off extracts each level once with one set of rules and writes the
result under each corner's name.

Block structure
---------------

tce_top contains the four slices u_slice0 to u_slice3 around a central
spine. Each slice has its interface pins on its east edge in orientation N,
so the copies are turned to face the spine.

==========  ==========  ===========
Instance    Position    Orientation
==========  ==========  ===========
u_slice0    north-west  N
u_slice1    north-east  FN
u_slice2    south-west  FS
u_slice3    south-east  S
==========  ==========  ===========

The slice's interface pins and its core_clk pin are on M4 along its east
edge, its scan pins on M4 along its west edge, and its supply pins on M6.
Its abstract blocks M1 to M6 over its whole core, and the top reaches across
a slice on M7 alone.

To the SoC, tce_top is one hard block, and you integrate it with its own
views only. The slice's views are needed for a flat analysis of the whole
block. For flat timing you read tce_slice.v and tce_top.v, annotate
tce_top_<corner>.spef on the top and tce_slice_<corner>.spef under each of
u_slice0 to u_slice3, and apply tce_top_func.sdc or tce_top_shift.sdc. The
project's flat timing check works in this way.

Clocks and resets
-----------------

===========  =========  ============================================
Signal       Period     Requirement
===========  =========  ============================================
core_clk     943 ps     1.06 GHz, 28 ps setup and 8 ps hold
                        uncertainty
fab_clk      1250 ps    800 MHz, asynchronous to core_clk, 37 ps
                        setup and 8 ps hold uncertainty
core_rst_n              asynchronous, active low, at least 8 cycles
                        of the slower clock
fab_rst_n               asynchronous, active low, at least 8 cycles
                        of the slower clock
===========  =========  ============================================

The clocks need no phase relation. In scan shift you drive both at 10 ns.
You can assert either reset alone at any time. Either one stops the whole
engine and drops the layer in progress (see *Interface*, "Resets"). After a
reset of core_clk alone, an m_axis beat that was already offered stays
offered, and the engine restarts only after the router has accepted it.

Clock trees
~~~~~~~~~~~

core_clk and fab_clk enter on the north edge with the stream pins. The top's
tree on each clock drives the top's own registers and SRAMs, and on core_clk
it also drives the core_clk pin of every slice, behind which the slice has a
tree of its own. The slice's Liberty gives the delay of that tree as the
min_clock_tree_path and max_clock_tree_path arcs of its core_clk pin, and
the top's tree was built to balance each slice's clock pin against them. A
slice pin is therefore reached earlier than the top's registers by about
that delay.

tce_top's Liberty gives the insertion delay of core_clk and fab_clk in the
same way, and your clock tree tool can balance the block against it. Read
the figures from the views of the revision that you integrate.

Port timing
-----------

The budgets below are the external delays that the block is signed off
against. The block's own share of each cycle is what remains after the
external delay and the uncertainty.

=====================  ========  ===============  ===========================
Ports                  Clock     Input and        Block's share
                                 output delay
=====================  ========  ===============  ===========================
s_axis_*, m_axis_*     fab_clk   560 ps           1250 - 560 - 37 = 653 ps
sb_done, sb_irq,       core_clk  470 ps           943 - 470 - 28 = 445 ps
sb_irq_ack
every port, in shift   10 ns     3.0 ns
=====================  ========  ===============  ===========================

Every port is timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load.

Pins and outline
----------------

The 269 stream, sideband, clock and reset pins lie on the north edge over
the spine, in the fabric router's order, which the committed pin file
flow/tce_top/pins.csv gives. West to east the router's 16 byte lanes carry
s_axis_tdata and m_axis_tdata of each lane side by side, the stream control
bits lie at the two ends, and the sideband at the east end. The 82 scan pins
lie on the west edge. The north pins are on M5 and the west pins on M4, and
their positions are given in tce_top.lef. The outline is 345.6 x 206.55 um
(r33), and the slice's is 110.592 x 97.47 um. The block routes signals on M1
to M7 and its power on M8 and M9, so no SoC wire can cross it.

Power
-----

The block takes its supplies on M9. The VDD and VSS pins of tce_top.lef are
the M9 straps, 1.6 um wide, with a strap of each rail every 5.6 um, and the
M8 straps below them are 1.8 um wide at the same pitch. Connect each rail
at the SoC's bump sites, 16 um pads at a 50 um pitch for each rail. The
top's grid assumes the VDD pads on a 50 um grid whose origin lies 12.5 um (a
quarter pitch) south-west of the die centre, and the VSS pads on the same
grid 12.5 um north-east of it. Every pad then covers three M9 straps of its
own rail, and the top's IR analysis feeds each rail at points on those
straps under each pad.

Inside the block the grid comes down from M9 through M8 and M7 to the
spine's M5 and M6 straps and M1 and M2 rails. Each slice carries its
supplies on M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top crosses every slice's M6 pins with M7 straps, one strap of each
rail every 2.688 um, placed so that a VDD and a VSS strap straddle the
slice's centre line in all four orientations. The slice's own IR analysis is
fed where these M7 straps land on its M6 pins, and the two levels' drops add
without a gap.

The static IR drop limit is 3% per rail from the bumps inward, of which the
top's grid has 2.0% and each slice 1.0%, so drops in the bumps and the
package are the SoC's. In both revisions each level meets its share, and
the summed drop of each rail is within 3% (r33). The figures rest on the
typical-only SRAM views and are estimates. They are given in the closure
notes in runs/, *Closure note: base revision* and *Closure note: final
revision*.

At full load the 42 macros take 97 mW. On the workload at TT the whole
block takes 401.1 mW in the base revision and 404.3 mW in the final, of
which each slice takes 88.0 mW and 88.7 mW (r33, estimates from the same
closure notes).

Scan
----

The block has 40 scan chains of SDFH mux-D flip-flops, and each chain stays
in one clock domain. The slices' chains pass through the top's scan pins
unchanged.

===========================  ==========  ========
Chains (scan_in, scan_out)   Owner       Clock
===========================  ==========  ========
8k to 8k + 7                 u_slicek    core_clk
32 to 37                     tce_top     core_clk
38 and 39                    tce_top     fab_clk
===========================  ==========  ========

For test, you hold scan_mode high, which keeps the synchronized resets
inactive and opens every clock gate, and you use scan_en to shift at 10 ns
on both clocks. tce_top_shift.sdc times the shift with a 3.0 ns budget on
every port. The reset synchronizers are not in the chains. In functional
mode, tie scan_en and scan_mode low.

The project's scan shift simulation shifts data through all 40 chains of
the routed netlists of both levels (see *Verification*, "Scan shift
simulation"), and it passes on both revisions (r33).

Programming sequence
--------------------

The host drives a layer as follows. The packet formats are given in
*Interface*, "Input packets".

1. Hold both resets for at least 8 cycles of the slower clock, release them
   and wait until s_axis_tready is high.
2. Send a layer configuration with the shape, kernel, passes, output shift
   and phase map. In the final revision, follow it with a slice register
   write of RELU.
3. For each pass, send one weight packet for each slice, with its own
   subkernel, into the pass's weight page. Alternate the pages from pass to
   pass so that the next pass's weights load while the current pass runs.
   Kernels of 5 or 6 taps have a single page, so their weights wait for the
   previous pass. In the final revision, then write BIAS0 to BIAS3 for the
   pass's four output channels.
4. Send the pass's input in stripes from left to right, each stripe's rows
   from top to bottom, with the pass's page in each row header.
5. Accept the output on m_axis, one packet for each output row of a stripe.
   Holding m_axis_tready low stalls the engine but loses nothing.
6. When sb_done pulses, the layer is complete. Each sb_irq_ack clears one
   pending event, the done event first (see *Interface*, "Sideband"). A rise
   of sb_irq with no sb_done since the cycle of your last acknowledge
   signals a packet error. To continue, send a rejected row again, send a
   new layer configuration, or reset.

You can send the next layer's configuration as soon as the previous layer's
last row has been sent. The engine holds it until all the output of the
previous layer has left the output interleaver.
