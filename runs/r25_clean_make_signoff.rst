r25: make signoff from a clean checkout of b496b54
==================================================

This run is ``make signoff`` on a fresh clone of commit b496b54 with an
empty build folder. It ran from 08:46 to 11:51 on this machine, 11,107 s
(3 hours 5 minutes), and ended with 31 passed, 5 failed. Against r22 it
adds two changes: a BUFx6f behind each of the slice's scan outputs, and a
second legalization in the top's global route stage after the resizer's
own legalization fails (both in b496b54).

Result
------

::

    STEP PASS slice-build (4278 s)
    STEP PASS top-build (4062 s)
    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tce_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL tce_top_final (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, faults, record
    STEP FAIL check-flat-timing (exit 2, 280 s)
    STEP FAIL check-utilization (exit 2, 5 s)
    STEP FAIL final-check-utilization (exit 2, 7 s)
    31 passed, 5 failed

Both tops failed on one item only, the pending row of their electrical
check. The slew itself passed at both tops:

::

    electrical slew/func/SS pass 0 pins over; worst wire4412/A 0.3 ns (at most 0.32)
    electrical pending/* fail nothing fails under the pending row tce_top:electrical: remove the row
    clocks slew/func/TT pass 56.881 ps (at most 60), u_core.u_interleaver.captured[73]$_DFF_P_/CLK; 0 of 5889 pins over

The rows were removed in e321721. Sign-off of both levels was then run
again on this run's build folder at that commit (see below).

The scan outputs
----------------

With the BUFx6f behind each scan output, the east slices' scan wires no
longer appear among the worst slews. The worst data slew of the top is
300 ps at wire4412/A, a buffer of the top's own repair. The slice keeps
its sign-off (setup +7.1 ps, hold +3.6 ps at FF, 27,748 cells against
27,740 in r22).

The global route stage of the top hit the resizer's legalization failure
that stopped r23, on two other buffers in the same strip, and carried on:

::

    [INFO DPL-0035]  wire15546
    [INFO DPL-0035]  wire15541
    [ERROR DPL-0036] Detailed placement failed.
    Repair: legalizing with the longer reach after DPL-0036, then repairing again
    Slack global_route ss: setup 13.0 ps (TNS 0.0), hold 30.5 ps (TNS 0.0)

Clock slew at the top
---------------------

The detailed route left the interleaver's capture leaf
clkbuf_4_0_0 at 96.0 ps at SS. The route repair split it and one more
leaf, and sign-off read 56.9 ps at TT:

::

    Clock slew repair_start: 96.0 ps at u_core.u_interleaver.captured[69]$_DFF_P_/CLK
    Clock tree: clkbuf_4_0_0_u_core.u_interleaver.capture_clk split, 2 of 5 registers to clksplit15549 at (125.1, 29.8) for 95.7 ps at u_core.u_interleaver.captured[67]$_DFF_P_/CLK
    Clock tree: clkbuf_4_4_0_u_core.u_interleaver.capture_clk split, 4 of 7 registers to clksplit15550 at (226.1, 13.6) for 63.4 ps at u_core.u_interleaver.captured[73]$_DFF_P_/CLK
    Clock slew repair: 61.9 ps at u_core.u_interleaver.captured[73]$_DFF_P_/CLK

This margin is thin. A working build of the same commit (r23's slice, a
top routed at five threads) read 59.5 ps at SS on the same leaf before
the repair, below the split limit of 62 ps, and 78.5 ps after the repair's
reroute, with the leaf's wire unchanged and its capacitance up from 15.2
to 18.3 fF. Sign-off read 75.1 ps at TT there. The capture clock's leaves
span up to 136 um with four or five registers each, so the coupling of
one reroute moves them by up to 19 ps. This is listed as a weakness. A
split limit of 50 ps was tried on that build, but the run was killed by
the kernel's out-of-memory handler next to two sign-off runs and gave no
result.

Flat timing
-----------

The base revision's flat timing missed hold in shift mode at SS:

::

    flat_timing: shift slow: hold worst slack -12.9 ps, 2 violating endpoints
    u_core.weight_data_q[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  574.25  561.38  -12.87 (VIOLATED)
    u_core.pair_act_q[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  571.54  566.50   -5.04 (VIOLATED)

Both paths start at scan_in[35]. The top's own sign-off reads +19.4 ps on
the same path. The SDC budgets the ports from the register nearest the
mean clock arrival. In the top's session that register arrives at
490.3 ps, but in the flat netlist the slices' registers pull the mean
earlier, to a register at 458.0 ps, so the scan input's data arrives
32.3 ps earlier against the same capture clock. The top's hold repair
never sees this. The final revision's flat timing passed (+22.7 ps)
because its slices' registers gave another reference.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base revision
     - final revision
   * - slice setup / hold (FF)
     - +7.1 / +3.6 ps
     - +6.1 / +8.0 ps
   * - top setup / hold (FF)
     - +8.1 / +13.2 ps
     - +8.1 / +12.8 ps
   * - flat timing, setup / hold
     - +8.1 ps / -12.9 ps (shift, SS)
     - +8.1 ps / +2.3 ps (FF)
   * - summed IR drop, VDD / VSS
     - 1.94% / 1.67%
     - 2.02% / 1.76%
   * - slice utilization, plan's figure
     - 60.3%
     - 63.9%
   * - SLVT share, whole design
     - 11.0%
     - 12.4%
   * - instances, top and four slices
     - 145,596
     - 152,896

The utilization check failed as it has since r17 (pending). Scan shift,
reset-x, SLVT, channels, slice pins, IR sum, hand-off and the revisions'
identity check passed on both revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r25
   * - top data slew at SS
     - 325.8 ps at wire15105/A
     - 300 ps at wire4412/A
   * - top clock-pin slew at TT
     - 61.76 ps, 2 pins over
     - 56.9 ps, none over
   * - top sign-off
     - FAIL (electrical, clocks)
     - FAIL (stale pending rows only)
   * - base flat timing, hold
     - +1.3 ps (FF)
     - -12.9 ps (shift, SS)
   * - run time
     - 12,747 s
     - 11,107 s

Sign-off again at e321721
-------------------------

All four configurations were signed off once more on this run's build
folder after the stale rows had been removed, the slices first, then both
tops, each with ``--record``. The layouts, netlists and views are r25's.
runs/signoff.csv holds the figures of these runs.

::

    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tce_top_final: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

This is not the clean run that the design's sign-off asks for: the
verdicts of r25 itself stand as above, and the base revision's flat
timing and both revisions' utilization check still fail.
