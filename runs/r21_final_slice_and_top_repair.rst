r21: both revisions on one build, the final slice closed, one top repair stage
==============================================================================

This working build started from an empty build folder on a new machine,
at ad09807, and took the later commits stage by stage as each was
written: 3516568 for the slices' views (the abstract change), 800ecbe for
the final slice's ECO, bc29cfe and then 77748dd for the top's repair
stage, and d5a2c5b for the final top's database. Every stage ran at its
level's pinned thread counts. It is not a ``make signoff`` run. The
layout pictures runs/tce_top_final.png and runs/tce_slice_final.png were
drawn by flow/common/image.py from this build's final.def and eco.def.

The new machine
---------------

The base slice came out of this build byte for byte as r10 and r16: its
netlist, abstract (apart from the obstruction change below) and sign-off
figures are the same, and its sign-off passed::

    SIGNOFF PASS tce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.007127 hold_slack_ns=0.003565 ...

The stages ran about twice as fast as in r16, with the two slices side by
side:

.. list-table::
   :header-rows: 1

   * - Stage
     - tce_slice (s)
     - tce_slice_final (s)
     - tce_top (s)
   * - synthesis to placement
     - 163
     - 165
     - 330
   * - clock tree (and shift hold at the top)
     - 136
     - 152
     - 356
   * - global route and its repairs
     - 1,382
     - 1,109
     - 534
   * - detailed route
     - 1,551
     - 1,567
     - 1,801 (12 threads)
   * - finish and ECO, or route repair
     - 1,095
     - 1,075
     - 1,844 (repair), 61 (finish)
   * - views
     - 63
     - 62
     - -
   * - sign-off
     - 402
     - 434
     - 1,507

Equal abstracts
---------------

write_abstract_lef -bloat_occupied_layers ends each layer's obstruction at
the outermost shape of the layout, so the final slice's abstract blocked
y = 0.085 to 97.421 um and the base's 0.256 to 97.373 um (r19). The top,
routed against the base's, then shorted to the final slices' edge wires,
and make refused to reuse it. flow/common/abstract.tcl now widens every
obstruction to the outline (0 0 110.592 97.47) after writing it::

    Abstract: 12 obstructions widened to 0 0 110.592 97.47

The pins lie on the east and west edges, where the obstructions already
reached the outline, so the top's pin access is unchanged. The two
revisions' abstracts are now identical (cmp), and the final top is the
base's layout read from its DEF with the final slice's abstract
(flow/common/final_top.tcl), which gives the final top's frozen check a
start database other than its own.

The final slice's ECO
---------------------

r19's misses (setup -1.4 ps, hold -9.3 ps at FF, slew 587 ps at net1376)
came from the ECO's own edits, not from the reroute. After read_spef the
resizer has no estimate for a net that it edits (EST-0027) and judged
those nets as having no wire. Measured on this build:

- With placement estimates the edits alone take
  u_steering.bank_addr[4]/SI from +24.5 ps to -6.2 ps of hold at FF.
- Over 4,565 hold endpoints the full reroute moved slack by a median of
  0.0 ps (1st percentile -1.4 ps, 99th +1.8 ps). The large moves (-33.8,
  -19.4 and -8.2 ps) are all on edited paths.
- est::set_parasitics_src global_routing can't serve: repair_design stops
  with RSZ-0074 (a global route rebuilt from the stored guides reaches 1
  of 2 pins). placement serves: 0 of 1,508 sampled unchanged nets differ
  from their extraction, and all 138 changed nets get a wire.
- repair_timing removing a buffer fails with GRT-0703 on the stored
  guides, so the final runs it with -skip_buffer_removal.
- Placement estimates read 0.17 fF/um where the channel between the
  weight SRAM and bank 0 extracts 0.5 to 0.7 fF/um, so two flop outputs
  that run 55 um up that channel (net1376 and _02692_) get a BUFx4 each
  at a given place, listed in flow/eco/tce_slice_final.tcl.

The final's ECO now repairs hold and setup with margins of 10 ps. The
base's ECO commands are unchanged: rerun with the new eco.tcl, its netlist
and DEF are identical to the first run's.

::

    Slack eco_start ss: setup -4.8 ps (TNS -4.8), hold 19.0 ps (TNS 0.0)
    Slack eco_start ff: setup 184.8 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)
    [INFO RSZ-0032] Inserted 39 hold buffers.
    ECO: repair added or resized 96 cells
    Detailed route: 0 violations
    Slack eco ss: setup 1.1 ps (TNS 0.0), hold 24.2 ps (TNS 0.0)
    Slack eco ff: setup 188.3 ps (TNS 0.0), hold 9.9 ps (TNS 0.0)

    PASS  electrical   13 of 13 items passed, 74 s
    PASS  slack        36 of 36 items passed, 77 s
    SIGNOFF PASS tce_slice_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r19
     - r21
   * - setup, func, SS
     - -1.4 ps
     - +6.4 ps (core_rst_n to u_pipeline_gate.u_cell/SE)
   * - hold, FF
     - -9.3 ps
     - +7.4 ps (scan_in[6] to u_bank0.word_valid[67]/SI)
   * - worst data slew
     - 587 ps at 9 pins
     - 310.4 ps (_23668_/A2), limit 320 ps
   * - cells changed by the ECO
     - 57
     - 96 (81 added)
   * - utilization, plan's figure
     - 63.8%
     - 63.9%

