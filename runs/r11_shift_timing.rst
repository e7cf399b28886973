r11: shift-mode timing in the flow and in flat timing
=====================================================

In r09, sign-off failed the top's hold at FF in both modes by -5.1 ps on
11 endpoints, the worst u_core.u_interleaver.captured[27] to
u_core.weight_data_q[78]/SI. The flow's own shift-mode sessions never saw
that path, and the flat-timing check passed shift mode. In the top's
shift-mode session, check_setup reported::

    Warning: There are 4368 unconstrained endpoints.
      scan_out[36]
      ...
      u_core.drain_col_q[0]$_DFF_P_/SI

Cause
-----

Shift mode holds scan_mode at 1 by case analysis, and the clock gate
wrapper passes it to every ICG's SE pin. The ICG's Liberty has two
conditional CLK to GCLK arcs for the falling edge, one of them with the
condition ``ENA + !ENA * SE``, and one unconditional arc for both edges.
With SE at 1 the conditional arc holds for either value of ENA, so OpenSTA
drops the unconditional arc, and only the falling edge reaches GCLK. Every
register behind a clock gate (the interleaver's captured, tag and entry
registers, the compaction unit's pixel registers, the FIFO entries) was
then clocked by a falling edge that never launches or captures, and
report_clock_latency showed no rise at them. The flow therefore repaired
no shift-mode hold path that starts or ends behind a gate, and the SI pins
that such registers drive went untimed. Sign-off times them.

Fix
---

flow/common/test_mode.tcl moves the override port's constant onto its leaf
loads after each shift-mode read of the constraints, except the loads whose
logic reaches an ICG's SE pin within three cells. The SE pins then stay
unknown, the ICG passes both edges, and every other load sees the constant
as before. On the top that is 9 loads held at 1 and 3 left free (the
force-on OR gates of the clock gate wrappers). The flow's sessions and the
flat-timing check use the same procedure, and flat timing now also fails
on any unconstrained endpoint.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - untimed endpoints, top, flow's shift session (r09 tree)
     - 4,368
     - 0
   * - flat timing, shift, FF, on the r09 layout
     - pass
     - FAIL: hold -6.1 ps, 18 endpoints, worst captured[27] to weight_data_q[78]/SI
   * - top shift-mode hold buffers in the shift stage (cts_shift)
     - not recorded
     - 5,865 (r10)

The second row is the check's bad input: on the r09 layout it now fails on
the path that sign-off fails, with 0 unconstrained endpoints::

    flat_timing: shift fast: hold worst slack -6.1 ps, 18 violating endpoints
    flat_timing: shift fast: unconstrained endpoints: 0
    flat_timing: shift fast: FAIL

Consequence
-----------

With the gated registers timed, the top's shift stage inserted 5,865 hold
buffers in r10 (hold +19.0 ps at FF after it). Most are on scan links
between a gated and an ungated register, or between registers of different
gates, whose clocks differ by the gate and its branch. The chains are
stitched by location only. Stitching each chain's registers in the order of
their clock branches, with one link per change of branch, is the next step
for the top's instance count. The r10 top, routed without its repair stages, misses hold at FF by
-3.8 ps at one endpoint (captured[40] to the output FIFO's
g_entry[0].word[123]/SI, both modes), against r09's -5.1 ps at 11.
