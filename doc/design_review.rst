Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets of
area, timing, clocks and power. Each row below gives a failing case that the
review showed, its severity, the fix that the design now has, and the test or
run that covers it. R1 to R11 are the findings of that review. S1 to S6 are
further cases found by reading the plan against *Interface*. The testbench
runs are named by their case in tests/cases/. The status column records what
has been run, and results are entered there as the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Phase rows 0, 4 and 8 share a row slot. The first pair of input row 3
       to phase row 4 reads the macro and adds phase row 0's drained sum, and
       in the first layer after reset it adds an unknown word. Clearing the
       words by writes would cost about 3.4% of a pass.
     - serious
     - A valid bit for every bank word, 512 a slice, set by the first update
       and cleared by reset and by drain_last. A word whose bit is clear adds
       to zero.
     - workload, kernels and dense runs, and gate-level simulation from
       random and all-ones starts
     - runs pass; gate-level simulation passes from three random starts
       and from all ones at the slice and at the top, where sign-off
       simulates the slices as RTL, in both revisions (r51)
   * - R2
     - Input row 31 of a 32-row layer is all zero, so no pair is issued for
       it, phase rows 31 and 32 never drain and sb_done never pulses. An
       all-zero layer hangs the same way.
     - serious
     - The compaction unit sends an end-of-row marker after every input row,
       and drains follow the markers. Untouched words drain as zero (R1).
     - zeros run (all-zero last row, middle row and layer)
     - zeros run passes
   * - R3
     - core_rst_n falls in mid-layer. The fab_clk side learns of it two
       flip-flops later, so beats are accepted into a FIFO whose reader is in
       reset, and a Gray pointer cleared on one side only can be captured as
       a mixed code.
     - serious
     - Beats accepted before the port closes are dropped with the FIFO. Each
       domain resets its FIFO pointers only while both domains are down, and
       the ports open again only when both are up. S2 gives when the ports
       close.
     - core_reset and fab_reset runs, each reset alone in mid-traffic, with
       no handshake on a port while its own domain is in reset and a
       transfer in the first cycle after the release
     - core_reset and fab_reset runs pass
   * - R4
     - At power-up the slices are idle, so the bank pipeline's clock gate is
       closed and its flip-flops never see a reset edge. The interleaver's
       buffer select and m_axis_tvalid stay unknown, and from all ones a
       cycle-7 write enable writes a random word.
     - serious
     - Every clock gate is forced open while the logic behind it is in
       reset, as it is by scan_mode.
     - four-state check of the control outputs after reset, and gate-level
       simulation from an all-ones start
     - slice gate-level simulation from all ones passes; the four-state
       check passes at the slice (84 signals) and the top (509 signals), and
       fails as it must with the clock gates left closed during reset
   * - R5
     - With a 5 x 5 kernel, four taps of one pair fall in one bank. Serialized
       in the slice they write in cycles 7 to 10, and the stall reaches the
       scheduler two cycles late, so pairs in flight are overwritten.
     - serious
     - The scheduler issues a pair once for each collision-free tap group.
       The collision resolver selects that group's taps and weight word, the
       slice never stalls and every issue writes in cycle 7.
     - kernels run (5 x 5 and 6 x 6), and the slice's RTL assertions of the
       cycle-7 write and of no bank written twice in one cycle
     - kernels run passes with the slice assertions active
   * - R6
     - A 6 x 6 kernel on a 127-column stripe spans phase columns 0 to 128.
       The even-column bank needs 65 words a row of its 64, and the
       interleaver 258 words of its 256.
     - serious
     - A stripe is at most 129 - T columns, and the decoder rejects a wider
       one as a packet error.
     - wide run (6 x 6 at 126 columns, and 127 columns raising the error)
     - wide run passes
   * - R7
     - A 160-column layer is sent as columns 0 to 126 and 127 to 159. Output
       columns 254 and 255 get half their terms in each stripe, and both
       stripes saturate and send them.
     - serious
     - Stripes overlap by T - 1 columns, each stripe drops the edge phase
       columns that the overlap leaves incomplete, except at the image's
       edges, and output is in raster order within each stripe.
     - stripes run (160 columns in two stripes)
     - stripes run passes
   * - R8
     - With OUTPUT_CHANNELS at 5 or 6 a row pair needs 20,480 or 24,576 bits
       of a 16,384-bit interleaver buffer, a bank word needs three macros and
       40-bit pixels do not pack into a macro without a write mask.
     - serious if chosen
     - The stripe limit follows OUTPUT_CHANNELS, and any value but 4
       re-plans the macros, the interleaver's packing and the floorplan, with
       its own review, before the RTL goes on.
     - trial-synthesis record in runs/, with the count at 4 and the step per
       channel
     - recorded in runs/ (r01): OUTPUT_CHANNELS stays 4
   * - R9
     - At about 2.8 W/mm2 over a slice, the feed of 16 um pads at a 50 um
       pitch per rail was estimated at 2.3% in the top's grid, above its 2.0%
       share.
     - serious (estimate)
     - The split stays 1.0% and 2.0%, with the top's M8 and M9, which carry
       power alone, sized for 2.0%. The slice's analysis is fed at the top's
       M6-M7 vias on its M6 pins, so the two drops add without a gap.
     - signoff ir at both levels, and the project's script that sums them
       per rail
     - every level within its share and the sums within 3% in both
       revisions (r33, estimates), summed 1.92% VDD and 1.65% VSS in the
       base and 1.99% and 1.74% in the final. The closure notes in runs/
       give each level's figures.
   * - R10
     - The plan's 51% utilization (cell area over core less macros) reads as
       about 69% in sign-off's utilisation_pct, which counts macros.
     - minor
     - The project's script reports the plan's figure beside sign-off's.
     - floorplan check in CI
     - floorplan check in CI reports both figures; the signed-off slice
       ends at 60.3% and 74.9%, 63.9% and 77.2% in the final revision
       (r51)
   * - R11
     - With the upper and lower slices both in orientation N, a given pin
       lies at different distances from the spine's centre.
     - minor
     - u_slice0 N, u_slice1 FN, u_slice2 FS, u_slice3 S.
     - placed timing of the broadcast paths to each slice, in the run
       record
     - copy orientations checked on both revisions' tops by
       check-slice-pins (r51); the broadcast paths are timed with the rest
       of the top (r51), and no run since r03 reports their slack per
       slice
   * - S1
     - A slice register write, or a layer configuration, follows rows in the
       stream and reaches the slices before those rows have drained, so
       their results use the new shift.
     - serious
     - The decoder holds a slice register write until every earlier row has
       drained, and a layer configuration until all earlier output has left
       the interleaver.
     - ordering run; final_bias and final_passes runs of the final revision
     - ordering run passes, and final_bias and final_passes pass in the
       final revision's sign-off at both levels (r33)
   * - S2
     - With either reset pin asserting both domains, core_rst_n drops
       s_axis_tready and m_axis_tvalid between fab_clk edges and withdraws an
       offered m_axis beat before it is accepted.
     - serious
     - Each domain has its own reset. The peer's reset is synchronized, the
       ports close on their own clock edge, and an offered m_axis beat is
       held until it is accepted.
     - core_reset and fab_reset runs
     - core_reset and fab_reset runs pass
   * - S3
     - The top's IR analysis counts only the top's own cells and macros and
       leaves out the current that the slices draw through its grid.
     - serious
     - In the top's analysis each slice instance carries its own sign-off
       power figure, and a missing figure fails the run.
     - signoff ir and levels at the top
     - r33: the top's levels check, which needs each slice's own passing
       sign-off, passes in both revisions, and the top's power on the
       workload includes the slices' (401.1 mW base, 404.3 mW final). No
       record shows the slices' currents read in the top's IR log.
   * - S4
     - After a reset of core_clk alone in mid-packet, the rest of the broken
       packet is decoded as a new packet, with a data beat taken as a header.
     - serious
     - An in-packet flag on fab_clk, cleared only by fab_rst_n, discards the
       beats through the next tlast.
     - core_reset run
     - core_reset run passes
   * - S5
     - The first row of a new stripe or pass opens a row slot that still
       holds the previous stripe's last phase row, which waits to drain
       behind a full interleaver buffer, and accumulates into it.
     - serious
     - The scheduler tracks the row slots and starts a row only when every
       slot that it opens has been drained, across stripes and passes.
     - ordering run (two stripes under back-pressure), stripes and
       backpressure runs
     - ordering and stripes runs pass
   * - S6
     - An error event arrives while a done event is pending. With one
       interrupt level, the host's acknowledge of the done also clears the
       error, which the host never saw.
     - serious
     - Separate done and error pending bits. An acknowledge clears the done
       bit first, sb_irq goes low for one cycle before the second event, and
       an event beats a simultaneous acknowledge.
     - irq run
     - irq run passes

