r15: final revision, first build
================================

The final revision adds BIAS0 to BIAS3 (slice registers 4 to 7), round-half-to-even on the output shift
and RELU (register 8) to the slice's drain. Its RTL, model and testbench changes are eco/final.patch, which
``make final-sources`` applies to a copy of the frozen sources in build/final/src. The specification and
the interface document describe both revisions.

Function
--------

The RTL adds 156 flip-flops (the four biases, RELU, and the upper register write data bits, which the
base's synthesis removed as unread). Cycle 8 adds the bias and cycle 9 rounds, shifts, saturates and
clamps, so the result still leaves in cycle 10. The rounding is built from the base's shifter with one more
bit below the quotient, a sticky bit and an 8-bit increment, and a SAT proof in Yosys showed it equal to
the specification's formula for every 32-bit sum and shift. The write order needs no new logic: the decoder
already holds a slice register write until the interleaver has taken every drained row, at least 7 cycles
after the drain last reads its registers.

The final bench checks the 12 base runs against the final revision's expected files (``+revision=final``)
and adds kernels_final, final_bias, final_round, final_relu and final_passes. All 17 runs passed in
Verilator, and through sign-off as two configurations of 12 and 5 runs. Seven broken copies of the RTL
(half-up rounding, no sticky bit, no ReLU, 127 rounding to 128 unsaturated, any nonzero word setting RELU,
bias addresses swapped, the decoder not waiting for the drain) were each caught by at least two final runs.
The base runs on the final RTL fail against the base's expected files from the first output beat, because
every base case shifts and the base rounds toward minus infinity.

The four-state reset check (``make check-reset-x RESET_X_ROOT=build/final/src``)
passes on the patched RTL at both levels (509 signals of the top).

Trial synthesis of the slice, in the flow's synthesis script:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - final
   * - cells
     - 21,668
     - 22,581 (+4.2%)
   * - cell area
     - 3,079.4 um2
     - 3,217.8 um2 (+4.5%)
   * - flip-flops
     - 3,448
     - 3,604

Layout
------

tce_slice_final runs the base's flow with the base's settings and the
final sources, with the base's core (frozen_core, 108.432 um x 95.310 um).
Its floorplan stage reported the same outline as the base's, with 3,480.6
um2 of cells against the base's 3,330.7 um2 (+4.5%)::

    Outline: cells 3480.6 um2, macros 3803.3 um2, core 108.432 x 95.310 um, die 110.592 x 97.470 um

Its clock tree stage ran three times, once with each version of the SRAM
clock lead (r10):

.. list-table::
   :header-rows: 1

   * - Lead
     - hold buffers inserted
     - setup after repair (SS)
     - utilization after the stage
   * - nearest leaf, 25 ps target
     - 2,575
     - not recorded
     - 63.3%
   * - SRAM drivers, 25 ps target
     - 288
     - -6.5 ps
     - 63.6%
   * - SRAM drivers, banks 15 ps
     - 2,636
     - -28.9 ps
     - 63.4%

The first global route after the first of these overflowed 67 gcells, and
after the third 77, all in the corner between the weight SRAM and bank 0
(x 30 to 50 um, y 55 to 75 um), where 1,053 hold buffers of the weight
SRAM's write data had been placed in the first. The limit of the first
global route was raised to 100 gcells for this level, and the stage was
stopped during its repairs for time, so the final slice has not been
routed, signed off or handed off, and its top has not been streamed.

Open
----

- The final slice at 63.4% after its tree stage does not fit the plan's
  55.1% at the end; the base's own 60.3% already misses it. Its routing
  in the base's core is not shown.
- Mutants and coverage have not run on the final revision.
- No workload writes a bias between passes, so the specification's 16.6
  cycles per pixel for the final revision is an estimate.
- make signoff with both revisions has not run.
