r13: clock and data slew
========================

r09 failed the clock-pin slew limit at the top (77.3 ps at TT at 15
interleaver registers, limit 60 ps) and the data slew limit at one top pin
(365 ps at wire10425/A, limit 320 ps). The slice passed with 56.0 ps of
clock slew, after an ECO that gave its SRAMs clock buffers by hand.

Causes
------

In r09's top the leaf buffer clkbuf_4_11__f of capture_clk drove 13
captured registers from 76 um away (at 167.0, 133.7 um, the registers
around 127.5, 163 um): the tree builder had left the buffer at its
topology point. The SRAMs' 25 fF clock pins hung on register leaves slowed
those leaves' edges in both levels.

The data slew misses are scan port wires of the top. The last flop of a top
chain sits in the spine, its scan_out pin on the west edge, and the wire
between them crosses a western slice, over which no buffer can be placed.
In r10's top at global route::

    wire4407/A                            320.00  330.99  -10.99 (VIOLATED)
    wire4415/A                            320.00  324.81   -4.81 (VIOLATED)

wire4405 of the earlier attempt of this session was driven by a BUFx16f
116 um away, at the spine's north end, over u_slice0.

Fixes
-----

- Each SRAM has a clock buffer of its own from the clock tree stage (r10),
  so no register leaf carries an SRAM pin, and the slice's hand-placed ECO
  buffers are gone.
- After the tree is built, a leaf buffer further than 20 um from the centre
  of its registers is moved there before legalization (37 moved at the top,
  5 in the slice), and a leaf whose registers still see more than 55 ps at
  SS in the placement estimate gets BUFx16f (4 at the top, all capture_clk
  leaves at 65 to 89 ps, none in the slice). These were the route repair
  stage's job in r09.
- The slice's ECO stage repairs slew on the routed wires (repair_design
  with a 20 ps margin). The routed slice had 23 pins over the limit
  (worst 343 ps at place1365/A), which the global route's estimate had not
  shown.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - slice clock-pin slew at TT (sign-off)
     - 56.0 ps
     - 17.2 ps
   * - slice data slew (sign-off)
     - passes
     - 306 ps at FF, 0 pins over
   * - top clock-pin slew at TT (sign-off)
     - 77.3 ps at 15 pins
     - 57.9 ps, passes
   * - top data slew (sign-off)
     - 365 ps at 1 pin
     - 343.8 ps at 4 pins (place3896/A), routed without the repair stages

Open
----

The r10 top was routed without its route repair stages and signed off for
timing, power and IR only. The scan port wires need a
path with room for buffers: the channel between the upper and lower
western slices (7.56 um) has rows, and a buffer at each of its ends, placed
by script before the wires are repaired, would keep every unbuffered span
within the channel.
