r47 to r51: every channel run through its channel, and a clean make signoff
===========================================================================

In r45 both tops failed sign-off on the slew at four of their own pins.
Three were runs between the western channel's spine end and the scan strip
that the router had taken round the slice along the die's north or south
edge on M2 and M3 (about 300 um), and the fourth was u_slice1/scan_out[5]'s
wire, 89 um of M5 down the east strip and 114 um of M6 through the eastern
channel, 326.0 ps at SS at its load (runs/r40_slice_input_slews.rst). These
runs close every way round a slice, put the east strip's vertical runs on
M7, buffer every channel run at its ends where rows allow, and end in a
``make signoff`` from a clean checkout. The slices' layouts are not changed.

The changes
-----------

Commit 7d7bbbe:

- Edge strips of both columns. close_edge_strips now also closes the strips
  beyond the west column, from half the halo west of the column (x 10.8 um,
  where the scan strip's rows end) to half the halo east of it (x 123.552
  um), on M2, M4 and M6, above u_slice0 and below u_slice2. The east
  column's strips are unchanged.
- East strip verticals. close_east_strip puts routing obstructions on M3 and
  M5 over the strip east of the east column (x 340.2 um to the die's edge)
  over the column's height, with a window 0.5 um above and below each of
  the slices' 36 signal pins on their east edge, where the via from the
  pin's M4 stub lands. The platform's wire figures give M7 0.65 times M5's
  resistance per um.
- Channel buffers. A slice pin on the far side of the east column (the
  eastern slices' scan outputs) now drives its run to a buffer at the
  channel's spine end, where its loads on the spine lie more than 20 um
  from that end. A wire driven from the scan strip always gets the buffer
  at the channel's strip end as well. Only the runs through a channel are
  kept from repair_design: before, the net beyond a wire's second buffer
  (or, for a strip-driven wire, on the spine side of its first) was marked
  as well, and a strip-driven run without a strip-end buffer was not marked
  at all (channel_west_36's input
  in r45, which repair_design gave load_slew4900 and the router took round
  u_slice0).
- The repair's incremental route takes M6 at its full capacity (below).

r47: the new strips from the global route, on r45's placement
-------------------------------------------------------------

r47 ran the top's global route, detailed route and route repair, in a copy
of r45's build from its clock-tree database, with the first three changes
above (7d7bbbe without the last). The global route added 6 obstructions at
each column's edge strips and 74 in the east strip (36 pin windows) and had
no overflow. No guide ran in a closed strip, and all 25 nets with a vertical
guide longer than 2 um in the east strip had it on M7 (in r45's global route,
12 nets on M5). The detailed route had no violation; slack was +5.1 ps setup
at SS and -6.7 ps hold at FF before the repair (r45: +5.2 and -7.0 ps).

The route repair buffered 42 wires at the western channel, 40 of them at
its strip end too, and 17 at the eastern one (r45: 42, 38 and 8).
repair_design found 4 slew violations and inserted 7 buffers, and the hold
repair inserted 309 buffers (r45: 73). The incremental global route of the
edited nets then stopped::

    [ERROR GRT-0232] Routing congestion too high.

Run again to the same point, with the congestion allowed, the global route
of the edited nets reported 2,134 overflowing gcells, with western channel
runs laid straight over u_slice0 and u_slice2, where a gcell has no
capacity. Counted at x = 60 um, 50 guides cross the western channel on M6,
in r47's first global route as in the repair's, and its 13 gcell rows hold
0 to 6 each at the common 15% derating of M6: the channel is full in the
global router's terms. It holds about 100 free M6 tracks (118 tracks of
0.064 um in its 7.56 um, less those under the supply stripes). In r45 the same shortage
sent three runs round the slices along the die's edges, which the strips now
close.

r48: the repair's incremental route with all of M6
--------------------------------------------------

The route repair now sets a level's own layer adjustments over the common
ones for its incremental routes, and the top gives M6 0.0
(route_repair_layer_adjustments). r48 ran the route repair of r47's
detailed route to the end of its incremental global route: it routed every
edited net, with no guide over a slice or in an edge strip, 50 guides through
the western channel on M6, and all 30 vertical guides in the east strip on
M7.

r49: a clean make signoff of 7d7bbbe, stopped
----------------------------------------------

r49, ``make signoff`` of a fresh clone of 7d7bbbe, was stopped after a
minute, in its synthesis, because that commit's signoff/pending still held
the tops' slew rows, and a row under which nothing fails fails sign-off.
Commit 2906fa6 empties the file.

r50: the route repair of r47's route at 7d7bbbe, stopped
--------------------------------------------------------

r50 ran the whole route repair of 7d7bbbe on r47's detailed route, its
detailed route on 4 threads beside r51's slice builds. It buffered the same
42 and 17 wires, and its incremental global route passed. Its estimate left
one pin over the limit, channel_east_5015671/A at 329.7 ps, the spine-end
buffer of an eastern slice's scan output, whose run is timed there as a
straight line over the slice. r50 was stopped at 16:49 in the second
iteration of its detailed route (5,141 violations at 60%), so that r51 had
the machine.

r51: a clean make signoff of 2906fa6
------------------------------------

r51 is ``make signoff`` of a fresh clone of 2906fa6 with an empty build
folder, started at 16:03. Both slices were built side by side in 4,623 and
4,610 s, and their ECO DEFs equal r33's byte for byte (SHA-256 784942e9...
and 12c9091a...). The top was built in 5,509 s, its detailed route and
route repair taking 2,016 and 2,258 s, partly beside r50.

