# Mayapple-NRE

Mayapple-NRE is the floating-point in-network reduction engine of a scale-up accelerator switch.
It takes contributions to 64-byte lines on four 256-bit streams, adds the contributions of each
line in ascending source-port order in FP32 (BF16 lines are widened, accumulated in FP32 and
rounded once), and sends every finished line once on one of four result streams. It is built in
ASAP7 at 850 MHz as one top level (`mayapple`) and four copies of one hardened slice
(`mayapple_slice`), with 24 SRAM macros. The specification is doc/specification.rst, the ports
and registers are in doc/interface.rst, and the review findings are in doc/design_review.rst.

![top level after placement (run top-b): staging and table SRAMs in the west column, four slices in the east column](runs/mayapple_place.png)

The design is in its first full pass, and it is not signed off. The RTL is frozen (commit
fda02d6, outline in the specification, section Outline). Both levels have been taken through clock tree synthesis,
and the slice through global routing. No level has been routed in detail,
no GDS exists yet, and `make signoff` has not run end to end.

## Targets and results

Bench, coverage and mutant figures come from signoff's checks at both levels in a run of
`.ci/run` on a clean clone of commit 46fdde1 (the RTL and bench are unchanged since), and flow figures
from the runs named in runs/runs.rst. A dash means that the stage which measures the target has
not run yet.

| target | limit | measured | run |
|---|---|---|---|
| latency, uncontended (`latency_cycles`) | at most 18 cycles | 16 (FP32 14, BF16 16) | bench `+test=latency` |
| latency, worst arrival order | reported | 28 (FP32 26, BF16 28) | bench `+test=latency` |
| adder lanes | 4 to 8 | 8 | bench `+test=workload` |
| FP32 throughput, `fp32_line_cycles` x lanes | at most 16 | 27.5 (3.434 x 8), missed | bench `+test=workload` |
| BF16 throughput, `bf16_line_cycles` x lanes | at most 32 | 32 (4.0 x 8) | bench `+test=workload` |
| setup at SS with 5% OCV, slice | slack >= 0 | +0.8 ps after the clock tree on placement parasitics, -139.7 ps on global-route parasitics before repair | slice-c |
| hold at SS and FF, slice | slack >= 0 | +6.3 ps after the clock tree, placement parasitics | slice-c |
| setup at SS, top | slack >= 0 | -199.7 ps after the clock tree (AXI ready outputs) | top-b |
| hold at FF, top | slack >= 0 | -153.6 ps, TNS -72,704 ps; repair stopped at its buffer budget | top-b |
| shift groups apart | at least 300 ps at SS and FF | - (delay chain measured at about 720 ps per tap at SS and 360 ps at FF on placed data) | needs the routed top |
| hold buffers | under 10% of cell area | 2.99% at the slice's clock tree (3,460 buffers); 4.35% at the top's (6,496), where repair stopped at its limit of 10% of instances with hold still missed | slice-c, top-b, final-shares on 6_cts |
| SLVT share | at most 25% of instances | 4.0% (slice), 1.0% (top) after the clock tree, taps aside | slice-c, top-b, final-shares on 6_cts |
| static IR drop | 3% per rail at 1.25 x power (0.8% slice, 1.6% top) | - | needs routing |
| slice cells | planned 56,000, at most 1.5 x in synthesis | 48,654 synthesized, 59,723 instances after the clock tree | slice-c |
| top cells | planned 34,000, at most 1.5 x in synthesis | 47,418 synthesized without buffers and ties (signoff size check passes) | top-b |
| outline | about 2:1, long sides west and east, channels at most 12 um | 234.1 x 491.4 um (2.10), channels 10.7 to 10.9 um | floorplan of top-b |
| slice utilization | 54% | 54.5% at the scan stage | slice-c |
| mutants, top | 85% of 30 | 25 of 30 (83.3%), control 19 of 20 | `.ci/run` on 46fdde1 |
| mutants, slice | 85% of 30 | 29 of 30, control 17 of 20 | `.ci/run` on 46fdde1 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `.ci/run` on 46fdde1 |

## What is closed and what is open

Closed: the specification and interface, the review table, both Murphi models (`make model`),
the reference model and its self-test, the RTL of both levels (frozen), twelve bench runs with
100% line and branch coverage, and SDC for func, shift and capture at both levels. The flow is
written from synthesis to GDS and hand-off (`make gds`, `make views`, `make handoff`, `make
signoff`), but its stages after global routing have not run yet. The project's own checks are
written: scan shift simulation, four-state simulation, flat timing, stagger, and SLVT,
hold-buffer and outline shares. Each was seen to fail on a broken input. The scan
shift and four-state simulations pass on the slice's clock-tree netlist, and on a top netlist
stitched outside the flow, but have not run on the routed netlists.

Open, each in signoff/pending, runs/ or below:

- Detailed routing, GDS, the hand-off views from the routed slice, `signoff run` at either level,
  power and IR for both workloads, and the own checks on routed data have not run. The slice's
  global route kept restarting its extra rounds, dropping the clock tree's non-default rule from
  one net at a time, for over an hour. With the rule taken off first it ends with an overflow of
  4,513, nearly all horizontal and around the two columns of partial-sum SRAMs, and setup falls to
  -139.7 ps on its parasitics. The slice floorplan needs the SRAMs out of the west-to-east flow
  before detailed routing is worth running (runs/first-pass-clock-tree.rst).
- The top's clock tree: a cloned clock select (fixed in placement, not yet rerun) and nested clock
  gates on the AXI registers leave the AXI branch 154 ps late at FF, so hold repair ran out of
  buffers at -153.6 ps (runs/first-pass-clock-tree.rst).
- FP32 throughput misses its goal (3.43 cycles per contribution against 2). Transfers to one
  entry are at least three cycles apart, and the four-entry ingress buffer holds each
  contribution for about ten cycles.
- Mutants at the top: 25 of 30 caught, one short of the bar. Of the survivors, a lane's
  distance-two forwarding select is never used, two look equivalent but their proof did not
  finish, one shows only in shift, and one enables a table read in test mode that no output uses.
- A FREE while a request for the flushed entry still waits in the slice's request queue reopens
  the line (M-2). The bench has a case for it under `+known_miss=m2` (`make bench-misses`), which
  fails on the frozen RTL.
- Two constant result address pins of the top (result0_addr[0], result1_addr[0]) are placed
  outside their slice's span on the east edge (floorplan check, signoff/pending).
- The delay chain's taps (10 cells, about 720 ps at SS and 360 ps at FF per tap on placed data)
  have not been checked against the routed clock arrivals (DR-11).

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
