r09: make signoff with the project's checks
===========================================

``make signoff`` ran on a clean checkout of commit b6f393f with an empty
build folder. Before its top step started, the checkout was moved to
fc44778, which changes only the top's shift SDC. The slice step rebuilt the
slice to its ECO layout and views (5840 s) and signed it off. The top step
reached the detailed route, where it was stopped for time: the new route
repair stages re-route the whole top, about 30 to 70 minutes each, which
would have taken the run past the session.

The top's results come from the working build folder, which also started
empty this session. Its slice is the same as the clean run's (same stage
inputs, identical Liberty views). Its top was built with the RTL of
ea67d95, the flow of 57fe2f6 through the detailed route and the shift SDC
of fc44778 in the repair stage and sign-off. The repair_shift stage ran to
the end (110 cells, 0 routing violations) and then failed on its last line,
because its script was edited while it ran, and make deleted its database.
The final layout was then made from the detailed route, without the repair
stages, by the finishing stage alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - r08
     - r09
   * - slice sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL, 25 passed; ir 1.103% VDD, 1.068% VSS
   * - top sign-off
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF FAIL, 23 passed; rtl, ir, slack, clocks, electrical, levels
   * - top setup (func, SS)
     - +8.0 ps
     - +3.7 ps
   * - top hold (FF)
     - -3.3 ps (7 endpoints)
     - -5.1 ps (11 endpoints)
   * - shift hold (SS)
     - -274.5 ps at scan_in[32]
     - -1.4 ps (the same path as the functional miss)
   * - top data slew
     - 341 ps at 4 pins
     - 365 ps at 1 pin
   * - top clock-pin slew (TT)
     - 73.1 ps at 7 pins
     - 77.3 ps at 15 pins
   * - RTL comparison
     - 812 registers
     - 660 registers, all behind one
   * - top IR drop
     - 3.52% VDD, 3.30% VSS
     - 3.52% VDD, 3.30% VSS
   * - scan shift, 40 chains
     - not run
     - pass, 19,677 scan flops
   * - flat timing
     - not run
     - FAIL: func hold -6.1 ps at FF (18 endpoints), -3.1 ps at SS
   * - SLVT, channels, slice pins
     - not run
     - pass (10.9%, 7.56 um)
   * - utilization, slice end
     - not run
     - FAIL: 61.4% against 55.1%
   * - IR drop summed over both levels
     - not run
     - FAIL: 4.62% VDD, 4.37% VSS against 3% (estimate)

Causes and fixes
----------------

The slice's IR analysis is now fed at the 378 points per rail where the
top's M7 straps land on its M6 pins, instead of along whole pins, so its
drop rose from 0.96% to 1.10%. The worst point is the bank 1 low SRAM,
whose M4 supply pins reach M6 through the core grid's 0.12 um M5 straps.

The shift hold miss of r08 came from the fab_clk budget that every top
chain's pins carried. Chain 32 shifts on core_clk, so the check ran from
the fab_clk tree's mean arrival to a core_clk flop about 300 ps later. The
SDC now gives chains 32 to 37 core_clk alone and 38 and 39 fab_clk alone
(fc44778), and the miss is gone. Note that the flow's OpenSTA sessions
leave 4,368 endpoints untimed in shift mode (the compaction unit's flops
behind its clock gate among them), while sign-off times them. This was seen
and not explained.

The RTL comparison now fails only through u_core.u_decoder.beat_final[0]:

.. code-block:: text

   fail registers: 660 of 5889 registers' next states differ from the RTL
   note: 1 registers of the RTL have no partner: u_core.u_decoder.beat_final[0]

Every load writes 1 into that bit and the register has no reset, so
synthesis made it a constant. A run with the register listed as retimed
passed, but left 669 compare points to random cycles, 399 of which never
changed, so the RTL now implies the bit instead (0ed0ccb). That change has
not been through a top layout.

Flat timing found the top's hold misses at the scan inputs of
weight_data_q and at four interleaver SRAM write-data pins, which sign-off
of the top alone, with the slice as a timing view, shows only in part. Its
func setup worst slack at SS (+2.3 ps) is the slice's own. Its first runs
gave identical slacks at SS and FF, because the flow settings that it
sources loop over the corners with a variable of the same name, and it
timed the ports against ideal clocks; both were fixed and the results above
are from the fixed script. In shift mode it passes (hold +6.6 ps at FF),
while sign-off fails the shift hold at the same scan input as in the
functional mode, so its shift figures miss at least that path. This is
listed as a weakness of the script.

Layouts: runs/tce_slice_final.png (the slice's ECO layout) and
runs/tce_top_final.png (the top's final layout of this run).

Not run
-------

The functional route repair stage, and sign-off of a top layout with the
RTL of 0ed0ccb. The project's checks were run by their make targets on the
working build after the sign-off runs, not by the stopped ``make signoff``.
