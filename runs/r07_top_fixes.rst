r07: top back-end fixes, judged at global route
===============================================

The top's first sign-off (r06) failed on shift-mode timing, hold, slew,
clock slew and the RTL comparison. This run took the top from synthesis to
global route again with the slice's ECO views, to judge the flow's fixes
before the full rebuild. The RTL was that of r06 (commit 13b5fc9), so the
RTL comparison was not judged here.

Causes and fixes
----------------

The interleaver's two SRAMs had been hung on one register leaf
(clknet_leaf_108), whose 26 registers then saw a 121.7 ps clock edge at TT
against the 60 ps limit. The tree stage now gives every SRAM clock pin a
BUFx12 of its own beside the pin, fed from the net that feeds the nearest
leaf buffer, so the macro is clocked at the depth of that leaf's registers::

  Clock tree: u_core.u_interleaver.u_buffer0.u_macro/clk on its own clkbuf_macro_u_core_u_interleaver_u_buffer0_u_macro, fed from clknet_5_29_0_core_clk_regs
  Clock tree: u_core.u_interleaver.u_buffer1.u_macro/clk on its own clkbuf_macro_u_core_u_interleaver_u_buffer1_u_macro, fed from clknet_5_29_0_core_clk_regs

Shift-mode hold had never been repaired, because every back-end session
holds the functional constraints, which cut the hold checks from scan_in.
OpenSTA adds one SDC to another, so reading the shift SDC in the same
session mixed both modes (the first attempt reported a shift setup of
-3 ns that sign-off would never see). A stage of its own (cts_shift) now
loads the tree with the shift constraints alone and repairs hold there.

The shift SDC had kept the functional FIFO-word bound of 1886 ps, which
also caught the words' paths into scan_out, whose output budget is 3 ns on
both 10 ns clocks (-1.51 ns in r06). The bound is gone from the shift
mode, where no register samples a stored word.

The output FIFO's read select (115 loads on one BUFx10) met the slew limit
on the global route and missed it by 50 ps on the extracted wires. The
global-route stage now repairs slew 20% below the limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - r06
     - r07
   * - shift hold, before repair
     - -294 ps (sign-off)
     - -294.1 ps (SS), -171.2 ps (FF)
   * - shift hold, after the cts_shift stage
     - not repaired
     - +43.0 ps (SS), +19.9 ps (FF)
   * - func setup / hold after the tree
     - -
     - +22.0 / +13.2 ps
   * - func setup / hold at global route
     - -
     - -73.2 / +10.6 ps (FF hold +10.0 ps)
   * - core_clk register arrival spread after the tree
     - -
     - 77.4 ps (SS), 68.8 ps (FF)

At global route, the only setup misses were four paths from the eastern
slices' scan_out pins to the top's scan_out ports in the functional mode
(-73.2 ps on scan_out[10]), where the functional SDC bounded the scan ports
at one core_clk period although they carry no data. Those wires cross the
die to the west edge. The bound is now two periods, with the reason beside
it in the SDC. The run was stopped at global route. Detailed routing,
extraction and sign-off follow in the full rebuild.
