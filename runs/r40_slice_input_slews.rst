r40 to r45: slew limits on the slices' inputs, and a clean make signoff
=======================================================================

The slice's timing views gave its input pins no max_transition, so the
top's sign-off judged no wire into a slice pin. OpenSTA with a lowered
limit had read u_slice1/scan_in[7] at 393.0 ps at SS on r39's route repair
extraction. These runs give the views' inputs the limit of the cells behind
them, meet it at the top, and end in a ``make signoff`` from a clean
checkout. The slices' layouts are not changed.

The limit in the views
----------------------

flow/common/view_limits.tcl finds, for each input of a level, the lowest
slew limit among the cell pins that it drives (OpenSTA's slew check of the
input's net) and writes it into the pin's group of each Liberty view, after
write_timing_model (commit 3e3f010). Every input of the slice and of the
top comes out at 320 ps at all three corners: 208 slice inputs from their
loads, 27 that drive no cell taking the lowest of the others, and 178 top
inputs. Run before write_timing_model, the search changed the slice's
clock-to-output arcs by up to 15 ps at SS; run after it, the views equal
r39's line for line but for the new max_transition lines. The step stops
on a view pin that gets no limit (seen with a one-entry table on the
slice's slow view).

r40: route repair of r39's layout on the limited views
------------------------------------------------------

r40 ran the top's route repair on r39's detailed route, in a copy of r39's
build with the slice views written again by 3e3f010. The resizer now saw
the slice pins' limit (47 slew violations found, 46 buffers inserted
against 13 in r39), but after the stage's route one pin was over::

    u_slice1/scan_in[5]                   320.00  407.25  -87.25 (VIOLATED)

It read 394.0 ps at FF. Its driver, wire15473 (BUFx16f), had been placed
by repair_design 20 um up the spine from the eastern channel's mouth, on a
wire that the route repair's channel buffer was to drive alone. The router
took that wire up the spine (81 um of M3) and along the die's north edge
(115 um of M4) to the slice's east side, and the wire's delay was 133 ps.
Six of the eastern channel's runs had been buffered again this way, 20 to
28 um from the mouth. In r39 the pin read 393.0 ps with the channel buffer
as its driver, on the same way round (101 um of M3, 113 um of M4), while the
pins that the router reached through the channel (M6) stayed well inside
the limit. Setup was +28.7 ps at SS; shift-mode hold read +36.7 ps at SS
and +17.8 ps at FF in OpenSTA on the stage's extraction.

r41, r43 and r44: clean runs stopped in their slice build
---------------------------------------------------------

r41 (``make signoff`` of a fresh clone of 3e3f010, 08:14 to 08:53) and r43
(of c7fbc9d, 08:50 to 09:48) were stopped in their slice builds once r40
and r42 had shown that their tops would miss the limit. r44 (of 01bf7ff,
09:48 to 10:22) was stopped when CI failed on that commit: the slice's
views of its placement, which CI writes for the top's early synthesis and
sign-off, have ideal clocks, and OpenSTA checks no slew on an ideal clock's
network, so core_clk showed the limit of none of its 1,327 loads and the
view stopped (early-top and synth-top failed, 11 passed). A placed level's
clock inputs now take the other inputs' limit (commit 4fc6316); the routed
views are unchanged (the slice's slow view from r39's ECO database equals
3e3f010's byte for byte).

r42: the edge strips closed by region adjustments
-------------------------------------------------

Commit c7fbc9d gave the global router no M4 or M6 tracks in the strips
between the east column and the die's north and south edges. r42 ran the
top from its global route on r39's placement with the limited views: the
global route had no overflow, and its repair left setup at +35.9 ps and
hold at +26.3 ps at SS. The detailed route showed that the regions had
done nothing there. The global route stage's repair had driven eight of the
eastern slices' scan inputs from BUFx16f buffers at the spine's north and
south ends (x 179 to 197 um), and each of those wires ran 142 to 160 um of
M4 along the die's edge; the other eight ran 191 to 206 um of M6 through the
channel. The global router leaves a region's first and last gcell rows at
their capacity (an edge gcell's reduction is scaled by one minus the
adjustment), and these strips are the die's top and bottom gcell rows
(205.77 to 206.55 um at the north edge). r42 was stopped in its route
repair.

Obstructions on the edge strips, and the channel runs kept from repair_design
-----------------------------------------------------------------------------

Commit 01bf7ff closes the strips with routing obstructions on M2, M4 and M6,
from half the halo west of the east column to the die's east edge, above
the upper and below the lower slice. They are made with the global route's
adjustments and stay in the database, so the global, the detailed and the
repair routes all keep out. No supply or pin shape lies in either strip
(read on r39's final database). The route repair marks each channel run
do-not-touch while repair_design works, and releases it before the hold
repair, so that the resizer can no longer buffer a channel run again from
the spine.

On r42's detailed route, the route repair's script up to its hold repair
(without the route) kept 93 channel runs from repair_design (39 and 35 at
the western channel, 19 at the eastern one), found 34 slew violations and
left none in its estimate, inserted 181 hold buffers, and released every
run.

r46: the global route of 4fc6316 on r39's placement
---------------------------------------------------

r46 ran the top from its global route on r39's placement with the limited
views, at 4fc6316. The global route added the six obstructions and had no
overflow; its repair left setup at +35.3 ps and hold at +26.2 ps at SS.
Every one of the 32 scan wires at the pins of u_slice1 and u_slice3 had its
guides through the eastern channel on M6 (111 to 209 um) and, for the pins
away from the channel, along the east strip on M5 or M7; none had a guide in
the edge strips. r46 was stopped in its detailed
route, so that r45 had the machine.

r45: a clean make signoff of 4fc6316
------------------------------------

r45 is ``make signoff`` of a fresh clone of 4fc6316 with an empty build
folder, started at 10:22. Both slices were built side by side in 4,686 and
4,697 s, and their ECO DEFs equal r33's byte for byte (SHA-256 784942e9...
and 12c9091a...). The top was built in 4,559 s.

The top's global route added the six obstructions and had no overflow, and
every scan wire at the pins of u_slice1 and u_slice3 had its guides through
the eastern channel. After the detailed route the 16 wires into those
slices' scan inputs ran 111 to 114 um of M6 through the channel and 8 to 95
um of M5 along the east strip. The route repair buffered 42 wires at the
western channel (38 of them at its far end too) and 8 at the eastern one,
kept those runs from repair_design, which found 7 slew violations and
inserted 9 buffers, and routed the top with no violation. Its slack on its
own extraction was +35.6 ps setup at SS and +18.8 ps hold at FF, and +4.1 ps
hold at FF in shift mode. Four pins were over the slew limit at SS in the
stage's own report, none of them a slice pin::

    channel_west_3615655/A                320.00  604.48 -284.48 (VIOLATED)
    wire4886/A                            320.00  471.59 -151.59 (VIOLATED)
    wire1405/A                            320.00  386.25  -66.25 (VIOLATED)
    wire15549/A                           320.00  326.00   -6.00 (VIOLATED)

The first three are runs of the western channel: the spine-end buffers
channel_west_32 and channel_west_13 drive wire4886 and wire1405 in the scan
strip, and load_slew4900 in the scan strip drives channel_west_36 at the
spine end. Their routes do not cross the channel: each runs about 100 um of
M3 up or down the spine's edge, 115 to 117 um of M2 along the die's north
or south edge and 80 to 85 um of M3 along the scan strip (about 300 um in
all, against about 110 um through the channel). The route repair had kept
these runs from repair_design, which in r39 could still buffer them. The
fourth is u_slice1/scan_out[5], a slice output that the channel pass leaves
alone: with the north edge closed its wire to wire15549 at the spine runs
92 um of M5 along the east strip and 114 um of M6 through the channel, and
reached 326.0 ps.


Sign-off gave::

    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tce_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL tce_top_final (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, faults, record

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst channel_west_3615655/A 0.6045 ns (at most 0.32), wire4886/A 0.4716 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst channel_west_3615655/A 0.6002 ns (at most 0.32), wire4886/A 0.4678 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst channel_west_3615655/A 0.6015 ns (at most 0.32), wire4886/A 0.469 ns (at most 0.32)

The shift mode's items read the same. Every other check of both tops
passed: setup +35.6 ps at SS and hold +18.8 ps at FF, clock-pin slew
23.8 ps at TT, IR drop 1.237% VDD and 0.848% VSS, DRC, LVS, routing,
gate-level simulation and the rest. Sign-off names the two worst pins,
which are the worst two of the route repair's four, none of which is a
slice pin. The item is listed in signoff/pending with its figures and
cause.

Every project check passed on both revisions, each with its bad input
failing as it must: scan shift through all 40 chains, the four-state reset
check, SLVT share (11.0% and 12.4% overall), utilization, channels, slice
pins, flat timing in every mode and corner (base: setup +35.6 ps, hold
+3.0 ps at FF; final: setup +13.1 ps, hold +6.2 ps at FF), summed IR drop
(2.13% and 1.73%; final 2.21% and 1.82%), the throughput of the final
revision's programming sequence (16.68), the hand-off (each view's inputs
at 320 ps) and the identity check against release 1.0. The driver ended
with ``36 passed, 2 failed`` after 12,193 s (10:22 to 13:45), the two
being the tops' sign-off.
