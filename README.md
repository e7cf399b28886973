# Cremona-TCE

Cremona-TCE is the camera NPU's sparse stride-2 transposed-convolution
engine. Each stride phase of the kernel runs in its own phase slice, so the
zeros that a stride-2 transposed convolution inserts are never computed, and
channel pairs that are all zero are skipped as well. The engine is built in
ASAP7 at 1.06 GHz as a top level (tce_top) with four hardened copies of one
phase slice (tce_slice), 42 SRAM macros in all, with 128-bit AXI4-Stream
input and output on an 800 MHz fabric clock.

![tce_top, final layout of r09: four slices around the spine](runs/tce_top_final.png)

## Targets and results

Figures come from run r09 (runs/r09_make_signoff.rst): `make signoff` on a
clean checkout at commit b6f393f (with fc44778 for the top) rebuilt and
signed off the slice, and the top was built and signed off from an empty
build folder at the same inputs, without its two route repair stages.
Timing is at SS with 5% OCV, 10% on the typical-only SRAM views and the
locked uncertainty. Figures that rest on the typical-only SRAM views (IR
drop, power, SRAM paths) are estimates.

| Target | Limit | Measured (r09) |
|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass; ir fails (below) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass; rtl, ir, slack, clocks, electrical and levels fail |
| core_clk 943 ps at SS, slice | setup and hold slack at least 0 at SS, TT and FF | setup +2.3 ps, hold +6.6 ps (FF) |
| core_clk and fab_clk, top | setup and hold slack at least 0 | setup +3.7 ps; hold -5.1 ps at FF (11 endpoints, scan inputs of weight_data_q) |
| scan shift at 10 ns, top | slack at least 0 | setup +815.5 ps; hold as above |
| flat timing over both levels | slack at least 0, each mode and corner | func: setup +2.3 ps (SS), hold -3.1 ps (SS, 1 endpoint) and -6.1 ps (FF, 18 endpoints); shift passes |
| clock-pin slew at TT | at most 60 ps | slice 56.0 ps; top 77.3 ps at 15 interleaver registers |
| data slew | at most 320 ps | slice passes; top 365 ps at one pin |
| static IR drop, slice share | at most 1.0% | 1.103% VDD, 1.068% VSS (estimate) |
| static IR drop, top share | at most 2.0% | 3.52% VDD, 3.30% VSS (estimate) |
| DRC and LVS | no violation | both levels pass |
| throughput (bench_pixel_pass_cycles) | at most 16.8 | 16.37 |
| slice utilization at the end | 51% x 1.08 = 55.1% of core less macros | 61.4% (sign-off's utilisation_pct 75.6%) |
| SLVT share | at most 32% of instances | slice 12.2%, top 6.0%, design 10.9% |
| channel between slices | at most 10 um | 7.56 um |
| slice pins and copy orientations | east edge; N, FN, FS, S | pass |
| scan shift through every chain | 40 chains | pass, 19,677 scan flops |
| no unknown control output after reset | Icarus four-state check | pass (slice 84, top 509 signals) |
| instances | about 124,000 | 4 x 28,770 + 29,246 = 144,326 |

## What is closed and what is open

RTL freeze is declared at commit 0ed0ccb. Later RTL changes need a reason
from a report, a review or a failing test, written in their commit and run
record. The last change before the freeze (the decoder's final beat index)
came from the top's RTL comparison in r09 and has not been through a top
layout yet.

The design is **not signed off**. Every miss stands in signoff/pending with
its figure. The top's hold, slew and clock-slew misses are what the route
repair stages (repair_shift, repair_func) address. The shift-mode stage ran
once in r09 (0 routing violations, shift hold +42.8 ps at SS and +17.7 ps
at FF in the flow's own timing), and the functional stage has not run. The
IR drop misses at both levels need a changed grid. The final revision is
not built.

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
| `make signoff` | every level from an empty build folder to GDS, sign-off of each level, then the project's checks (about four hours) |
| `make check-scan-shift`, `check-flat-timing`, `check-slvt`, `check-utilization`, `check-channels`, `check-slice-pins`, `check-ir-sum` | the project's own checks on the finished layouts, each with a `test-` target that runs its bad input |

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a checkout starts with an empty build.

## Documents

doc/specification.rst is the specification, doc/interface.rst gives every
port, packet and register, doc/integration.rst is for chip integration and
doc/design_review.rst keeps the review table. runs/ holds the run table and
records.
