# Mayapple-NRE

Mayapple-NRE is the floating-point in-network reduction engine of a scale-up accelerator switch.
It takes contributions to 64-byte lines on four 256-bit streams, adds the contributions of each
line in ascending source-port order in FP32 (BF16 lines are widened, accumulated in FP32 and
rounded once), and sends every finished line once on one of four result streams. It is built in
ASAP7 at 850 MHz as one top level (`mayapple`) and four copies of one hardened slice
(`mayapple_slice`), with 24 SRAM macros. The specification is doc/specification.rst, the ports
and registers are in doc/interface.rst, and the review findings are in doc/design_review.rst.

![slice after placement (run slice-d): the four partial-sum SRAMs against the north and south edges, flops in blue](runs/mayapple_slice_place.png)

The design is in its first full pass, and it is not signed off. The RTL is frozen (commit
fda02d6, outline in the specification, section Outline). Both levels have been placed and taken through their clock
trees and global routing with this pass's flow (runs slice-d and top-d in runs/runs.rst). The
slice's detailed routing left 7,323 violations after three iterations, and then began a fourth,
because the router's end iteration counts from 0. It was stopped there, so neither level has a
GDS yet. The top's detailed routing
was stopped in its first iteration. `signoff run` has not judged a routed level yet, and `make signoff` has not run end to end.

## Targets and results

Bench, coverage and mutant figures come from signoff's checks at both levels in a run of
`.ci/run` on a clean clone of commit 3fd35ab (the RTL and bench are unchanged since freeze), and
flow figures from the runs named in runs/runs.rst. A dash means that the stage which measures the
target has not run yet.

| target | limit | measured | run |
|---|---|---|---|
| latency, uncontended (`latency_cycles`) | at most 18 cycles | 16 (FP32 14, BF16 16) | bench `+test=latency` |
| latency, worst arrival order | reported | 28 (FP32 26, BF16 28) | bench `+test=latency` |
| adder lanes | 4 to 8 | 8 | bench `+test=workload` |
| FP32 throughput, `fp32_line_cycles` x lanes | at most 16 | 27.5 (3.434 x 8), missed | bench `+test=workload` |
| BF16 throughput, `bf16_line_cycles` x lanes | at most 32 | 32 (4.0 x 8) | bench `+test=workload` |
| setup at SS with 5% OCV, slice | slack >= 0 | +4.1 ps after the clock tree on placement parasitics, -211.7 ps on global-route parasitics | slice-d |
| hold at SS and FF, slice | slack >= 0 | +7.3 ps after the clock tree, placement parasitics | slice-d |
| setup at SS, top | slack >= 0 | -74.4 ps after the clock tree (scan_in to a slice's scan input in func mode), AXI ready outputs -49.9 ps | top-d |
| hold at FF, top | slack >= 0 | -148.7 ps, TNS -75,543 ps after hold repair, which stopped at its buffer budget | top-d |
| shift groups apart | at least 300 ps at SS and FF | - (delay chain measured at about 720 ps per tap at SS and 360 ps at FF on placed data) | needs the routed top's parasitics |
| hold buffers | under 10% of cell area | 3,896 buffers at the slice's clock tree, +3.0% of cell area by the repair's own count (final-shares not run on it); the top's repair stopped at its limit of 10% of instances with hold still missed | slice-d, top-d |
| SLVT share | at most 25% of instances | 4.3% (slice) after the clock tree | slice-d |
| static IR drop | 3% per rail at 1.25 x power (0.8% slice, 1.6% top) | - | needs `signoff run` on a routed level |
| slice cells | planned 56,000, at most 1.5 x in synthesis | 48,654 synthesized, 60,387 instances after the clock tree | slice-d |
| top cells | planned 34,000, at most 1.5 x in synthesis | 47,418 synthesized without buffers and ties (signoff size check passes) | top-b |
| outline | about 2:1, long sides west and east, channels at most 12 um | 234.1 x 491.4 um (2.10), channels 10.7 to 10.9 um | floorplan of top-d |
| slice utilization | 54% | 54.5% at the scan stage | slice-d |
| mutants, top | 85% of 30 | 25 of 30 (83.3%), control 19 of 20 | `.ci/run` on 3fd35ab |
| mutants, slice | 85% of 30 | 29 of 30, control 17 of 20 | `.ci/run` on 3fd35ab |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `.ci/run` on 3fd35ab |

## What is closed and what is open

Closed: the specification and interface, the review table, both Murphi models (`make model`),
the reference model and its self-test, the RTL of both levels (frozen), twelve bench runs with
100% line and branch coverage, and SDC for func, shift and capture at both levels. The flow is
written from synthesis to GDS and hand-off (`make gds`, `make views`, `make handoff`, `make
signoff`). The project's own checks are written: scan shift simulation, four-state simulation,
flat timing, stagger, and SLVT, hold-buffer and outline shares. Each was seen to fail on a broken
input. The scan shift and four-state simulations passed on the slice's clock-tree netlist of the
first pass and on a top netlist stitched outside the flow, but have not run on routed netlists.

Open, each in signoff/pending, runs/ or below:

- Routing. The slice's global route still overflows by 3,153 (M4 2,236, M2 546), mostly over the
  north SRAM at 54% of the width, east of which the placer put tracker state, and three
  iterations of detailed routing leave 7,323 violations. The top's global route overflows by
  4,374, nearly all vertical over the slice column, and its detailed routing has not finished.
  Repair on global-route parasitics is off, because it did not finish, and there is no repair
  stage after detailed routing yet (runs/second-pass.rst).
- The top's hold at FF: repair stops at its buffer budget with -148.7 ps left (run top-d). The
  worst misses are scan inputs into AXI registers, which sit 66 to 77 ps after the core registers
  at FF. With the slow corner alone in the tree's session, the AXI branch is balanced at SS (a
  trial from the same placement, with the late gate moved up after the root's delay: AXI gate
  within 6.5 ps), but hold at FF stays at -153.9 ps, so the hold budget itself needs a look
  (runs/second-pass.rst).
