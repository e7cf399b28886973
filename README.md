# Cremona-TCE

Cremona-TCE is the camera NPU's sparse stride-2 transposed-convolution
engine. Each stride phase of the kernel runs in its own phase slice, so the
zeros that a stride-2 transposed convolution inserts are never computed, and
channel pairs that are all zero are skipped as well. The engine is built in
ASAP7 at 1.06 GHz as a top level (tce_top) with four hardened copies of one
phase slice (tce_slice), 42 SRAM macros in all, with 128-bit AXI4-Stream
input and output on an 800 MHz fabric clock.

![tce_top, routed layout of r51: four slices around the spine, with the scan wires through the channels between them on M6](runs/tce_top_final.png)

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 9e983a9 | r31 (runs/r31_release_make_signoff.rst) | SIGNOFF PASS at every level of both revisions in r31, with the slice's end utilization failing the check of that time. A clean rebuild of the same sources (r32, runs/r32_repeatable_top_tree.rst) did not repeat it: both tops failed on one clock pin's slew, 62.4 ps at TT against 60 ps. |
| 1.0.1 | 581ba67 | r33 (runs/r33_release_1_0_1.rst) | SIGNOFF PASS at every level of both revisions, every project check passing (36 passed, 0 failed). A second build of the same commit gave the same routed DEF of the top and of both slices. |
| 1.0.2 | 2906fa6 | r51 (runs/r47_channel_runs.rst) | SIGNOFF PASS at every level of both revisions, every project check passing (38 passed, 0 failed). Both slices' routed DEFs equal release 1.0.1's. r52, the same sources from a clean checkout on a second machine, gives the same verdicts and the same recorded figures. |

Release 1.0.1 keeps release 1.0's RTL, synthesized netlists, outlines, pin
positions and pin files. It removes the cell mirroring pass from the top,
whose order changed from one session to the next, splits the top's clock
leaves whose registers lay far apart at the clock-tree stage, and checks
utilization as the specification states it.

Release 1.0.2 keeps release 1.0.1's outlines, pin positions, pin files and
slice layouts. Against release 1.0.1 it holds a weight packet in the tile
buffer until its tlast has been checked, so that a packet rejected for its
length writes no word into the slices (releases 1.0 and 1.0.1 write the
words that arrive before the error). The slices' and the top's timing views
give each input the slew limit of the cells behind it (320 ps), so that the
top's sign-off judges the wires into the slices. The top runs the scan
wires that cross a slice column through the channel between the slices on
M6. The route repair puts a buffer at the channel's spine end of each such
wire whose spine-side pins lie more than 20 um from it and, in the western
channel, a second one at the scan strip end for a wire driven from the
strip or with loads there more than 20 um away; an eastern slice's scan
output drives its run itself to the spine-end buffer. Routing obstructions
close the strips beyond both columns along the die's north and south edges
to M2, M4 and M6, so that no wire goes round a slice, and the strip east of
the eastern slices to M3 and M5 but at the slices' pins, so that the runs
along it take M7. Commits after 2906fa6 change only records and documents.

## Targets and results

The figures come from r51 (runs/r47_channel_runs.rst), `make signoff`
of commit 2906fa6 (release 1.0.2) on a fresh clone with an empty build
folder. Release 1.0.1's figures are in its record,
runs/r33_release_1_0_1.rst. Timing is at SS with 5% OCV, 10% on the
typical-only SRAM views and the locked uncertainty. Figures that rest on
the typical-only SRAM views (IR drop, power, SRAM paths) are estimates.

