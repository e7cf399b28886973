# Cremona-TCE

Cremona-TCE is the camera NPU's sparse stride-2 transposed-convolution
engine. Each stride phase of the kernel runs in its own phase slice, so the
zeros that a stride-2 transposed convolution inserts are never computed, and
channel pairs that are all zero are skipped as well. The engine is built in
ASAP7 at 1.06 GHz as a top level (tce_top) with four hardened copies of one
phase slice (tce_slice), 42 SRAM macros in all, with 128-bit AXI4-Stream
input and output on an 800 MHz fabric clock.

![tce_top, routed layout of r21: four slices around the spine](runs/tce_top_final.png)

## Targets and results

The figures come from the working build r21 (runs/r21_final_slice_and_top_repair.rst),
which built both revisions of both levels from an empty build folder with
the flow at commits 3516568 to d5a2c5b, at the pinned thread counts, and
then ran the make signoff driver (scripts/signoff_all.sh) on it: 32
passed, 4 failed. It is not a `make signoff` run of a clean checkout. Its
base slice is byte for byte the slice of r10 and r16. Timing is at SS with
5% OCV, 10% on the typical-only SRAM views and the locked uncertainty.
Figures that rest on the typical-only SRAM views (IR drop, power, SRAM
paths) are estimates.

| Target | Limit | base revision (r21) | final revision (r21) |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| sign-off, top | SIGNOFF PASS | FAIL: electrical, slew at 1 pin | FAIL: electrical, the same pin |
| core_clk 943 ps, slice | setup and hold slack at least 0 at SS, TT and FF | +7.1 ps, hold +3.6 ps (FF) | +6.4 ps, hold +7.4 ps (FF) |
| core_clk and fab_clk, top | setup and hold slack at least 0 | +15.0 ps, hold +10.0 ps (FF) | +15.0 ps, hold +10.2 ps (FF) |
| flat timing across the hierarchy | slack at least 0, every mode and corner | setup +15.0 ps, hold +1.5 ps (FF) | setup +13.1 ps, hold +4.3 ps (FF) |
| clock-pin slew at TT | at most 60 ps | slice 17.2 ps, top 57.6 ps | slice 21.7 ps, top 57.6 ps |
| data slew | at most 320 ps | top 337.4 ps at wire15112/A | top 337.2 ps at wire15112/A |
| static IR drop, slice share | at most 1.0% | 0.898% VDD, 0.881% VSS | 0.969% VDD, 0.969% VSS |
| static IR drop, top share | at most 2.0% | 1.248% VDD, 0.812% VSS | 1.248% VDD, 0.812% VSS |
| summed IR drop | at most 3% per rail | 2.15% VDD, 1.69% VSS | 2.22% VDD, 1.78% VSS |
| DRC and LVS | no violation | both levels pass | both levels pass |
| outlines and pin lists of the two revisions | identical | identity check passes | |
| throughput (bench_pixel_pass_cycles) | at most 16.8 | 16.37 | 16.37 |
| slice utilization at the end | 51% x 1.08 = 55.1% of core less macros | 60.3% (74.9% sign-off), missed after three attempts (runs/r17_utilization.rst) | 63.9% (77.2% sign-off) |
| SLVT share | at most 32% | 12.5% of a slice | 14.3% of a slice, 12.4% overall |
| instances | about 124,000 | 4 x 27,740 + 34,092 = 145,052 | 4 x 29,565 + 34,092 = 152,352 |

The closure notes runs/closure_base.rst and runs/closure_final.rst give
WNS and TNS per clock, mode and corner, and the other figures, with their
runs.

## What is closed and what is open

RTL freeze is at commit 0ed0ccb. The final revision's RTL is the patch
eco/final.patch on the frozen sources.

The design is **not signed off**, and release 1.0 is not named. No
`make signoff` run from a clean checkout has reached the end, and the
tops of r21 miss the slew limit at one pin. Every miss stands in
signoff/pending with its figure and cause.

- Closed at the slice, in both revisions: sign-off, IR drop (r12), clock
  slew (r13) and the SRAM clock lead (r10). The final slice's ECO now
  estimates the nets that it edits and repairs hold and setup with
  margins (r21).
- Closed at the top: setup and hold in both modes, flat timing of both
  revisions, IR drop per level and summed, DRC, LVS, and the final top's
  reuse of the base's layout. The two revisions' abstracts are identical,
  so the final top is the base's layout with the final slices, and its
  frozen check finds no change (r21).
- Run time: the top's route repairs are one stage for both modes (r21,
  1,844 s). On this machine r21's stages add up to about 2.6 hours to the
  base top's GDS (9,316 s), and the sign-off driver took about 50 minutes after that.
- Open: the tops' slew at wire15112/A (337.4 ps against 320 ps), a buffer
  that the route repair adds on a placement estimate. The flow reports it
  after the stage's extraction and does not yet repair it again.
- Open: a `make signoff` run from a clean checkout, the hand-off from that
  run and release 1.0.
- Missed after three attempts: the slice's utilization (r17).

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
| `make signoff` | both revisions of every level from an empty build folder to GDS, sign-off of each level, the project's checks on each revision, the hand-off and the revisions' identity check (about three and a half hours on this machine at r21's stage times) |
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