The slew margin at _23668_/A2 is 9.6 ps.

The top's repair in one stage
-----------------------------

The top's two route repair stages (repair_shift and repair_func, each a
full reroute) are now one stage, repair (flow/common/route_repair.tcl),
that loads both modes into one OpenSTA session: the functional SDC into
scenes ss and ff, the shift SDC into shift_ss and shift_ff, with the
functional clocks held at 0 while the shift SDC takes its port budgets, so
that each mode's budgets are those of a session of its own. On the routed
top the start slacks equal the two single-mode sessions' in all four
scenes::

    Slack repair_start ss: setup 17.6 ps (TNS 0.0), hold 15.9 ps (TNS 0.0)
    Slack repair_start ff: setup 246.4 ps (TNS 0.0), hold -3.8 ps (TNS -6.0)
    Slack repair_start shift_ss: setup 813.9 ps (TNS 0.0), hold 15.9 ps (TNS 0.0)
    Slack repair_start shift_ff: setup 879.6 ps (TNS 0.0), hold -3.8 ps (TNS -6.0)

The edited nets are estimated from placement, as in the final slice's ECO,
which removes r20's cause of the slew miss at wire15087 (no EST-0027 in
the stage's log). One repair_design and one hold repair at 20 ps serve
both modes::

    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    Repair: 500 cells added or resized

The first run of the stage stopped six minutes into the router's 0th
iteration::

    [ERROR DRT-1231] Pin u_output_fifo.g_entry\[3\].word\[70\]$_DFF_P_/SE does not have access point

on a scan enable net that the repair had not touched, beside a cell that
legalization had placed. The router takes up every net again in any case
(r20), so the stage now clears every signal wire after the incremental
global route and routes all nets from their global routes. The second run
routed clean::

    Slack repair ss: setup 15.0 ps (TNS 0.0), hold 28.5 ps (TNS 0.0)
    Slack repair ff: setup 246.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
    Slack repair shift_ss: setup 813.2 ps (TNS 0.0), hold 28.5 ps (TNS 0.0)
    Slack repair shift_ff: setup 879.9 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

The stage took 1,844 s at 12 router threads, against 4,874 s and 4,147 s
for r18's two stages on the earlier machine.

Sign-off and the project checks
-------------------------------

scripts/signoff_all.sh (the make signoff driver) then ran on this build,
whose stages were all current, so it rebuilt nothing but the final top's
database and GDS. It ended ``32 passed, 4 failed``:

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result
   * - tce_slice
     - SIGNOFF PASS, 27 passed
   * - tce_slice_final
     - SIGNOFF PASS, 28 passed
   * - tce_top
     - SIGNOFF FAIL, 27 passed, electrical: slew 337.4 ps at wire15112/A
       (limit 320 ps); setup +15.0 ps, hold +10.0 ps (FF), clock slew
       57.6 ps (TT), IR 1.248% VDD, DRC and LVS pass
   * - tce_top_final
     - SIGNOFF FAIL: electrical on the same pin; macros and LVS pass
       with the equal abstracts and fail only on their stale pending
       rows; frozen failed on the outline (below)
   * - flat timing, base and final
     - pass in both modes: base setup +15.0 ps, hold +1.5 ps (FF); final
       setup +13.1 ps, hold +4.3 ps (FF)
   * - summed IR drop, base and final
     - VDD 2.15% and 2.22%, VSS 1.69% and 1.78% (at most 3%)
   * - scan shift, reset check, SLVT, channels, slice pins, hand-off,
       revisions' identity
     - pass, each bad input fails as it must
   * - utilization
     - fails as listed in pending: slice 60.3% (base), 63.9% (final)
       against 55.1%

wire15112 is a buffer that the repair stage's repair_design put on a long
net. The stage estimated the new nets from placement with a 20% slew
margin, and the final slice's ECO measured that such estimates read 0.17
fF/um where crowded channels extract 0.5 to 0.7 fF/um. The stage's own
report after extraction shows the pin::

    wire15112/A                           320.00  337.38  -17.38 (VIOLATED)

so the flow saw the miss and had no step that acts on it. The next step
is a second repair_design on the extracted wires within the stage, with
its route, when the extraction shows a slew or capacitance violation.
That was not written or run here.

The final top's frozen check compared its database, read from the base's
DEF, with the base's and found the core changed (1.08 1.08 229.608 205.47
against 1.08 1.08 344.52 205.47 um): a DEF holds no core area, and the
database took one from the rows. flow/common/final_top.tcl now sets the
core from the die and the level's core margin, as the floorplan does.
Signed off again with that database, the final top passed frozen (0
cells added, removed or moved, 0 nets rerouted), macros and LVS, and
failed electrical on the base's pin alone (337.2 ps)::

    SIGNOFF FAIL tce_top_final (not signed off): 25 passed; failed: frozen, macros, lvs, electrical; ...

where frozen, macros and lvs failed only because their pending rows
(r19) were still listed; they are removed.
With the rows removed and the slew miss listed, a run of those four
checks reads::

    SIGNOFF PARTIAL tce_top_final (not signed off): 3 passed; open: electrical; ...

Not run
-------

A ``make signoff`` from a clean checkout. This build is the same flow at
the same thread counts, started from an empty build folder, but its
stages were taken from four commits in turn, and the final slice's ECO
and views came from a copy of the same build.
