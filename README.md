# Mayapple-NRE

Mayapple-NRE is the floating-point in-network reduction engine of a scale-up accelerator switch.
It takes contributions to 64-byte lines on four 256-bit streams, adds the contributions of each
line in ascending source-port order in FP32 (BF16 lines are widened, accumulated in FP32 and
rounded once), and sends every finished line once on one of four result streams. It is built in
ASAP7 at 850 MHz as one top level (`mayapple`) and four copies of one hardened slice
(`mayapple_slice`), with 24 SRAM macros. The specification is doc/specification.rst, the ports
and registers are in doc/interface.rst, and the review findings are in doc/design_review.rst.

![routed slice (runs slice-e and slice-f, which have the same placement): the four partial-sum SRAMs against the north and south edges, flops in blue, buffers in green, other cells and fillers in grey](runs/mayapple_slice_final.png)

The design is in its first full pass, and it is not signed off. The RTL is frozen (commit
fda02d6, outline in the specification, section Outline). `make signoff` on commit 78514af rebuilt
both levels from an empty build folder (runs slice-f and top-g in runs/runs.rst, record in
runs/fifth-pass.rst). The rebuilt slice's sign-off is SIGNOFF OPEN: 22 checks pass, and routing,
DRC, LVS, slack, clock slew and electrical limits are open in signoff/pending. Its shift workload
and scan shift simulation pass. The rebuilt top's scan shift and four-state simulations pass,
and on its shift workload power passes and the drop misses (6.75% against 1.6%). `make signoff`
was stopped before the top's whole run and the own checks, to end the pass, so the rebuilt top
has no sign-off verdict yet. The top's whole sign-off run on the earlier layout
top-f (commit c050f03, with 48 GB of swap beside 47 GB of memory) ended SIGNOFF FAIL on the
record alone, because runs/signoff.csv has no row for the top: 19 checks passed, and slack,
clocks, electrical, IR drop, routing, DRC, LVS, mutants, levels and goals are open. Every miss
of both levels stands in signoff/pending with its figure.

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
| setup at SS with 5% OCV, slice | slack >= 0 | -307.1 ps in func (1,581 of 19,372 endpoints), sign-off on the routed slice with no repair after routing | slice-f, `make signoff` on 78514af |
| hold at SS and FF, slice | slack >= 0 | -42.1 ps at SS (capture, scan_en into result registers), -29.3 ps at FF (scan paths), sign-off | slice-f, `make signoff` on 78514af |
| setup at SS, top | slack >= 0 | -422.1 ps in func (1,947 of 39,272 endpoints) in sign-off and in flat timing; -2,789.5 ps in capture from scan_en | top-f, sign-off group A on 308401d, own-checks on ce2d60f |
| hold at SS and FF, top | slack >= 0 | sign-off: -83.6 ps at SS and -78.5 ps at FF in func, -122.4 ps at SS in shift; flat timing: -136.6 / -78.5 ps in func, -99.7 / -89.8 ps in shift, -161.3 / -81.0 ps in capture (SS / FF) | top-f, as above |
| shift groups apart | at least 300 ps at SS and FF | missed: smallest offset 41.4 ps at FF (top group to slice 0's) and 141.9 ps at SS (slice 2's to slice 3's); the groups' own arrivals spread 170 to 393 ps at FF and 234 to 772 ps at SS | top-g, stagger on 78514af with the parasitics of sign-off's run with --only |
| hold buffers | under 10% of cell area | slice 3.33% (3,896 buffers), top 5.97% (6,484 HB4xp67), final-shares on the routed databases | slice-f, top-g |
| SLVT share | at most 25% of instances | slice 4.5%, top 0.7%, final-shares on the routed databases | slice-f, top-g |
| static IR drop | 3% per rail at 1.25 x power (0.8% slice, 1.6% top) | slice 0.55% per rail (functional workload, 41.36 mW at TT) and within its share on the shift workload (0.857 mW), in slice-e and slice-f; top 7.59% on VDD and 6.29% on VSS, missed (functional workload, 229.24 mW at TT), and 6.75% on the shift workload, which counts each slice at its functional 41.36 mW (3.35% with the slices counted by their Liberty alone, in a trial) | slice-e, top-f, `make signoff` and group A |
| slice cells | planned 56,000, at most 1.5 x in synthesis | 48,654 synthesized, 57,783 cells in the routed slice without taps and fill | slice-e |
| top cells | planned 34,000, at most 1.5 x in synthesis | 47,418 synthesized without buffers and ties (signoff size check passes) | top-b |
| outline | about 2:1, long sides west and east, channels at most 12 um | 234.1 x 491.4 um (2.10), channels 10.68 to 10.87 um | routed top, final-shares |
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
input. On the routed netlists the scan shift simulation (8 chains in the slice, 40 at the top
with four slices) and the four-state simulation pass at both levels. The SLVT and hold-buffer
shares pass at both levels (slice 4.5% and 3.33%, top 0.7% and 5.97% on slice-f and top-g), and so do the outline
checks (final-shares). `make signoff` has run once from end to end on commit 813211f; the steps
that failed on the sign-off configuration or on the flat-timing check's count of parasitics were
run again after the fixes (runs/fourth-pass.rst). On commit 78514af it rebuilt both levels from an
empty build folder and ran every step but the top's whole run and the own checks
(runs/fifth-pass.rst). The routed top (top-g) is in runs/mayapple_final.png.

Open, each in signoff/pending, runs/ or below:

- Routing. The first pass stops detailed routing early: the slice after three iterations with
  7,293 violations (slice-f; sign-off's checker finds 6,959 and 1,013 shorts, its DRC deck 197
  markers), the top after one with 30,983 (top-f; sign-off's checker 21,512). The slice's global
  route overflows by 3,153, mostly over the north SRAM at 54% of the width. The top's overflowed
  by 1,447 in top-f, mostly on M6 at the slices' west pins, once the router may cross the slices
  on M7 (runs/third-pass.rst), and by 1,047 in top-g. There is no repair after detailed routing
  yet, and the routed slice misses setup by 307.1 ps and hold by 42.1 ps in sign-off.
- The top's sign-off. With 48 GB of swap, a whole `signoff run` of the top fits the machine (75.2
  GB of memory and swap at its peak) and took 89 minutes on top-f (commit c050f03). It failed the
  record alone, because runs/signoff.csv has no row for the top, which needs a run with --record
  on the layout that is signed off. Its figures equal those of the groups of the fourth pass:
  setup -422.1 ps in func at SS, where the FF-only hold repair put hold buffers on SS-critical
  paths; -2,789.5 ps in capture through a chain of about 70 buffers on scan_en, which the flow's
  constraints hold constant; register clock slew up to 230.1 ps at TT; slew up to 1.382 ns at the
  first clock select's inputs; IR drop 7.59% against 1.6%, at the table SRAMs on the west edge;
  21,512 routing violations, 3,164 shorts between nets and no open net; 2,508 DRC markers on 240
  of 1,200 windows; 1,282 LVS shorts, one VDD to VSS, after one iteration of detailed routing.
  The rebuilt top (top-g, commit 78514af) has not had its whole run. Sign-off's checks of the
  record, run on it with --only, give setup -520.5 ps in func at SS (1,777 of 39,272
  endpoints), -2,993.7 ps in capture from scan_en, and hold -82.3 ps at SS and -79.3 ps at FF in
  func and -126.7 ps at SS in shift; the bench, size, placement and power checks pass. Exceptions and constrained pass too. Its
  routing check did not end within the pass, so the run with --record did not end,
  runs/signoff.csv has no row for the top yet, and the next whole run fails the record unless a
  run with --record comes first.
- Own checks on the routed levels. On top-f (own-checks on commit ce2d60f) flat timing fails in
  every mode (setup -422.1 ps in func at SS; hold -136.6 ps at SS and -78.5 ps at FF in func).
  On top-g (commit 78514af, with the netlist and parasitics of sign-off's run with --only) the
  stagger script fails at both corners (smallest offset 41.4 ps at FF and 141.9 ps at SS,
  against 300 ps), and the shares and the outline pass. Flat timing on top-g fails in func (setup
  -520.5 ps at SS, hold -131.9 ps at SS and -108.0 ps at FF); its shift and capture sessions were
  stopped before they ended.
- The top's shift-workload drop counts each slice at the 41.36 mW of the slice's own functional
  run, since sign-off takes a block's power from its own run; the slice's shift power is 0.857 mW.
- The top's clock and test unit is placed by the placer, partly in the channels, not along the
  north edge as planned. A trial that moved it there and blocked the channels was dropped
  (runs/third-pass.rst).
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
| `make final LEVEL=mayapple_slice`, `make gds LEVEL=...` | the flow of one level through detailed routing and fill, or to GDS, one saved database per stage under build/LEVEL/ |
| `make views` | the slice's abstract and its Liberty views, one corner a session, from the routed slice (`SLICE_VIEW_STAGE=6_cts` writes them from its clock tree, so that the top can start earlier) |
| `make signoff` | both levels to GDS, `signoff run` at each level with the functional and the shift workload, the scan shift simulation, the four-state simulation and the own checks (flat timing, stagger, SLVT and hold-buffer shares, outline). The slice's steps run while the top is built, and the top's whole run runs alone, because it needs about 75 GB of memory and swap. With less than 90 GiB of memory and swap the top's checks run in three groups (`TOP_SIGNOFF_WHOLE=1` forces the whole run). Each step's log and exit status are in build/signoff/steps/ |
| `make picture LEVEL=...` | a picture of the routed level in build/LEVEL/final.png, as in runs/ |
| `make handoff` | GDS, abstract, netlist and SPEF of both levels, the slice's Liberty views and the constraints, in build/handoff/ |
| `make bench`, `make bench-misses` | the testbench on the RTL, all runs; the known misses |
| `make model-test`, `make model` | the reference model's self-test; the two Murphi models (outside CI) |

build/ is made by the flow. It may be a link to a cache folder, and it is never committed.