| Target | Limit | base revision (r51) | final revision (r51) |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| core_clk 943 ps, slice | setup and hold slack at least 0 at SS, TT and FF | +7.1 ps, hold +3.6 ps (FF) | +6.1 ps, hold +8.0 ps (FF) |
| core_clk and fab_clk, top | setup and hold slack at least 0 | +28.5 ps, hold +14.8 ps (FF) | +28.5 ps, hold +14.8 ps (FF) |
| flat timing across the hierarchy | slack at least 0, every mode and corner | setup +28.5 ps, hold +3.0 ps (FF) | setup +13.1 ps, hold +6.2 ps (FF) |
| clock-pin slew at TT | at most 60 ps | slice 17.2 ps, top 23.9 ps | slice 21.7 ps, top 23.9 ps |
| data slew at SS | at most 320 ps | slice 295.5 ps, top 255.2 ps (the slices' input pins judged) | slice 313.3 ps, top 270.7 ps at u_slice2/reg_data[14] |
| static IR drop, slice share | at most 1.0% | 0.898% VDD, 0.881% VSS | 0.968% VDD, 0.969% VSS |
| static IR drop, top share | at most 2.0% | 1.237% VDD, 0.848% VSS | 1.238% VDD, 0.849% VSS |
| summed IR drop | at most 3% per rail | 2.13% VDD, 1.73% VSS | 2.21% VDD, 1.82% VSS |
| DRC and LVS | no violation | both levels pass | both levels pass |
| outlines and pin lists of the two revisions | identical, and equal to release 1.0's | identity check passes | |
| throughput, the workload (bench_pixel_pass_cycles) | at most 16.8 | 16.44 | 16.44 |
| throughput, the workload with the final revision's programming sequence | at most 16.8 | | 16.68 (68,336 cycles, make throughput-sequence) |
| slice utilization at the start, synthesized cells over the base's core less macros | base 51%, final at most 51% x 1.08 = 55.1% | 50.99% | 53.29% in the base's outline |
| slice utilization at the end, cells and taps over core less macros (no bound) | | 60.3% | 63.9% |
| slice utilization at the end, sign-off's utilisation_pct (no bound) | | 74.9% | 77.2% |
| SLVT share | at most 32% | 12.5% of a slice, 11.0% overall | 14.3% of a slice, 12.4% overall |
| instances | about 124,000 | 4 x 27,748 + 35,549 = 146,541 | 4 x 29,573 + 35,549 = 153,841 |

The closure notes runs/closure_base.rst and runs/closure_final.rst give
WNS and TNS per clock, mode and corner, and the other figures, of r51.

## What is closed and what is open

RTL freeze is at commit 0ed0ccb. The final revision's RTL is the patch
eco/final.patch on the frozen sources. After the freeze the decoder changed
once, for the rejected weight packet (commit 9bef9c5, runs/r34_rejected_weights.rst).

Release 1.0.2 (commit 2906fa6) is signed off: in r51, `make signoff` of
that commit from a clean checkout, every level of both revisions gives
SIGNOFF PASS, and every project check passes on both revisions, each with
its bad input failing as it must: scan shift through all 40 chains, the
four-state reset check, flat timing in every mode and corner, summed IR
drop, SLVT share, utilization, channels, slice pins, the throughput of the
final revision's programming sequence, the hand-off, and the identity check
of the two revisions against each other and against release 1.0 (38 passed, 0 failed).
signoff/pending is empty. The hand-off of release 1.0.2 goes out from r51's
routed databases. Release 1.0.1 (r33) is signed off as well.

No script or patch of an ECO or a metal change became unneeded with r51's
layout: the slices' layouts are release 1.0.1's, and the top has none.

What is open:

- Throughput: the workload takes 16.44 cycles per pixel and pass (16.37 in
  release 1.0.1), because each weight packet is now received before it is
  sent. Small layers with many passes lose more (*Design review*, "Weight
  packets held until their tlast").
- Repeatable build: both slices' routed DEFs in r51 and r52 equal r33's, byte for
  byte. The slices still run the cell mirroring pass, whose order can change
  between sessions, so the hazard is not removed. The top's was removed in
  release 1.0.1.
- Weakness: the mutants check once failed to start a bench script that it
  had just written (Text file busy), with four sign-off runs side by side
  in CI. CI now runs each of them on four cores.
- The design holds 146,541 instances (153,841 in the final revision)
  against the specification's estimate of about 124,000. In release 1.0.1's layouts hold buffers made up 4,208
  of each slice's cells (5,131 in the final revision) and 11,498 of the
  top's (scripts/area_breakdown.py on r33).
- Run time: `make signoff` from a clean checkout took 3 hours 46 minutes
  (r51, 13,587 s), with a trial layout run and CI beside it for part of
  the time (r45, alone: 12,193 s); on the machine that replaced it, 4
  hours 5 minutes (r52, 14,727 s).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks of both revisions, the committed cases against both generators, `signoff run --only lock,design,bench,coverage,mutants` on the slice and the top of both revisions side by side, the slice through global placement with its constraint, macro, supply and floorplan checks and their bad inputs, early sign-off at both levels, the pin order check and the four-state reset check |
| `make place` | both levels from RTL through placement, into build/ |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ |
| `signoff run signoff/tce_slice.toml` | sign-off of the slice (run the slice first, then the top) |
| `make signoff` | both revisions of every level from an empty build folder to GDS, sign-off of each level, the project's checks on each revision, the hand-off and the revisions' identity check (3 hours 46 minutes on this machine in r51) |
| `make final-sources` | the final revision's sources, the frozen ones with eco/final.patch applied, in build/final/src |
| `make handoff`, `make check-revision-identity` | the hand-off views of both revisions in build/handoff, and the check that their outlines and pin lists are identical to each other and to release 1.0's (releases/1.0_outlines_and_pins.json) |
| `make check-scan-shift`, `check-flat-timing`, `check-slvt`, `check-utilization`, `check-channels`, `check-slice-pins`, `check-ir-sum`, `throughput-sequence` | the project's own checks on the finished layouts and the final revision's bench, each with a `test-` target that runs its bad input |

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a checkout starts with an empty build.

## Documents

doc/specification.rst is the specification, doc/interface.rst gives every
port, packet and register, doc/integration.rst is for chip integration and
doc/design_review.rst keeps the review table. runs/ holds the run table and
records.
