r14: run time of make signoff
=============================

r09's ``make signoff`` stopped at the top's detailed route after about four
hours. Three stages took most of the time: the slice's ECO stage (1,377 s),
which ran a detailed route of the whole slice for two hold buffers, and the
top's two route repair stages, each of which re-routes the whole top (30 to
70 minutes), because OpenROAD's detailed router re-runs its first passes over
the whole design for any changed net. The levels also ran one after the
other, with the slice's sign-off the only step in parallel.

Changes
-------

- The ECO stage keeps the finished layout when its settings list no edit.
  The SRAM clock buffers that the slice's ECO added by hand now come from
  the clock tree stage (r10), so the list is empty. This session's slice
  ECO took 144 s.
- The route repair stages already skipped routing when the repair changed
  no cell. They still re-route the whole top when it does. Making that
  route incremental was not attempted: the router offers no mode that keeps
  the other nets' routing out of its first passes.
- scripts/signoff_all.sh builds the base and final slices side by side,
  signs off both slices while the top is built, streams the final top's
  GDS, signs off both tops side by side, and then runs the project checks
  on each revision, the hand-off and the revisions' identity check.

Figures
-------

The stages of this session ran with up to four OpenROAD sessions side by
side on the 15 cores, so their times are longer than alone:

.. list-table::
   :header-rows: 1

   * - Stage
     - r09 (s)
     - this session (s)
   * - slice global route
     - 824
     - 2,517 (four sessions side by side)
   * - slice detailed route
     - 2,268
     - 2,937
   * - slice ECO
     - 1,377
     - 144

Not run
-------

A full ``make signoff`` with the new script was not run this session, so its
total time is not measured. From the stage times, the slices' build takes
about 100 minutes, the top's about 120 with one repair route, and the
sign-off runs about 60 each, which puts the run near five hours.
