# Cremona-TCE

Cremona-TCE is the camera NPU's sparse stride-2 transposed-convolution
engine. Each stride phase of the kernel runs in its own phase slice, so the
zeros that a stride-2 transposed convolution inserts are never computed, and
channel pairs that are all zero are skipped as well. The engine is built in
ASAP7 at 1.06 GHz as a top level (tce_top) with four hardened copies of one
phase slice (tce_slice), 42 SRAM macros in all, with 128-bit AXI4-Stream
input and output on an 800 MHz fabric clock.

![tce_top, routed layout of r10: four slices around the spine](runs/tce_top_final.png)

## Targets and results

Figures come from run r10 (runs/runs.rst), a build of this session in a
working build folder, stage by stage, with the flow of the commits that
its records name. It is not a `make signoff` from a clean checkout: the
last such run is r09 (runs/r09_make_signoff.rst), whose figures stand in
the left-hand column. The top was routed without its two route repair
stages and signed off for timing, power and IR drop only
(`signoff run --only timing,power,ir`), so its verdict is partial. Timing is at SS with 5% OCV, 10% on the
typical-only SRAM views and the locked uncertainty. Figures that rest on
the typical-only SRAM views (IR drop, power, SRAM paths) are estimates.

| Target | Limit | r09 | r10 |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | FAIL (ir) | SIGNOFF PASS (28 passed) |
| sign-off, top | SIGNOFF PASS | FAIL (rtl, ir, slack, clocks, electrical, levels) | not signed off: timing, power and IR run on the routed top (r10); ir and clocks pass, hold and slew fail (below) |
| core_clk 943 ps, slice | setup and hold slack at least 0 at SS, TT and FF | +2.3 ps, hold +6.6 ps (FF) | +7.1 ps, hold +3.6 ps (FF) |
| core_clk and fab_clk, top | setup and hold slack at least 0 | +3.7 ps; hold -5.1 ps (FF) | +21.0 ps; hold -3.8 ps (FF, 1 endpoint) |
| clock-pin slew at TT | at most 60 ps | slice 56.0 ps, top 77.3 ps | slice 17.2 ps, top 57.9 ps |
| data slew | at most 320 ps | top 365 ps at 1 pin | slice 306 ps (FF), top 343.8 ps at 4 pins |
| static IR drop, slice share | at most 1.0% | 1.103% VDD, 1.068% VSS | 0.898% VDD, 0.881% VSS |
| static IR drop, top share | at most 2.0% | 3.52% VDD, 3.30% VSS | 1.206% VDD, 0.850% VSS (estimate) |
| summed IR drop | at most 3% per rail | 4.62% VDD, 4.37% VSS | 2.10% VDD, 1.73% VSS (check-ir-sum, estimate) |
| DRC and LVS | no violation | both levels pass | slice passes; top not run in r10 |
| throughput (bench_pixel_pass_cycles) | at most 16.8 | 16.37 | 16.37 |
| slice utilization at the end | 51% x 1.08 = 55.1% of core less macros | 61.4% (75.6% sign-off) | 60.3% (74.9% sign-off) |
| hold buffers, slice | | 5,289 | 4,208 |
| instances | about 124,000 | 4 x 28,770 + 29,246 = 144,326 | 4 x 27,740 + 33,559 = 144,519 |

## What is closed and what is open

RTL freeze is at commit 0ed0ccb. The final revision's RTL is the patch
eco/final.patch on the frozen sources.

The design is **not signed off**, and release 1.0 is not named. Every miss
stands in signoff/pending with its figure and cause. This session's runs
changed the flow in these places, each with its run record:

- r10: every SRAM gets a clock buffer of its own, ahead of the registers
  that drive it. The slice's hold buffers fell by a fifth, and its clock
  slew from 56 to 17 ps.
- r11: the flow's shift-mode sessions and flat timing time the registers
  behind clock gates, which OpenSTA left untimed while sign-off timed them.
- r12: the slice's banks have M5 straps of their own, and the slice's
  supply pins are split where the top's straps land. The slice's IR drop
  passes.
- r13: the top's clock leaves are pulled to their registers and
  strengthened in the clock tree stage; the slice's ECO repairs slew and
  setup on the routed wires.
- r14: make signoff builds and signs off both revisions, side by side
  where they do not depend on each other.
- r15: the final revision's specification, RTL patch, model, cases and
  testbench, its sign-off configurations, the hand-off views and the
  revisions' identity check. Its slice has been built through the clock
  tree, not routed, and is not signed off.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off of function at both levels, the slice through global placement with its checks, early sign-off at both levels, pin and floorplan checks |
| `make place` | both levels from RTL through placement, into build/ |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ |
| `signoff run signoff/tce_slice.toml` | sign-off of the slice (run the slice first, then the top) |
| `make signoff` | both revisions of every level from an empty build folder to GDS, sign-off of each level, the project's checks on each revision, the hand-off and the revisions' identity check (about five hours, estimated) |
| `make final-sources` | the final revision's sources, the frozen ones with eco/final.patch applied, in build/final/src |
| `make handoff`, `make check-revision-identity` | the hand-off views of both revisions in build/handoff, and the check that their outlines and pin lists are identical |
| `make check-scan-shift`, `check-flat-timing`, `check-slvt`, `check-utilization`, `check-channels`, `check-slice-pins`, `check-ir-sum` | the project's own checks on the finished layouts, each with a `test-` target that runs its bad input |

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a checkout starts with an empty build.

## Documents

doc/specification.rst is the specification, doc/interface.rst gives every
port, packet and register, doc/integration.rst is for chip integration and
doc/design_review.rst keeps the review table. runs/ holds the run table and
records.
