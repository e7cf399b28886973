# Cremona-TCE

Cremona-TCE is the camera NPU's sparse stride-2 transposed-convolution
engine. Each stride phase of the kernel runs in its own phase slice, so the
zeros that a stride-2 transposed convolution inserts are never computed, and
channel pairs that are all zero are skipped as well. The engine is built in
ASAP7 at 1.06 GHz as a top level (tce_top) with four hardened copies of one
phase slice (tce_slice), 42 SRAM macros in all, with 128-bit AXI4-Stream
input and output on an 800 MHz fabric clock.

![tce_top, routed layout of r31: four slices around the spine](runs/tce_top_final.png)

## Targets and results

Release 1.0 is commit 9e983a9, tagged v1.0. The figures come from r31
(runs/r31_release_make_signoff.rst), a `make signoff` run from a clean
checkout of that commit, which built both revisions of both levels from an
empty build folder in 3 hours 22 minutes: 34 passed, 2 failed. Timing is
at SS with 5% OCV, 10% on the typical-only SRAM views and the locked
uncertainty. Figures that rest on the typical-only SRAM views (IR drop,
power, SRAM paths) are estimates.

| Target | Limit | base revision (r31) | final revision (r31) |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| core_clk 943 ps, slice | setup and hold slack at least 0 at SS, TT and FF | +7.1 ps, hold +3.6 ps (FF) | +6.1 ps, hold +8.0 ps (FF) |
| core_clk and fab_clk, top | setup and hold slack at least 0 | +23.3 ps, hold +12.2 ps (FF) | +23.3 ps, hold +12.4 ps (FF) |
| flat timing across the hierarchy | slack at least 0, every mode and corner | setup +23.3 ps, hold +0.6 ps (FF) | setup +13.1 ps, hold +2.5 ps (FF) |
| clock-pin slew at TT | at most 60 ps | slice 17.2 ps, top 53.2 ps | slice 21.7 ps, top 53.2 ps |
| data slew | at most 320 ps | slice 295.5 ps, top 297.3 ps | slice 313.3 ps, top 297.3 ps |
| static IR drop, slice share | at most 1.0% | 0.898% VDD, 0.881% VSS | 0.969% VDD, 0.969% VSS |
| static IR drop, top share | at most 2.0% | 1.073% VDD, 0.787% VSS | 1.075% VDD, 0.787% VSS |
| summed IR drop | at most 3% per rail | 1.97% VDD, 1.67% VSS | 2.04% VDD, 1.76% VSS |
| DRC and LVS | no violation | both levels pass | both levels pass |
| outlines and pin lists of the two revisions | identical | identity check passes | |
| throughput (bench_pixel_pass_cycles) | at most 16.8 | 16.37 | 16.37 |
| slice utilization at the end | 51% x 1.08 = 55.1% of core less macros | 60.3% (74.9% sign-off), missed after three attempts (runs/r17_utilization.rst) | 63.9% (77.2% sign-off), missed |
| SLVT share | at most 32% | 12.5% of a slice, 11.0% overall | 14.3% of a slice, 12.4% overall |
| instances | about 124,000 | 4 x 27,748 + 34,682 = 145,674 | 4 x 29,573 + 34,682 = 152,974 |

The closure notes runs/closure_base.rst and runs/closure_final.rst give
WNS and TNS per clock, mode and corner, and the other figures, of r31.

## What is closed and what is open

RTL freeze is at commit 0ed0ccb. The final revision's RTL is the patch
eco/final.patch on the frozen sources.

Every level of both revisions signs off (SIGNOFF PASS) in r31, and every
project check passes except the slice's utilization. The design therefore
misses one target of the specification and is **not signed off as a
whole**. The miss stands in signoff/pending with its figure and cause, and
the hand-off of release 1.0 goes out from r31's routed databases.
`signoff run --release` on r31's build passed at every level as well.

- Closed in both revisions: sign-off at both levels, setup and hold in
  both modes at SS and FF, clock and data slew, IR drop per level and
  summed, DRC, LVS, flat timing in every mode and corner, scan shift
  through all 40 chains, the four-state reset check, SLVT share, channels,
  pin edges and order, and the revisions' identity check.
- Missed after three attempts: the slice's utilization, 60.3% (base) and
  63.9% (final) against 55.1% (runs/r17_utilization.rst). 4,208 hold
  buffers remain in each slice.
- Weakness: the top's clock-pin slew passes with 6.8 ps to spare. The
  route repair splits and strengthens slow capture-clock leaves against an
  aim of 45 ps at SS before it routes the whole top again, and that reroute
  has moved a leaf's slew by up to about 18 ps (r29, 74.6 ps at TT).
- Weakness: flat timing's hold at FF is +0.6 ps, on a scan hop inside a
  slice that the slice's own sign-off reads at +3.6 ps (r28).
- Weakness: the top's layout does not repeat exactly between runs at the
  same settings and thread counts. r31 parted from r29 at the detailed
  placement after the clock tree, so its setup slack is +23.3 ps where r29
  read +42.2 ps.
- Run time: `make signoff` from a clean checkout took 3 hours 22 minutes
  on this machine (r31, 12,120 s).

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
| `make signoff` | both revisions of every level from an empty build folder to GDS, sign-off of each level, the project's checks on each revision, the hand-off and the revisions' identity check (3 hours 22 minutes on this machine in r31) |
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