The malformed run covers the remaining packet errors of *Interface*,
"Packet errors", and the backpressure run the stalls of *Interface*,
"Ordering".

Weight packets held until their tlast
-------------------------------------

A weight packet rejected for its length wrote every word whose two halves
arrived before the beat at which the error showed, because the decoder
passed each beat to the slices as it came. The fix holds the packet in the
tile buffer's free row until its tlast has been checked (*Specification*,
"Configuration decoder"). That change was reviewed in the same way, against
*Interface* and the specification, by cases worked through the RTL in
simulation: 64-word packets of a one-page kernel, packets to a page that
earlier rows still read while both tile buffer rows are busy, pass
boundaries with the final revision's programming sequence, weights right
after a row and a row right after weights, rejected packets followed at
once by a row, weights or a configuration, either reset alone while a packet
is written or sent, staged reads between dense compaction reads, and random
streams with cut and over-long packets, in both revisions. A monitor of
every weight write compared the slices' weight memories with the packets
that the reference model accepts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - A weight packet of mask 0xF, A 0, N 2, cut after word 1's low half,
       between two layers on the same weights. Word 0 of the cut packet is
       written into every slice, and the second layer is computed with it.
     - serious
     - The packet is written into the tile buffer's free row and sent to
       the slices only after its last beat has been checked.
     - weights_rejected run, both revisions
     - weights_rejected passes, and fails on the RTL before the fix
   * - W2
     - A 5x5 layer's first half-word is read in cycle 391 and reaches the
       scheduler in 393 and the slices' ports in 394, while the
       specification said that it reached the slices two cycles after its
       read.
     - minor
     - The specification and the decoder's comment give the scheduler.
     - cycle trace of the review
     - fixed in the documents

Small layers with many passes lose more than the workload, because each
pass's packets now wait for a free row and are received before they are
sent: an 8 x 8 layer with 64 channels and 8 passes took 24.32 cycles per
pixel and pass against 20.46 before the fix, and an 8 x 8 layer with a 5 x 5
kernel, 32 channels and 8 passes 51.54 against 45.79. No target covers such
layers. The workload's figure is in the README.
