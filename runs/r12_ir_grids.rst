r12: static IR drop at both levels
==================================

Cremona-TCE has two IR limits per rail: the slice's own drop at most 1.0%, the top grid's at most 2.0%, and
their sum at most 3%. At r09 the slice read 1.103% (VDD) and 1.068% (VSS), and the top read 3.52% (VDD, at
u_slice3) and 3.30% (VSS, at u_slice0). This record gives the cause at each level, the change to the slice's
grid, and what is still needed at the top.

Method
------

All figures below are estimates. They come from the sign-off's own analyze_power_grid set-up, re-run with
OpenROAD on copies of the routed databases (tce_slice eco.odb, tce_top final.odb). The layer resistances,
instance powers and feed points are the ones r09 used. To try a changed grid, the supply wiring was removed
and pdngen was run again from the changed script, and signal routing was left in place. Rebuilding with the
unchanged scripts reproduced r09 exactly (7.721 mV, 1.103% for the slice and 24.642 mV, 3.520% for the top,
both on VDD). To split a drop by layer, the grid netlist from write_pg_spice was solved again outside
OpenROAD, and the worst node's voltage matched analyze_power_grid to the microvolt. Each pin node of the worst
block was then traced up the branch that brings it the most current, back to a feed point, and the table
averages those paths. The SRAM power figures rest on typical-only views.

Slice
-----

The worst node is the bank SRAM u_bank1.u_low. The banks are 8.36 um wide, so the core grid's M5 straps
(0.12 um at a 5.4 um pitch) leave exactly one strap of each rail over a bank's 44 M4 supply pins. That strap
and its single V4 array per pin carry the whole 11 mA of the bank. The drop builds up locally at the bank,
not on the way from the feed points.

========== ================= ================
Element    r09 (mV, %)       changed (mV, %)
========== ================= ================
M6         1.299 (0.186)     0.834 (0.119)
V5         1.269 (0.181)     0.486 (0.069)
M5         2.446 (0.349)     0.931 (0.133)
V4         1.501 (0.214)     0.629 (0.090)
M4 (pins)  1.206 (0.172)     0.463 (0.066)
Total      7.721 (1.103)     3.344 (0.478)
========== ================= ================

The fix gives the banks a macro grid of their own (fakeregfile_128x64). It has M5 straps of 0.12 um at a
2.7 um pitch, so each bank gets three straps of each rail in place of one, connected to the pins with V4 and
to the core grid's M6 with V5. pdngen keeps these straps to the span of the pins, so they end clear of the
M6 straps beside the halo. The weight SRAM keeps the core grid's straps. The M6 pins and the outline do not
move.

After the change the slice's worst node moves to the standard cells at (83.8, 93.7), in the channel east of
u_bank1.u_low, where the drop is in the M2 rails between the halo and the next M5 strap. That node already
read 6.16 mV (0.88%) at r09 and is not touched by this change.

The new straps lie within 0.072 um of 102 of the 807 signal segments on M5 over the banks. They take about
22 more M5 tracks out of 174 over each bank, and they take no M6 tracks.

Top
---

The worst node is u_slice3 on VDD. The analysis draws a block's whole current (126 mA for a slice) at the
middle of each of its M6 pin shapes, so all of it flows to the slice's centre line (x = 284.9 um). The VDD
bump columns stand 24.6 um to either side (x = 260.3 and 310.3 um). The VSS column lies on that line for
u_slice3, and 18 um away for u_slice0, which is why VSS is worst there. M8 is the only horizontal layer the
top has over a slice, so the lateral transport in M8 sets most of the drop.

========== ============ ============= ======
Element    mV           % of 0.7 V    Share
========== ============ ============= ======
M9         1.419        0.203         5.8%
V8         0.236        0.034         1.0%
M8         13.976       1.997         56.7%
V7         0.397        0.057         1.6%
M7         2.933        0.419         11.9%
V6         1.742        0.249         7.1%
M6 (pins)  3.932        0.562         16.0%
Total      24.642       3.520
========== ============ ============= ======

