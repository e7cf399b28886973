r10: SRAM clock lead and hold buffers
=====================================

r09's slice held 5,289 hold buffers (BUFx2 named hold*) among 28,770
instances, and the top 6,000 among 29,246, against the plan's 27,000 and
16,000. The slice ended at 61.4% utilization of its core less macros
against 55.1%. Each buffer of the slice's r09 netlist was traced forward
through combinational cells to the registers and SRAM pins it feeds
(counts of buffers by what they reach)::

    1496 SDFH_D + sram_wdata_in     accumulate sum: bank write data and bypass register
     953 SDFH_D
     793 sram_wd_in                 weight SRAM write data
     650 sram_wdata_in
     572 SDFH_SI + sram_wd_in
     387 SDFH_SI
     216 several
     110 SDFH_D + SDFH_SI
      93 sram_waddr_in, sram_raddr_in, sram_ren_in (alone or with SDFH_D)

About 3,600 of the 5,289 reach an SRAM input.

Cause
-----

The clock tree step took the SRAM clock pins off the tree and hung them
on the nearest register leaf. The SRAMs' typical-only views ask 50 ps of
hold (55 ps with the derate) at every corner, and with a 25 fF clock pin
at the end of a leaf they were clocked 10 to 70 ps after their registers
(r09 tree stage: registers 326 to 377 ps at SS, SRAM pins 355 to 413 ps).
The slice's worst setup path in r09 (u_bank2.memory_c7 to
u_bank2.u_high.u_macro/wdata_in[49], +2.3 ps) carried four of these
buffers, about 130 ps at SS.

Fix
---

The clock tree step now gives each SRAM a buffer of its own at its clock
pins and climbs the register tree from the nearest leaf, one buffer at a
time, until the SRAM leads the registers that drive its inputs (found by
get_fanin from its input pins) by the bounds of its master, at FF after
legalization (doc/specification.rst, "Clocks and crossings"). The first
version measured against the nearest leaf and before legalization. On the
final slice that read the weight SRAM 30 ps ahead while its drivers, the
weight staging registers behind u_weight_gate, were clocked 72 ps before it
(65 ps of it wire from the legalized buffer), and 1,053 hold buffers
crowded the corner between the weight SRAM and bank 0, where the global
route overflowed in 67 gcells. Measured against the drivers, the banks
took 34 ps where the tree allowed nothing nearer 25 ps, and the tree stage
read -205.5 ps of setup at SS before repair, so the banks' bounds became
5 to 25 ps (target 15).

The base slice of this session was built with the first version (lead over
the nearest register leaf at 10 to 40 ps, target 25). Its tree stage::

    Clock tree: clkbuf_macro_u_bank1_u_low_u_macro fed from clknet_2_3_0_core_clk_regs, 27.2 ps ahead of its leaf's registers at FF (tried -11.3, 11.3, 27.2)
    Clock tree: clkbuf_macro_u_weights_u_macro fed from clknet_2_1_0_core_clk_regs, 30.0 ps ahead of its leaf's registers at FF (tried -5.4, 14.0, 30.0)

Results
-------

Slice, r09 against this session's base slice (run r10, working build at
commit fc4d205 for the slice's stages through the detailed route, with the
ECO stage of the later commit that repairs on the routed wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - hold buffers
     - 5,289
     - 4,208
   * - reaching bank write data
     - 2,146
     - 738
   * - reaching the weight SRAM's write data
     - 1,365
     - 1,689
   * - reaching flip-flops only (D, SI)
     - 1,450
     - 1,668
   * - placed cells (sign-off's figure)
     - 28,770
     - 27,716
   * - utilization, plan's figure (check-utilization)
     - 61.4%
     - 60.3%
   * - utilization, sign-off's utilisation_pct
     - 75.6%
     - 74.9%

The bank write data lost two thirds of its buffers. The weight SRAM's rose,
because the nearest leaf was the wrong reference for it, which is what the
second version corrects. On the final slice, whose tree stage ran the
second version, the hold buffers that the tree stage inserted fell from
2,575 to 288 with the 25 ps target for every SRAM, but the setup repair
that followed grew the cells by more (63.3% to 63.6% of the core less
macros), and with the banks' 15 ps target the stage inserted 2,636. The
tree's levels are 15 to 35 ps apart at FF, too coarse to set a lead of
15 ps on a bank, and a feed on the root net of the register tree adds skew
to the whole tree.

Still open
----------

The plan's 55.1% is not met (60.3%). The lead removed about 1,100 buffers,
which is 1.1 points of utilization. The rest of the gap is the hold
buffers that remain (4,208, about 4.6 points) and the flip-flop hold
buffers, which come from the tree's skew (54 ps at FF between the
earliest and latest register) rather than from the SRAMs. A finer lead, from
a delay cell in each SRAM's own branch instead of a whole tree level, and a
tree with less skew are the next steps. Not run: the second version on the
base slice, and a sign-off of the final slice.
