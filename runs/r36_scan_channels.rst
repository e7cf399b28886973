r36 to r39: scan wires through the channels between the slices
================================================================

In r34 both tops failed sign-off on one pin's slew, 344.1 ps at SS against
320 ps at wire4743/A. That net carries chain 36's scan output from the
spine to the scan strip, and it ran 115 um on M4 through the channel between
u_slice0 and u_slice2, which has no rows. These runs move the channel runs
to M6 and then buffer every wire that crosses a slice column at the ends of
its channel. The slices are not changed, and their routed DEFs stay equal
to r33's.

r36: the channels on M6
-----------------------

The global router was given no M2 or M4 tracks in the two channels between
the upper and lower slices (route_region_adjustments in the top's
settings). M6 has 0.58 times M4's resistance per um in the platform's wire
figures. r36 rebuilt the top from its floorplan in a copy of r34's build
folder, so the slices were r34's. Its placement equalled r34's byte for
byte.

With the regions' edges on the channel's gcells, the router still gave M2
or M4 tracks in the edge gcells to six wires (the first attempt at the
channel's exact edges left eight, and was stopped at the detailed route).
With the regions one gcell further out, over the slices, a global route of
the same placement put every horizontal run in both channels on M6, 39 in
the west and 16 in the east. That is the setting of commit 9c24ff4.

chain 36's net moved to M6 and fell from 4,275 to 3,258 ohm in the flow's
extraction, but its capacitance rose from 46.3 to 48.6 fF, and a wire that
the route repair had split elsewhere took the worst slew instead::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire1393/A 0.344 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst wire1393/A 0.3376 ns (at most 0.32)

wire1393 stands in the scan strip beside scan_out[31]'s buffer. Its driver,
wire15355, was added by the route repair's repair_design 38 um south of the
western channel at the spine's edge, so one BUFx12f drove the run up the
spine (M7), through the channel (M6) and down the strip (M5). The resizer
estimates a wire from its placement, as a straight line over the slices,
and does not see that the route must go round through the channel.

r37: a clean make signoff of 9c24ff4
------------------------------------

r37 started ``make signoff`` on a fresh clone of 9c24ff4 at 02:36. Both
slices were built (slice-build 5,051 s) and signed off as in r34, and their
ECO DEFs equal r33's (SHA-256 784942e9... and 12c9091a...)::

    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

At 04:12 a kill meant for the trial build of r38 matched r37's top build by
its command line and stopped it in its global route. The driver's next step,
top-final-build, started the base top again and stopped at its 20-minute
time-out in the detailed route, and every check after it failed for want of
a top. r37 was stopped at about 04:40. Its global route had 0 overflowing gcells
and every channel run on M6.

r38: buffers at the channel's spine end
---------------------------------------

The route repair now finds every signal wire with pins on both sides of a
slice column, and drives the run through the channel from a BUFx12f at the
channel's spine end, where the spine has rows (flow/common/route_repair.tcl,
buffer_channel_crossings). r38 ran that stage on r36's routed top and signed
off electrical, slack and clocks::

    Channel: 44 wires across the west column buffered at its channel's spine end
    Channel: 19 wires across the east column buffered at its channel's spine end
    Repair: 433 cells added or resized
    Detailed route: 0 violations

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row tce_top:electrical:slew/*: remove the row
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed

The worst slew was 303.2 ps at SS, at channel_west_19/A. Its driver is
scan_in[29]'s buffer in the scan strip, 36 um south of the channel, so that
wire runs up the strip and through the channel. A second buffer at the
channel's strip end now splits such runs as well, wherever the far side has
rows at that end, which is the scan strip (commit 2cfcc94). On r36's route
the stage then placed 101 buffers (44 and 38 at the western channel, 19 at
the eastern one) with no slew or capacitance miss in its estimate.
Setup was +32.4 ps and hold +16.8 ps at FF in r38.

r39: make signoff of 2cfcc94
----------------------------

r39 is ``make signoff`` of commit 2cfcc94 in r37's build folder. Commit
2cfcc94 changes only the route repair's script, so make took both slices,
their views and the top's stages up to global routing from r37 as they
were. The top's detailed route was made by ``make route-tce_top`` in that
folder before the run. It is not a run from a clean checkout.

The route repair placed 101 channel buffers and routed the top with no
violation::

    Channel: 44 wires across the west column buffered at its channel's spine end, 38 of them at its far end too
    Channel: 19 wires across the east column buffered at its channel's spine end, 0 of them at its far end too
    Repair: 523 cells added or resized
    Detailed route: 0 violations

Every sign-off check of both tops passed but one item, the pending row of
the old slew miss, which sign-off fails once nothing fails under it::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row tce_top:electrical:slew/*: remove the row
    SIGNOFF FAIL tce_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL tce_top_final (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, faults, record

The worst slew was 285.3 ps at SS in the base top (_33921_/Y, a data net
in the spine) and 312.8 ps in the final one (_22497_/Y). The rows were
removed (commit 0c1fc07), and ``signoff run --only electrical`` on r39's
build then passed both tops, 13 of 13 items each. A full sign-off of both
tops on the same build, with signoff/pending empty, then gave::

    SIGNOFF PASS tce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS tce_top_final: 30 passed; not applicable: lock, antenna, rebuilt, faults

Both slices signed off as in r37. Every project check passed on both
revisions with its bad input failing as it must: scan shift, the
four-state reset check, SLVT share, utilization, channels, slice pins,
IR sums, flat timing, the hand-off, the identity check against release 1.0,
and the throughput of the final revision's programming sequence (16.68
cycles per pixel and pass, 68,336 cycles, the first ``make
throughput-sequence`` in a ``make signoff``). The driver's summary, after 5,872 s::

    STEP FAIL top-signoff (exit 1, 1707 s)
    STEP FAIL top-final-signoff (exit 1, 1739 s)
    36 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r39
   * - worst data slew at SS, base top
     - 344.1 ps (wire4743/A)
     - 285.3 ps (_33921_/Y)
   * - worst data slew at SS, final top
     - 344.1 ps (wire4743/A)
     - 312.8 ps (_22497_/Y)
   * - top setup at SS, hold at FF
     - +31.4 ps, +16.1 ps
     - +30.4 ps, +17.9 ps
   * - flat timing, base: setup at SS, hold at FF
     - +31.4 ps, +2.7 ps
     - +30.4 ps, +2.8 ps
   * - flat timing, final: setup at SS, hold at FF
     - +13.1 ps, +5.9 ps
     - +13.1 ps, +6.0 ps
   * - top clock-pin slew at TT
     - 32.4 ps
     - 31.4 ps
   * - top IR drop, VDD / VSS (estimate)
     - 1.260% / 0.876%
     - 1.269% / 0.876%
   * - summed IR drop, base, VDD / VSS (estimate)
     - 2.16% / 1.76%
     - 2.17% / 1.76%
   * - top placed cells
     - 35,249
     - 35,328
   * - top wire length
     - 332,164 um
     - 333,735 um

Slews at the slices' pins
-------------------------

A slice's timing view gives its input pins no transition limit, so
sign-off does not judge the slew at them. In r34 the wires that reach the
eastern slices' scan inputs round the die's east edge, where no rows lie,
read up to 1,467 ps at SS (u_slice1/scan_in[6]), from an OpenSTA report of
r34's sign-off extraction with a lowered limit. Shift runs at 100 MHz, and
the flat timing, which reads the slices' own netlists and so sees these
edges, passes, but the edges are slow. In r39 the channel buffers drive
those wires from the eastern channel's spine end, and the worst of them
read 393.0 ps at SS (u_slice1/scan_in[7]) in the same report on the route
repair's own extraction of r39's top. No limit applies to these pins, and
this figure is not a sign-off result.
