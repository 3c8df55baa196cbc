# Mayapple-NRE

Mayapple-NRE is the floating-point in-network reduction engine of a scale-up accelerator switch.
It takes contributions to 64-byte lines on four 256-bit streams, adds the contributions of each
line in ascending source-port order in FP32 (BF16 lines are widened, accumulated in FP32 and
rounded once), and sends every finished line once on one of four result streams. It is built in
ASAP7 at 850 MHz as one top level (`mayapple`) and four copies of one hardened slice
(`mayapple_slice`), with 24 SRAM macros. The specification is doc/specification.rst, the ports
and registers are in doc/interface.rst, and the review findings are in doc/design_review.rst.

![top level after placement: staging and table SRAMs in the west column, four slices in the east column](runs/mayapple_place.png)

The design is at the trial-netlist stage: RTL, testbench, models, constraints and a flow through
placement. It is not signed off. No level has been routed yet.

## Targets and results

Bench figures come from the CI run of commit f27c3b5 (signoff's bench check at both levels), and
flow figures from the runs named in runs/runs.rst. A dash means that the stage which measures the
target has not run yet.

| target | limit | measured | run |
|---|---|---|---|
| latency, uncontended (`latency_cycles`) | at most 18 cycles | 16 (FP32 14, BF16 16) | bench `+test=latency` |
| latency, worst arrival order | reported | 28 (FP32 26, BF16 28) | bench `+test=latency` |
| adder lanes | 4 to 8 | 8 | specification, bench `+test=workload` |
| FP32 throughput, `fp32_line_cycles` x lanes | at most 16 | 27.5 (3.434 x 8), missed | bench `+test=workload` |
| BF16 throughput, `bf16_line_cycles` x lanes | at most 32 | 32 (4.0 x 8) | bench `+test=workload` |
| setup at SS with 5% OCV, slice | slack >= 0 (placement goal about -60 ps) | -8.5 ps WNS, -24.5 ps TNS at placement | runs/slice-trial-place.rst, slice-b |
| setup at SS with 5% OCV, top | slack >= 0 (placement goal about -60 ps) | +43.5 ps WNS, 0 TNS at placement | runs/top-trial-place.rst, top-a |
| hold at SS and FF | slack >= 0 | - | needs the clock tree |
| shift groups apart | at least 300 ps at SS and FF | - | needs the clock tree |
| hold buffers | under 10% of cell area | - | needs the clock tree |
| SLVT share | at most 25% of instances | 3.6% (slice), 0.0% (top), placed | runs/runs.rst |
| static IR drop | 3% per rail at 1.25 x power | - | needs routing |
| slice cells | planned 56,000, at most 1.5 x in synthesis | 49,313 synthesized, 56,697 placed instances | runs/slice-trial-place.rst, slice-b |
| top cells | planned 34,000, at most 1.5 x in synthesis | 62,663 placed instances with 8,439 taps | runs/top-trial-place.rst, top-a |

## What is closed and what is open

Closed: the specification and interface, the review table, both Murphi models (`make model`),
the reference model and its self-test, the RTL of both levels, the eleven bench runs (all pass on
the RTL in signoff's bench check), SDC for func, shift and capture at both levels, and the flow
through placement for both levels.

Open, each in signoff/pending or below:

- FP32 throughput misses its goal (3.43 cycles per contribution against 2). Transfers to one
  entry are at least three cycles apart, and the four-entry ingress buffer holds each
  contribution for about ten cycles.
- Mutants at the top: 21 of 30 caught (70%, the bar is 85%), while the control-logic draw passes.
  The survivors sit in test-mode logic (delay chain, clock select, the SRAM wrappers' test hold), a
  BF16 rounding sticky bit, a lane sum bit, tracker picks and a counter reset, and need sharper
  bench cases. The slice's draw passes: 28 of 30, and 16 of 20 in control logic
  (runs/mutants-yosys-read.rst).
- A FREE while a request for the flushed entry still waits in the slice's request queue reopens
  the line (found by the message model). The RTL does not hold such a FREE yet.
- The two traces found by the message model (a park into a slot whose flushed line still has a
  park write pending, and a lapsed grant parked and released through the buffer bypass) have no
  directed bench case yet.
- Scan stitching, clock tree, routing, GDS, hand-off views, power and IR, and the project's own
  scripts for stagger, SLVT, hold-buffer share, the scan shift simulation and flat timing come
  with the first full pass.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and `rumur` (Debian package, for `make model` only).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench and mutants at both levels, the slice flow through global placement, the early signoff runs and the target check (`.ci/run` calls it) |
| `make slice-place`, `make top-place` | the flow through placement, one saved database per stage under build/LEVEL/ |
| `make bench` | the testbench on the RTL, all runs |
| `make model-test` | the reference model's self-test |
| `make model` | the two Murphi models (outside CI) |

build/ is made by the flow. It may be a link to a cache folder, and it is never committed.
