r17: slice utilization against the plan's 55.1%
================================================

The plan starts the slice at 51% of its core less macros and expects it to
end near 55% (51% x 1.08 = 55.1%, doc/specification.rst, "Floorplan").
Three different attempts have missed it. This record gives where the area
goes and why each attempt fell short.

Where the area goes
-------------------

scripts/area_breakdown.py sorts the cells of a database by kind, by the
names that the resizer and the tree builder give the cells they add. On
the signed-off base slice of r10 (eco.odb) and on the clock tree stage of
the clean run r16 (cts.odb), in percent of the core less macros
(6,531.4 um2):

.. list-table::
   :header-rows: 1

   * - Kind
     - r10, eco (cells)
     - r10, eco (%)
     - r16, cts (cells)
     - r16, cts (%)
   * - logic
     - 18,388
     - 31.7
     - 18,388
     - 31.7
   * - registers
     - 3,448
     - 19.3
     - 3,448
     - 19.3
   * - hold buffers
     - 4,208
     - 4.7
     - 4,702
     - 5.2
   * - clock tree and gates
     - 761
     - 2.0
     - 761
     - 2.0
   * - repair buffers
     - 935
     - 1.5
     - 882
     - 1.4
   * - taps
     - 2,438
     - 1.1
     - 2,438
     - 1.1
   * - total, plan's figure
     -
     - 60.3
     -
     - 60.7

Logic, registers and taps alone take 52.1%. The clock tree takes 2.0
points, so 55.1% leaves about one point for hold and repair buffers, where
the SRAM inputs alone ask 50 ps of hold (55 ps with the derate of their
typical-only views) against about 30 ps of clock-to-output at FF. The hold
buffers of r16's tree stage, traced forward through buffers and inverters to
what they reach: the weight SRAM's write data (512), bank write data (121),
weight_data staging registers behind the weight SRAM (256), drain registers
(236), scan inputs of bank, multiplier and staging registers (about 480),
and the slice's input ports (597 buffers sit between a port and its input
buffer), whose budgets give 0 ps of minimum input delay against the
reference register.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Record
     - Change
     - Hold buffers
     - Plan's figure
   * - 1
     - r10
     - each SRAM its own clock buffer, 10 to 40 ps ahead of the nearest register leaf
     - 5,289 to 4,208
     - 61.4% to 60.3% (signed off)
   * - 2
     - r10, r15
     - the lead measured against the registers that drive each SRAM, legalized
     - 2,575 to 288 in the final slice's tree stage (setup repair then grew the cells)
     - 63.3% to 63.6% (final revision, tree stage)
   * - 3
     - r16
     - the banks' bounds back to 10 to 40 ps (target 25), as the weight SRAM's
     - 4,702 after the tree stage (2,144 in the tree step, 2,558 in its repair)
     - 60.7% after the tree stage

The best figure is r10's 60.3%. The lead removes hold buffers from the SRAM
inputs it can reach, but the tree's levels lie 15 to 35 ps apart at FF, so a
lead is set only to that step, and the registers behind the weight SRAM and
the scan inputs then need more. A finer lead (a delay cell in each SRAM's
branch) and a tree with less skew at FF are the remaining causes to work,
and neither alone returns the 5.6 points over the plan.
