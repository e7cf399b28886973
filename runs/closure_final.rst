Closure note: final revision
============================

The final revision is the frozen RTL with eco/final.patch (bias, rounding
and ReLU in the drain). It has not been routed or signed off at either
level, so this note gives what has been measured and what is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - outline and pins
     - the base's: core 108.432 um x 95.310 um, die 110.592 um x 97.470 um
     - r15, r16
   * - cell area at the floorplan
     - 3,480.6 um2 against the base's 3,330.7 um2 (+4.5%)
     - r15
   * - utilization after the clock tree, plan's figure
     - 63.3% (SRAM lead over the nearest leaf), 63.6% (over the SRAM drivers)
     - r15, r16
   * - setup at SS after the clock tree stage
     - -6.5 ps (over the drivers); -49.2 ps on the first global route over
       the nearest leaf
     - r15, r16
   * - hold at FF after the clock tree stage
     - -13.1 ps (over the drivers)
     - r16
   * - first global route
     - 67 overflowing gcells (nearest leaf), 37 (drivers), all at the corner
       between the weight SRAM and bank 0
     - r16
   * - functional tests
     - every base run and the five final runs pass on RTL
     - r15

No WNS or TNS on extracted parasitics, no IR drop and no instance count of
a finished layout exist for this revision. The final top has not been
streamed, because it needs the final slice's GDS and abstract.

Open
----

- The congestion at the weight SRAM corner, which kept the final slice's
  global route stage running for over three hours in r16 and leaves the
  slice at 63 to 64% of its core less macros before routing.
- Routing, sign-off and hand-off of both levels, mutants and coverage on
  the final RTL, and the revisions' identity check on handed-off views.