The grid variants above leave the block model as it was: the slice's M6
supply pins were whole straps, so the analysis drew each slice's current
at the middle of each strap, on the slice's centre line. In the layout the
current enters where the top's M7 straps cross those pins, spread over the
slice. The slice's pins are therefore now given as shapes one feed pitch
long (738 per rail, each holding one crossing of the top's M7 straps, with
its ends in the gap between two strap pairs so that mirrored copies land in
them too), the M7 straps over the slices are twice as dense (2.688 um per
rail) and M8 is 1.8 um wide at 1.0 um spacing. The slice's own analysis is
fed at the same 738 points per rail (signoff/tce_slice_ir_sources.toml,
written again by scripts/ir_sources.py from this layout).

Results
-------

The slice figures of r10 are sign-off's, on the layout built with the
changed grid and fed at the 738 points per rail that scripts/ir_sources.py
wrote from the r10 top's placement:

.. code-block:: text

   drop/VDD pass 0.89829 % (at most 1), 6.29 mV at clkbuf_macro_u_bank3_u_low_u_macro (83.862, 2.97)
   drop/VSS pass 0.88071 % (at most 1), 6.17 mV at clkbuf_macro_u_bank3_u_low_u_macro (83.862, 3.24)

=============== ============== ============== ==============
Figure          r09            estimate       r10 sign-off
=============== ============== ============== ==============
Slice VDD       1.103%         0.884%         0.898%
Slice VSS       1.068%         0.845%         0.881%
Top VDD         3.520%         2.954%         1.206%
Top VSS         3.30%          2.824%         0.850%
=============== ============== ============== ==============

The r10 top's figures are sign-off's, from a run of its timing, power and
IR checks on the routed top (both rails pass the 2.0% share, and
check-ir-sum passes at 2.10% VDD and 1.73% VSS)::

   drop/VDD pass 1.2059 % (at most 2), 8.44 mV at clkbuf_macro_u_core_u_tile_buffer_u_bank2_u_macro (197.64, 2.43)
   drop/VSS pass 0.84971 % (at most 2), 5.95 mV at clkbuf_macro_u_core_u_interleaver_u_buffer0_u_macro (152.28, 136.08)

Before it, an estimate was made with the sign-off's
own analysis (layer resistances, bump boxes, the slices' 738 pin shapes per
rail) re-run in OpenROAD on the r10 top's global-route database, with r09's
instance powers (slices and SRAMs by name, 17,192 renamed top cells at the
mean power of their master, 401.5 mW in all). The same script reproduced
r09's voltage files byte for byte. The worst points are now two SRAM clock
buffers of the top, about half of it on their M2 rails (VDD at
clkbuf_macro_u_core_u_tile_buffer_u_bank2_u_macro, VSS at
clkbuf_macro_u_core_u_interleaver_u_buffer0_u_macro). With the top cells'
power spread evenly instead, the worst is the interleaver SRAMs at 0.61%
and 0.63%. The path from a bump to the worst slice's pins now reads:

========== ======================== ========================
Element    u_slice2 VDD (mV)        u_slice1 VSS (mV)
========== ======================== ========================
M9         0.530                    0.520
V8         0.094                    0.099
M8         0.625                    0.572
V7         0.029                    0.027
M7         0.248                    0.255
V6         0.080                    0.069
M6 (pins)  0.143                    0.117
Total      1.752 (0.250%)           1.660 (0.237%)
========== ======================== ========================

M8 carried 14.0 mV of r09's path and carries 0.6 mV in the estimate. The
estimate (1.018% and 0.784%) read lower than sign-off, which takes the
power from the routed top's own workload run.

The estimate column is the grid variant alone on the r09 layouts, before
the slice's pins were split. The slice's worst point is now the clock
buffer of bank 3's low SRAM in the standard cells beside it, not the SRAM.

Not checked
-----------

- The estimates were made before the slice was routed again; r10's slice was routed with the bank straps,
  and its sign-off passed DRC, LVS and routing.
- The top's figures rest on r09's power and on a database before detailed routing; sign-off takes both
  from the finished layout.