The global route added the 86 obstructions and had no overflow. The route
repair buffered 42 wires at the western channel, 40 of them at its strip
end too, and 17 at the eastern one, 9 of them scan outputs of u_slice1 and
u_slice3. Its incremental global route passed, and its detailed route had
no violation. On its own extraction the stage left setup at +28.5 ps at SS
and hold at +14.9 ps at FF (+11.4 ps at FF in shift mode), and no pin over
the slew limit. Read from the routed DEF:

- no wire of any net runs in a closed edge strip (r45: 222 um of M2 there
  on two nets north of u_slice0, and one more run along the south edge);
- every vertical run longer than 1.5 um in the east strip is on M7, 35 nets
  and 1,810 um in all (r45: 1,518 um of M5 on 30 nets, 303 um of M7);
- at x = 60 um, 50 wires cross the western channel, 48 on M6 and 2 on M4
  (the strip-end buffers' runs of channel_west_17 and channel_west_38, 8
  and 52 um of M4).

OpenSTA on the stage's extraction at SS read the eastern slices' 16 scan
outputs at 66 to 209 ps at their loads; u_slice1/scan_out[5], 326.0 ps in
r45, read 177.2 ps. The slowest, 209.0 ps at wire15545/A, is
u_slice1/scan_out[6]'s, whose load lies within 20 um of the channel's end.

Sign-off:

- tce_slice SIGNOFF PASS (27 passed), tce_slice_final SIGNOFF PASS (28
  passed), both as in r45.
- tce_top SIGNOFF PASS (28 passed): setup +28.5 ps at SS, hold +14.8 ps at
  FF, clock-pin slew 23.9 ps at TT, IR drop 1.237% VDD and 0.848% VSS. No
  pin is over the slew limit in any mode or corner; the worst is 255.2 ps at
  SS at _30567_/B.
- tce_top_final SIGNOFF PASS (29 passed): the same layout, worst slew 270.7
  ps at SS at u_slice2/reg_data[14], a slice input pin.

Every project check passed on both revisions, each with its bad input
failing as it must: scan shift (slice chains 431 flip-flops, 450 or 451 in
the final revision; the top's core_clk chains 824 to 834 and fab_clk
chains 535 and 544), the four-state reset check, SLVT (11.0% and 12.4%
overall), utilization, channels, slice pins, flat timing (base setup +28.5
ps, hold +18.4 ps at SS and +3.0 ps at FF; final setup +13.1 ps, hold +27.0 ps at SS and
+6.2 ps at FF), summed IR drop
(base 2.13% and 1.73%; final 2.21% and 1.82%), the throughput of the final revision's
programming sequence (16.68), the hand-off and the identity check against
release 1.0. The driver ended at 19:49 with 38 passed, 0 failed, after
13,587 s; r50 ran beside its slice builds until 16:49, and CI on 2906fa6
(13 passed, 0 failed, 15.5 min) from 16:03. signoff/pending stays empty,
and the top's figures in the README, the closure notes and
runs/signoff.csv (sign-off's --record output) come from r51. The layout
picture runs/tce_top_final.png is KLayout's picture of r51's top
(flow/common/image.py).

The top has 35,549 cells (r45: 35,541), and the design 146,541 instances
(153,841 in the final revision).

r52: a clean make signoff of db46558 on a second machine
--------------------------------------------------------

r52 is ``make signoff`` of a fresh clone of db46558 (2906fa6's sources with
the records of r47 to r51) with an empty build folder, on a machine that
replaced r51's, started at 21:59 with CI beside it for its first 14
minutes and nothing else. The driver ended with 38 passed, 0 failed, after
14,727 s: the slices were built side by side in 4,512 and 4,586 s, and the
top in 6,354 s.

- Both slices' ECO DEFs equal r33's byte for byte (SHA-256 784942e9...
  and 12c9091a...), as in r51.
- tce_slice SIGNOFF PASS (27 passed), tce_slice_final SIGNOFF PASS (28),
  tce_top SIGNOFF PASS (28), tce_top_final SIGNOFF PASS (29).
- The 54 figures that sign-off's --record wrote to runs/signoff.csv equal
  r51's, value for value. In the tops' sign-off reports: setup +28.5 ps at
  SS, hold +14.8 ps at FF, no pin over the slew limit (worst 255.2 ps at SS
  at _30567_/B; final revision 270.7 ps at u_slice2/reg_data[14]),
  clock-pin slew 23.9 ps at TT, IR drop 1.237% VDD and 0.848% VSS (final
  1.238% and 0.849%), all as in r51.
- The project checks gave the same figures as in r51: flat timing (base
  setup +28.5 ps, hold +3.0 ps at FF; final setup +13.1 ps, hold +6.2 ps
  at FF) and summed IR drop (base 2.13% and 1.73%), among others.

r51's routed top was not kept, so whether r52's top DEF equals it byte for
byte is not known. r52's top final.def has SHA-256 28d01237...
