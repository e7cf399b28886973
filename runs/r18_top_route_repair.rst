r18: the top's route repair stages on the r10 layout
=====================================================

The r10 top was routed and finished without its two route repair stages,
and its full sign-off (``signoff run signoff/tce_top.toml`` on r10) left two
open items and nothing else::

    fail hold/func/FF: -0.003843 ns (at least 0), u_core.u_interleaver.captured[40]$_DFF_P_/QN to u_output_fifo.g_entry[0].word[123]$_DFF_P_/SI; 1 of 13293 endpoints miss
    fail slew/func/SS: 4 pins over; worst place3896/A 0.3438 ns (at most 0.32), _21405_/Y 0.339 ns (at most 0.32)
    SIGNOFF FAIL tce_top (not signed off): 27 passed; failed: record; open: slack, electrical

Its rtl, drc (2,495 s), lvs, ir, clocks and every other check passed. The
rtl check passing on the frozen RTL removed the pending row tce_top:rtl.

Run
---

The stages repair_shift, repair_func and finish ran on a copy of r10's
route.odb in a separate work tree, with the flow of commit 53a25d7 and the
r10 slice views, at four threads and six for the detailed router (the
machine was shared with the clean run of r16). The clean run's base slice
later proved identical to r10's (same abstract, Liberty views and netlist,
r16), so this top sits on the slice that make signoff builds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Repair
     - Nets rerouted
     - Time (s)
     - Slack after (flow, SS / FF)
   * - repair_shift
     - hold, 20 ps margin: 440 endpoints under the margin, 425 cells added
       or resized
     - 842
     - 4,874
     - hold +26.6 / +14.6 ps
   * - repair_func
     - 18 slew violations (20% margin): 9 buffers, 4 resized; no hold
     - 26
     - 4,147
     - setup +22.3 ps, hold +27.4 / +14.5 ps
   * - finish
     -
     -
     - 99
     -

Each repair route starts from the loaded database, so OpenROAD's detailed
router runs its first iteration over the whole top whatever the count of
changed nets (repair_func: 26 nets, 467 violations at the end of iteration
0 after 19 minutes, then three more iterations to 0). That iteration is
most of each stage.

Sign-off
--------

``signoff run signoff/tce_top.toml --record`` on the repaired layout, with
the pending rows tce_top:slack and tce_top:electrical removed::

    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  drc          3 of 3 items passed, 1992 s
    SIGNOFF PASS tce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +20.5 ps at SS, hold +14.5 ps at FF, clock-pin slew 58.4 ps, IR drop
1.206% on VDD, 33,993 placed cells. Flat timing with the four slice
netlists (make check-flat-timing) passes in both modes: setup +20.5 ps
(func, SS), hold +1.7 ps at FF. In the functional mode the chains' 40 first
scan inputs are untimed while their scan enable is held at 0; flat timing
now counts them apart, after it failed r10 on them alone (hold -5.8 ps at
FF besides).

(lock reads not applicable outside the project's folder; CI runs it.) This
is a working build, not a make signoff run.

Run time
--------

The two repair stages took 2.5 hours here. OpenROAD's detailed router
keeps the routed nets when it is called again in the session that routed
them (OpenROAD-flow-scripts relies on this after antenna repair), which
these stages cannot use because each loads the database anew. The next
step is to repair both modes in the detailed route's own session (the
installed OpenROAD, 26Q2, reads one SDC per mode with ``read_sdc -mode``)
and route the edits there. That was not tried.