- `make signoff` has not run end to end, the top has no `signoff run`, and the stagger offsets,
  flat timing and the top's IR drop need its routed parasitics (DR-7, DR-10, DR-11, R2-4, R2-5).
- FP32 throughput misses its goal (3.43 cycles per contribution against 2). Transfers to one
  entry are at least three cycles apart, and the four-entry ingress buffer holds each
  contribution for about ten cycles.
- Mutants at the top: 25 of 30 caught, one short of the bar. Of the survivors, a lane's
  distance-two forwarding select is never used, two look equivalent but their proof did not
  finish, one shows only in shift, and one enables a table read in test mode that no output uses.
- A FREE while a request for the flushed entry still waits in the slice's request queue reopens
  the line (M-2). The bench has a case for it under `+known_miss=m2` (`make bench-misses`), which
  fails on the frozen RTL.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3, and `rumur` (Debian package, for
`make model` only).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, the early signoff runs and the target check (`.ci/run` calls it) |
| `make final LEVEL=mayapple_slice`, `make gds LEVEL=...` | the flow of one level through detailed routing, or to GDS, one saved database per stage under build/LEVEL/ |
| `make views` | the slice's abstract and its Liberty views, one corner a session, from the routed slice (`SLICE_VIEW_STAGE=6_cts` writes them from its clock tree, so that the top can start earlier) |
| `make signoff` | both levels to GDS, `signoff run` at each level with the functional and the shift workload, then the scan shift simulation, the four-state simulation and the own checks (flat timing, stagger, SLVT and hold-buffer shares, outline) |
| `make handoff` | GDS, abstract, netlist and SPEF of both levels, the slice's Liberty views and the constraints, in build/handoff/ |
| `make bench`, `make bench-misses` | the testbench on the RTL, all runs; the known misses |
| `make model-test`, `make model` | the reference model's self-test; the two Murphi models (outside CI) |

build/ is made by the flow. It may be a link to a cache folder, and it is never committed.
