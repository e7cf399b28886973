Specification
=============

Cremona-TCE computes stride-2 transposed convolutions for the camera NPU.
Activations and weights are signed INT8, partial sums are INT32, and results
leave as INT8 in raster order. The engine is built in ASAP7 at 1.06 GHz
(core_clk 943 ps) as a top level, tce_top, that holds four hardened copies of
one phase slice, tce_slice. The whole engine has about 124,000 instances
(27,000 in each slice and 16,000 of the top's own) and 42 SRAM macros. The
ports, packets, arithmetic, slice timing and ordering rules are given in
*Interface*, and this page does not repeat them. Sizes are given for
OUTPUT_CHANNELS = 4, the value that is built.

Design
------

Stride phases and slices
~~~~~~~~~~~~~~~~~~~~~~~~

Split by the parity of the output position, a stride-2 transposed
convolution becomes four ordinary convolutions, one for each stride phase
(p, q), each with a subkernel of every second tap (see *Interface*, "Stride
phases"). Each slice computes one phase, so the inserted zeros are never
computed. A channel pair whose two activations are zero is never issued
either.

All four slices receive the same channel pair in the same cycle. Each
multiplies the pair against its own subkernel for four output channels and
adds the products into its own accumulator banks. The phase map of the layer
configuration says which phase each slice computes.

Pass-major operation and stripes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layer is processed in passes of four output channels. For each pass the
host writes the pass's weights into each slice and then streams the whole
input once. The input is sent in vertical stripes of at most 129 - T columns,
row by row, and neighbouring stripes overlap by T - 1 columns (see
*Interface*, "Stripes"). The stripe limit comes from the banks and the
interleaver buffer (see Memories). While one pass runs, the next pass's
weights are written into the other weight page.

Data flow
~~~~~~~~~

A packet enters on s_axis in the fab_clk domain and crosses into the core_clk
domain through the input FIFO. The configuration decoder reads its header
and checks it. Pixel rows go into the tile buffer, which holds the row being
written and the row being read. The compaction unit reads the complete row
one pixel at a time and emits one nonzero channel pair per cycle, with its
coordinates and pair index. The phase scheduler issues each pair to the four
slices, once for each tap group, and sends them drain commands for every
phase row that is complete. Each slice returns four INT8 results per drain
command. The output interleaver puts the four phases of a phase row back in
raster order and sends the row pair through the output FIFO to m_axis.

Throughput
~~~~~~~~~~

The scheduler issues one tap group of one pair per cycle. A 64-channel
pixel has 32 pairs, so with half of them zero it takes 16 cycles per pass.
The throughput limit is 16.8 core cycles per pixel and pass, which is 16 plus
5% for weight loads, pipeline fill and the first row's latency. It is
measured from the transfer of the configuration beat to sb_done on the
workload layer (32 x 32 pixels, 64 input channels, a 4 x 4 kernel, 4
passes), for which the limit and the expected overhead are::

    limit       16.8 x 1024 pixels x 4 passes          = 68,813 cycles
    compute     16 x 1024 x 4                          = 65,536 cycles
    allowance   68,813 - 65,536                        =  3,277 cycles
    start       (1 + 4 x 65 + 129) beats x 1250 ps     ~    517 cycles
    first sends 4 slices x 64 halves                   =    256 cycles
    weights     3 later passes x 4 slices x 64 halves  =    768 cycles
    row ends    32 rows x 4 passes x 1                 ~    128 cycles
    tail        drain and send of the last 2 row pairs ~    225 cycles
    expected    about 1,900 cycles, or 2.9%            ~ 16.46 per pixel

The start is the configuration beat, the first pass's four weight packets
of 65 beats and the first row of 129 beats, which arrive on fab_clk before
the first pair can issue. A weight packet is sent to the slices only after
its last beat, so the first pass's packets add their half-words to the
start. Every weight half-word takes one issue cycle. The input stream is not
the limit, because a pixel's four beats take 4 x 1250 ps = 5.0 ns against
16 x 943 ps = 15.1 ns of issue. The measured figure is given in runs/.

Hierarchy
---------

The flow finds units and macros by these instance names.

================================  ====================  ========  ==========================================
Instance                          Module                Clock     Function
================================  ====================  ========  ==========================================
u_link_core, u_link_fab           tce_link              own       reset sequencing of each domain
u_input_fifo                      tce_async_fifo        both      fab_clk to core_clk, 8 x 129 bits
                                                                  (data, tlast)
u_output_fifo                     tce_async_fifo        both      core_clk to fab_clk, 8 x 130 bits
                                                                  (data, tlast, layer end)
u_sideband                        tce_sideband          core_clk  done and error pending bits, sb_done,
                                                                  sb_irq
u_core                            tce_core              core_clk  the top's engine logic
u_core/u_decoder                  tce_decoder           core_clk  configuration decoder
u_core/u_tile_buffer              tce_tile_buffer       core_clk  input tile buffer, u_bank0 to u_bank3
u_core/u_compaction               tce_compaction        core_clk  zero-pair compaction
u_core/u_scheduler                tce_scheduler         core_clk  issue, tap groups, row slots, drains
u_core/u_interleaver              tce_interleaver       core_clk  output interleaver, u_buffer0, u_buffer1
u_slice0 to u_slice3              tce_slice             core_clk  phase slices, hardened
u_slicek/u_weights                tce_sram_weights      core_clk  weight memory
u_slicek/u_bank0 to u_bank3       tce_accumulator_bank  core_clk  accumulator banks, u_low and u_high each
================================  ====================  ========  ==========================================

Every SRAM macro is instantiated as u_macro inside its wrapper. Clock gates,
synchronizers and reset synchronizers are instantiated only through
tce_clock_gate, tce_sync and tce_reset_sync.

Top units
---------

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

The decoder reads each packet's header, checks every field and the beat
count against tlast, and rejects a packet as *Interface*, "Packet errors"
describes. A rejected packet is discarded through its tlast and raises a
one-cycle packet_error pulse to the sideband unit. A layer configuration
also writes the output shift into slice register 0 of every slice.

A weight packet is written into the free row of the tile buffer, as a row
is, and its words are sent to the slices only after its tlast has been
checked. A rejected weight packet therefore writes no word. The decoder then
reads the packet back one half-word at a time, in cycles without a
compaction read, and each half-word reaches the scheduler two cycles after
its read. The decoder takes no new packet until the last half-word has been
sent.

The decoder holds a request whose resource is still in use by earlier work.
A slice register write waits until every phase row that earlier rows have
completed has drained from the slices, so that a new shift (or, in the final
revision, a new bias or RELU setting) never applies to rows sent before it.
A phase row counts as drained only when the result of its last drain
command has left the slice, because the drain reads its registers up to
cycle 9. A layer configuration waits until all earlier output has left the
interleaver. A weight word waits while an earlier row still reads the page
it writes. Packets are decoded in order, so everything behind a held request
waits with it. These rules are the ones of *Interface*, "Ordering".

Tile buffer
~~~~~~~~~~~

The tile buffer has four fakeram_256x128 macros. Beat m of a pixel (input
channels 16m to 16m + 15) goes to macro m, so one address of the four macros
holds one 512-bit pixel. Addresses 0 to 127 hold one row and 128 to 255 the
other, at the stripe-local column j - c0. One row is written from the stream
while the compaction unit reads the other. A row is read only when it is
complete and written only when its reader has finished. A weight packet
borrows the row being written and leaves it free. The macros have one port
each, so a cycle in which the compaction unit reads a pixel carries no write
and no weight read, and the stream beat waits in the input FIFO.

Compaction
~~~~~~~~~~

The compaction unit reads one pixel at a time into a register and emits its
nonzero pairs, one per cycle, with the row, stripe-local column and pair
index. It reads the next pixel while the last pair of the current one is
emitted, so a pixel boundary costs no cycle, and it skips a pixel whose
pairs are all zero. After every input row it sends an end-of-row marker,
even for a row with no pair, so the completion of a phase row never depends
on a pair arriving.

Phase scheduler
~~~~~~~~~~~~~~~

In every cycle the scheduler drives the slices' ports with one of an issue,
a weight half-word, a slice register write, or nothing, and it can add a
drain command. Every slice input is registered in tce_core. All four slices
get the same command, except the tap mask, which follows each slice's phase,
and the writes that a slice mask selects.

*Tap groups.* A kernel of 2 to 4 taps a side is issued as one tap group, and
a kernel of 5 or 6 as four groups g = 0 to 3, one issue each (see
*Interface*, "Stride phases"). For each slice the scheduler computes the tap
mask from that slice's phase (p, q). Class (sr, tc) is present in group
g = 2 gy + gx when s = sr + 2 gy < S_p and t = tc + 2 gx < T_q. The weight
address is 32 x page + pair for one group and 4 x pair + g for four groups.

*Bank reads.* pair_read is high on the first issue of each pixel, and on
every issue of a kernel with four tap groups. With one tap group the later
issues of a pixel update the same words as the issue before them, so they
take the slice's bypass instead of a read.

*Row slots.* Phase row a lives in row slot a mod 4 of every slice. Input row
i adds to phase rows i to i + S - 1, with S = ceil(K / 2). The scheduler
starts row i only when every slot that it opens for the first time has been
drained, across stripes and passes too. Four slots are enough because a
kernel of 5 or 6 taps opens three phase rows at a time and the fourth can
drain meanwhile.

*Drain commands.* Phase row a is complete after the end-of-row marker of
input row a, and after the last input row of a stripe the rows H to
H + S - 2 are complete too. A drain command names one phase column of one
phase row and goes to all four slices. It is sent only in a cycle with no
issue or with an issue whose pair_read is low, and at most every other
cycle, because each command gives two interleaver words. A stripe drains the
phase columns from lo to hi::

    lo = 0          when c0 = 0,        else T - 1
    hi = w + T - 2  when c0 + w = W,    else w - 1

Output row 2a + p exists only when 2a + p <= 2H + K - 3. The last drain
command of a phase row has drain_last set, which frees its slot. With four
tap groups every issue reads the banks, so drains take the cycles that the
slot wait leaves free, about 2 (w + T - 1) per row.

Output interleaver
~~~~~~~~~~~~~~~~~~

The interleaver has two fakeram_256x64 buffers. Phase row a uses buffer
a mod 2, which then holds output rows 2a and 2a + 1 of the stripe. A drain
of stripe-local phase column b returns slice k's four results for phase
(p, q), which is output pixel (2a + p, 2 (c0 + b) + q). Both pixels of one p
form one 64-bit word at address {p, b}, pixel q = 1 in the upper half, so a
drain command writes two words. The drain of a phase row waits until its
buffer has been sent. The interleaver then reads two words a beat, sends each
output row as one packet, and drops the q = 1 pixel of the last word when
output column 2W + K - 2 does not exist (K odd, right edge). The beat that
ends a layer carries the layer-end flag into the output FIFO.

Sideband
~~~~~~~~

u_sideband keeps the done and error pending bits. sb_done pulses once the
output FIFO's read pointer, synchronized back to core_clk, has passed the
entry marked as the layer's end. An acknowledge clears the done bit first,
and sb_irq goes low for one cycle between two pending events (see
*Interface*, "Sideband").

Phase slice
-----------

Pipeline
~~~~~~~~

The slice never stalls, and the scheduler decides everything it does.

=====  ===========================================  ===============================
Cycle  Issue                                        Drain
=====  ===========================================  ===============================
1      port register                                port register
2      weight SRAM read
3      weight and activation registers beside the
       multiplier groups
4      partial products and compression
5      final add, sum of the two channel products
6      collision resolver, steering to banks, bank  bank read, with no issue or an
       read                                         issue whose pair_read is low
7      accumulate and bank write                    select read data, bypass or zero
8                                                   register (bias add in the final
                                                    revision)
9                                                   shift (with rounding and ReLU
                                                    in the final revision) and
                                                    saturate into the output
                                                    register
10                                                  result on result_data
=====  ===========================================  ===============================

The 32 multipliers cover two channels, four taps and four output channels.
Cycle 5 adds the two channel products of each tap and output channel, which
gives 16 tap sums. The 256-bit weight word fans out to the 32 multipliers in
cycle 3 from registers placed beside each multiplier group. The scheduler
times its drains and row slots from the bank write in cycle 7, so the slice
must hold that bound for every issue. The RTL asserts that every issue writes its banks in
cycle 7 and that no bank is written twice in one cycle.

Collision resolver
~~~~~~~~~~~~~~~~~~

The taps of one class land in one bank, so the four classes of an issue
never collide. The collision resolver takes the tap group and tap mask of the
issue and steers each present class to bank 2 ((i + s) mod 2) + ((j + t)
mod 2) at its word address (see *Interface*, "Slice timing"). A class with
its mask bit clear writes nothing. Because the scheduler serializes the
groups, a resolver never has more than one tap for a bank.

Accumulator banks
~~~~~~~~~~~~~~~~~

Each bank is a pair of fakeregfile_128x64 macros. u_low holds output
channels 0 and 1 and u_high channels 2 and 3 of a 128-bit word. A bank holds
the two row slots of its row parity, 64 words each. The read data, the
bypass register, the valid bits and the adder of a bank sit in the channel
between its two macros.

In cycle 7 each bank chooses its addend in this order:

- zero, when the word's valid bit is clear;
- the bank's last written sum, when the address equals that of the bank's
  last write (a read and a write of one address at one edge return the old
  word, and an issue with pair_read low does not read);
- the read data otherwise.

The first update of a word sets its valid bit. drain_last clears the 128
valid bits of its row slot, 64 in each of the two banks of that row parity,
so every word of the slot reads as zero afterwards. Reset clears all 512
valid bits (4 banks x 128 words), so no cycle is spent clearing the macros
and their power-up contents are never used. The drain uses the same choice,
so a word that was never written drains as zero.

The accumulate step is the tightest loop of the design. Its budget at the SS
corner is::

    period less setup uncertainty   943 - 28           = 915 ps
    macro clock to output           218 x 1.1          = 240 ps
    macro write setup                                     50 ps
    select, 32-bit add and wires    915 - 240 - 50     = 625 ps

The 10% on the clock-to-output covers the SS corner, because the macro
models have a single typical corner, so this budget is an estimate. The 5%
OCV derate of sign-off takes about 30 ps of the remainder.

Drain
~~~~~

The drain reads a bank in cycle 6 in a cycle that the accumulation leaves
free, and it selects its word in cycle 7 as an accumulate does. Cycle 8 is a
register in the base revision. Cycle 9 shifts the sum right arithmetically
by OUTPUT_SHIFT and saturates it to INT8, and the result is on the pins in
cycle 10. The top adds its own input register before the interleaver.

In the final revision cycle 8 adds BIASo to the sum of output channel o,
wrapping in INT32, and registers the biased sums. Cycle 9 rounds, shifts,
saturates and clamps each of them. With v the biased sum and s the shift,
the rounded quotient is::

    r = v                                    when s = 0
    r = (v + 2**(s - 1) - 1 + v[s]) >>> s    when s is 1 to 31

where v[s] is bit s of v, the lowest bit of the quotient rounded down. The
added term carries into bit s exactly when the remainder is above one half,
or is one half and the quotient rounded down is odd. Written this way the
add needs 33 bits, because v = 2**31 - 1 with s = 31 gives r = 1. The drain
does not build that adder. Its shifter takes v with one zero bit below it,
which gives the quotient rounded down and the bit just below it (the round
bit), the bits below those are ORed into a sticky bit with the mask that the
saturation already uses, and an 8-bit increment adds one when the round bit
is set and either the sticky bit or the lowest quotient bit is set. A SAT
proof in Yosys showed the two forms equal for every 32-bit sum and every
shift. r is then saturated to INT8, and a negative result becomes zero when
RELU is set.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Organisation
     - Use
   * - u_core/u_tile_buffer/u_bank0 to u_bank3
     - fakeram_256x128
     - 4
     - 256 x 128, one port
     - 256 pixels of 64 channels, two rows of 128
   * - u_core/u_interleaver/u_buffer0, u_buffer1
     - fakeram_256x64
     - 2
     - 256 x 64, one port
     - one output row pair of a stripe each, ping-pong
   * - u_slicek/u_weights
     - fakeram7_64x256
     - 1 per slice
     - 64 x 256, one port, no write mask
     - weight words, two pages of 32 or one of 64
   * - u_slicek/u_bank0 to u_bank3, u_low and u_high
     - fakeregfile_128x64
     - 8 per slice
     - 128 x 64, one read and one write port
     - INT32 sums of two output channels, two phase rows of one parity

The top has 6 macros and each slice 9, so the engine has 6 + 4 x 9 = 42.

*Stripe limit.* A stripe of w columns with a subkernel T taps wide reaches
w + T - 1 phase columns. A bank holds 64 words of a phase row, one for every
second column, and an interleaver buffer holds 256 words, two rows of two
phases of one word per column. Both give 128 phase columns::

    bank      2 column parities x 64 words   = 128 phase columns
    buffer    256 words / (2 rows x 1 word)  = 128 phase columns
    stripe    w + T - 1 <= 128, so w <= 129 - T

This is 128 columns for a kernel of 2 taps, 127 for 3 and 4, and 126 for 5
and 6.

*Weight pages.* A weight word holds one tap group of one channel pair. With
one tap group, 32 pairs need 32 words, so the 64 words make two pages and the
next pass loads while the current one runs. With four tap groups a pair needs
four words, so the 64 words hold 64 / 4 = 16 pairs, which limits such layers
to 32 input channels and one page. The weight macro has no write mask, so the
slice assembles the two 128-bit halves and writes the word in cycle 2 of the
high half. A weight write and a read never share a cycle because the write
takes an issue cycle.

Clocks and crossings
--------------------

===============  =======  ===========  ================================================
Clock            Period   Uncertainty  Runs
                          setup, hold
===============  =======  ===========  ================================================
core_clk         943 ps   28 ps, 8 ps  everything but the stream interfaces
fab_clk          1250 ps  37 ps, 8 ps  s_axis, m_axis, the FIFOs' fab side, u_link_fab
both, in shift   10 ns    37 ps, 8 ps  scan chains
===============  =======  ===========  ================================================

The clocks are asynchronous. Two asynchronous FIFOs cross between them, one
each way, with storage in flip-flops written on the writer's clock. Each
pointer crosses in Gray code through a two-flop tce_sync.

*FIFO depth.* A pointer takes about four cycles of each clock to go round,
one to register it and up to three to synchronize it on each side. To keep
one beat a fab_clk cycle flowing, the input FIFO needs::

    4 x 1250 ps + 4 x 943 ps  = 8.8 ns  = 7 fab_clk cycles, so 8 entries

The output FIFO is written at most every other core_clk cycle, because a beat
is two interleaver words, so 8.8 ns / 1.89 ns = 5 entries would do, and it
has 8 like the input FIFO.

*Constraints.* Every Gray pointer bit has a set_max_delay of 943 ps, one
core_clk period, and a set_false_path -hold. The maximum delay bounds the
skew between the bits of a pointer, so the synchronizer captures either the
old or the new code. A hold check between asynchronous clocks has no meaning,
so it is removed on these paths alone. The link's up flags cross through
tce_sync in the same way.

*SRAM clock lead.* Every SRAM input needs 50 ps of hold after the SRAM's
clock edge at every corner, 55 ps with the 10% derate of the typical-only
views, and 63 ps with the 8 ps hold uncertainty. A register beside the SRAM
gives about 30 ps of clock-to-output at FF. Clocked at its registers'
arrival, each SRAM input would therefore need about 35 ps of delay cells at
FF, about five BUFx2 per input bit, and the delay cells sit in the setup
paths too. The clock tree step instead clocks each SRAM from a buffer of
its own, fed from the register tree one or more levels above the nearest
register leaf, so that the SRAM leads that leaf's registers by 10 to 40 ps
at FF, 25 ps where the tree's levels allow it. That leaves about 10 ps per
input to delay cells. The lead costs register-to-SRAM setup paths about
45 ps at SS and gives the same to SRAM-to-register paths, whose 218 ps
clock-to-output makes them the longer ones. Paths from an SRAM back into
itself, such as the accumulate loop from a bank's read data through the
adder to its write data, keep both ends on one clock pin and are unchanged.

*Clock leaves at the top.* A leaf buffer of the top's tree drives
registers that lie within a box of 40 um half-perimeter, and sits at their
centre. The tree builder does not cluster the registers of a gated clock
with a few hundred sinks or fewer, and it gave single leaves of the
interleaver's capture clock registers from both ends of the spine, up to
136 um apart. The clock-tree step therefore halves such a leaf along its
longer side until every part fits, and gives each part a buffer fed from
the leaf's input. With 40 um, the slowest register leaf reads about 32 ps
at SS in the placement estimate, which leaves room under the 60 ps limit
at TT for the routed wire's extra resistance.

Resets
------

Each domain has its own reset pin and its own tce_reset_sync, which asserts
at once and releases after two edges of the domain's clock. The reset
synchronizers are the only flip-flops with an asynchronous reset. Every other
flip-flop is reset synchronously, because no ASAP7 scan flip-flop has a reset
pin. What the ports do is given in *Interface*, "Resets".

u_link_core and u_link_fab keep an up flag each, sent to the other domain
through tce_sync. A domain goes down at once on its own reset, and its ports
are gated by its synchronized reset. A domain that sees its peer go down
closes its own ports on its own clock edge and then goes down, so its ports
never change between its clock edges. An m_axis beat already offered stays
offered until it is accepted. A domain resets its FIFO pointers only while
it is down and has seen the peer down, so a pointer never changes while the
other side reads it. It comes up when its own reset is released and it has
seen the peer down since it went down. A domain runs, with its ports open,
only while it is up and sees the peer up. tce_core and the slices are held
in reset whenever the core domain does not run, so a reset of either domain
drops every layer in progress and clears the valid bits and the
configuration.

The fab_clk side keeps an in-packet flag, updated by every accepted s_axis
beat and cleared only by fab_rst_n. After a reset of core_clk alone, when the
flag is set, the input beats are accepted and discarded up to and including
the next tlast, and the beat after them is decoded as a header.

Scan and clock gating
---------------------

The design has full scan with mux-D flip-flops (SDFH cells) in 40 chains.
Each slice has 8 chains on scan_in and scan_out 8k to 8k + 7, and the top
has 8 on 32 to 39. Every chain stays in one clock domain, so no lockup latch
is needed. The slices' chains are all on core_clk, and the top's are split
between core_clk and fab_clk by their flip-flop counts. In the routed
netlists of r51 each slice chain holds 431 flip-flops (450 or 451 in the
final revision), the top's six core_clk chains 824 to 834 and its two
fab_clk chains 535 and 544 (make check-scan-shift prints each chain). The
reset synchronizers are left out of the chains.

In shift mode scan_mode holds every synchronized reset inactive and opens
every clock gate, and both clocks run at 10 ns. The clock gates are ICG cells
behind tce_clock_gate, on the weight staging register, the bank pipeline of
an idle slice, the interleaver and the FIFOs. A clock gate is forced open by
scan_mode and while the logic behind it is held in reset, so that its
flip-flops see the edges that a synchronous reset needs.

Floorplan
---------

Top
~~~

The top is a central spine between two columns of slices. From north to
south the spine holds the stream interfaces and both FIFOs, the
configuration decoder and the output interleaver with its two macros, the
phase scheduler and the compaction unit at the centre, and the tile buffer's
four macros in the southern half. The slice has its pins on its east edge
in orientation N, and the four copies are placed as follows.

==========  ==========  ===========
Instance    Position    Orientation
==========  ==========  ===========
u_slice0    north-west  N
u_slice1    north-east  FN
u_slice2    south-west  FS
u_slice3    south-east  S
==========  ==========  ===========

All four slices then face the spine, and each slice pin lies at the same
distance from the scheduler in every copy, so the broadcast paths are equal.
The channel between the upper and the lower slice of a column is at most
10 um wide.

The north edge carries 269 pins (two streams of 131, three sideband pins,
two clocks and two resets) on the spine's stretch of the edge, in the fabric
router's order. West to east the router presents its 16 byte lanes, with
s_axis_tdata and m_axis_tdata of each lane side by side, the stream control
bits at the two ends, and the sideband at the east end. The flow places the
pins from the committed pin file flow/tce_top/pins.csv and never sorts them.
The 82 scan pins lie on the west edge, with a strip between the die edge and
the western slices for their wires, which cross to the spine through the
channel between the upper and the lower slice. The channels have no rows, so
a wire across one cannot be buffered on the way. Global routing keeps the
horizontal runs in both channels on M6, the horizontal signal layer with the
least resistance. The route repair puts a buffer at the channel's spine
end of each wire across a column whose pins on the spine side lie more than
20 um from that end. In the western channel a wire driven from
the scan strip also gets a buffer at the channel's scan strip end, which
drives the run through the channel, and so does a wire from the spine whose
loads in the strip lie more than 20 um from that end. The scan pins of
u_slice1 and u_slice3 face the die's east edge, and their wires reach them
through the eastern channel and the strip east of those slices, which has no
rows either. A wire into such a pin is driven from that buffer, and a scan
output of those slices drives its wire itself to it. Routing obstructions on M2, M4 and M6 close the strips along the die's
north and south edges beyond both columns, so that no wire takes the way
round a slice's outer side, and obstructions on M3 and M5 in the east strip,
open only at the slices' pins, put the vertical runs there on M7.

Slice
~~~~~

The slice has its pins and port registers along its east edge. Each bank is
a pair of fakeregfile_128x64 macros facing each other with their pins
inward, across the channel that holds the bank's accumulate logic. Two bank
pairs lie along the north edge and two along the south edge, flush with the
edge. The weight macro lies at the west edge, mirrored so that its pins face
east into the multiplier array in the middle. Tap sums flow north and south
from the array to the banks, and the drain returns east to the ports. Every
macro is placed by query, on the placement grid, with a halo.

The outline is derived from the synthesized cell area A_cells, so that the
slice starts at 51% utilization. Utilization is cell area over core area
less macro area::

    A_core = A_macro + A_cells / 0.51
    A_macro = 8 x 8.36 x 33.6 + 33.25 x 46.8 = 2,247 + 1,556 = 3,803 um2

The final revision adds about 8% of slice logic, which brings the slice to
0.51 x 1.08 = 55%. The measured A_cells and outline are given in runs/.

Sign-off reports utilisation_pct with the macros counted as cells. With f
the macros' share of the core, the two figures relate as::

    utilisation_pct = U + f (1 - U)

At U = 51% and macros at about 37% of the core this reads as 69%. The
floorplan check in CI reports both figures side by side.

Power
-----

The slice carries its supplies on M1 and M2 rails and M5 and M6 straps, with
its supply pins on M6. The macros' M4 supply pins are crossed by M5 straps
in macro grids. The top routes signals on M1 to M7 and puts its supplies on
M8 and M9 straps, joined to the slices' M6 pins and the spine's M6 straps.

For power analysis every macro adds its full-load figure.

==========================  =========  ===============  ===============
Macro                       Full load  Per slice        Top
==========================  =========  ===============  ===============
fakeregfile_128x64 (1R1W)   2 mW       8 x 2 = 16 mW
fakeram7_64x256             3 mW       3 mW
fakeram_256x128             4 mW                        4 x 4 = 16 mW
fakeram_256x64              2.5 mW                      2 x 2.5 = 5 mW
==========================  =========  ===============  ===============

The macros thus take 19 mW in each slice and 21 mW at the top, 97 mW in all.
The cells' power comes from the workload run and is given in runs/.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The slice gets 1.0% and the top's grid 2.0%. The
slice's M5 and M6 also carry signals, while the top's M8 and M9 carry power
alone and can be made as wide as 2.0% needs. The top is fed at the SoC's bump
sites, 16 um pads at a 50 um pitch for each rail, as source points on the M9
straps under each pad. Each pad then feeds 50 x 50 um2 of its rail, about
7 mW at the estimated 2.8 W/mm2 over a slice. The slice's own analysis is fed
at the top's M6-M7 vias on its M6 pins, not along the whole pins, so the two
levels' drops add without a gap. In the top's analysis each slice
instance carries its own sign-off power figure, and a missing figure fails
the run. A project script adds the two levels' drops per rail.

Size parameter
--------------

OUTPUT_CHANNELS, the output channels per slice, is 4 as built, and 3 to 6
are allowed. Throughput per output channel scales with it, because a pass
covers OUTPUT_CHANNELS channels. Another value changes these sizes:

- the bank word becomes OUTPUT_CHANNELS x 32 bits, three 64-bit macros for
  5 or 6;
- the weight word becomes OUTPUT_CHANNELS x 64 bits, more than the 256 of
  fakeram7_64x256 for 5 or 6;
- a result pixel becomes OUTPUT_CHANNELS x 8 bits, and only at 4 do two
  pixels fill a 64-bit word of a macro that has no write mask;
- a row pair needs 32 x OUTPUT_CHANNELS bits per phase column, so even
  densely packed the 16,384-bit buffer holds 512 / OUTPUT_CHANNELS phase
  columns, and the stripe limit falls to 103 - T for 5 and 86 - T for 6.
  The banks keep it at 129 - T for 3.

Any value but 4 therefore re-plans the bank and weight macros, the
interleaver's packing and the floorplan, with a review of its own, before
the RTL goes on. The trial synthesis that chose 4 is recorded in runs/.

Final revision
--------------

The final revision adds a per-channel bias, round-half-to-even on the
output shift and a per-layer ReLU clamp to each slice's drain. Cycle 8 adds
BIAS0 to BIAS3 to the sum, and cycle 9 shifts, rounds, saturates and clamps,
so the result still appears in cycle 10 (see Drain). Everything else is the
base revision's, and a stream that writes no bias and no RELU differs from
the base revision only in the rounding of the shift. The arithmetic, with a
table of rounding examples, is given in *Interface*, "Arithmetic".

Each slice holds BIAS0 to BIAS3, the INT32 biases of its four output
channels, at slice register addresses 4 to 7, and RELU at address 8. They
are written by slice register writes (type 2) like OUTPUT_SHIFT, in every
slice that the write's mask selects, so no port changes. The slices compute
the same output channels, so the host normally writes them with all four
mask bits set. Both resets clear them to zero. A layer configuration writes
OUTPUT_SHIFT but leaves BIAS0 to BIAS3 and RELU as they are, so that it
stays one register write, as in the base revision. The host therefore writes
RELU after each layer configuration (see *Integration*, "Programming
sequence"). The drain applies the steps in this order:

1. bias add, wrapping in INT32;
2. shift with round-half-to-even;
3. saturation to INT8;
4. ReLU, when RELU is set.

A large bias can therefore saturate a result, and ReLU sees the saturated
value.

A write of BIAS0 to BIAS3 or RELU is held like a write of OUTPUT_SHIFT until
every phase row that earlier rows have completed has drained (see
Configuration decoder), and *Interface*, "Ordering", gives the phase rows
that it applies to. The bias belongs to the pass's output channels, so the
host writes it before every pass, and the write waits until the previous
pass has drained. The next pass's first row is decoded only after the write,
so on the workload each later pass waits for the drain of the last phase
rows (about 150 cycles) and the fill of one row (about 171 cycles)::

    1,900 + 3 passes x 321 = 2,863 cycles, 4.4%, about 16.7 per pixel

The revision is about 8% more slice logic, placed where the drain shares the
accumulator read ports. It is an RTL patch in eco/ that make applies to a
copy of the frozen sources, and it has its own sign-off configurations with
the same limits. It keeps the base's outlines, pin positions, macro placement
and slice port budgets, and a project script confirms that both revisions'
outlines and pin lists are identical.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured by
   * - core_clk 943 ps at SS (0.63 V, 100 C), fab_clk 1250 ps, shift 10 ns,
       uncertainty, hold at SS and FF
     - signoff timing, every mode and corner, per level, and the project's
       flat timing script
   * - stream budgets 560 ps on fab_clk, sideband 470 ps on core_clk
     - signoff sdc and timing, tce_top
   * - slices route M1 to M6, the top M1 to M7, M8 and M9 power
     - signoff routing
   * - static IR drop 1.0% in the slice, 2.0% in the top
     - signoff ir, per level
   * - summed IR drop within 3% per rail
     - project script over both levels' reports
   * - 7 cycles from slice port to accumulator write, no bank written twice
     - assertions in the slice RTL, run by the testbench
   * - throughput at most 16.8 cycles per pixel and pass
     - signoff goals, from the workload run's FIGURE pixel_pass_cycles
   * - SLVT at most 32% of instances
     - project script
   * - 51% starting utilization, channels at most 10 um, pin edges and order,
       macro orientation, chains, routing layers
     - floorplan check in CI
   * - scan shift through every chain
     - project scan simulation (Verilator)
   * - no unknown control output after reset
     - project four-state simulation (Icarus)
   * - identical outlines and pin lists of both revisions
     - project script
