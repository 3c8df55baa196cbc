# Mayapple-NRE

Mayapple-NRE is the floating-point in-network reduction engine of a scale-up accelerator switch.
It takes contributions to 64-byte lines on four 256-bit streams, adds the contributions of each
line in ascending source-port order in FP32 (BF16 lines are widened, accumulated in FP32 and
rounded once), and sends every finished line once on one of four result streams. It is built in
ASAP7 at 850 MHz as one top level (`mayapple`) and four copies of one hardened slice
(`mayapple_slice`), with 24 SRAM macros. The specification is doc/specification.rst, the ports
and registers are in doc/interface.rst, and the review findings are in doc/design_review.rst.

![routed slice (run slice-j, RTL of 69355de, flow of 866610e): the four partial-sum SRAMs in one row against the south edge, flops in blue, buffers in green, other cells and fillers in grey](runs/mayapple_slice_final.png)

The design is not signed off. The RTL was frozen at commit fda02d6 for the first full pass, and has
changed four times since, each for a failing figure: the M-2 fix (a FREE marks the requests of the
flushed line, ba5027c), the throughput change (a slice takes back-to-back contributions to one
line, FP32 throughput 27.5 to 16 against 16, c663f96, doc/throughput_change.rst, reviewed as TC-1
to TC-10), the top's size (103,270 to 61,942 cells against 96,000, 6413dc8) and the FREE's marks
on requests that wait in an ingress for a request credit. The last adds the slice port
req_stale, and every layout named below is of the RTL before it. The flow now
repairs in every mode (stage 6_repair), puts a buffer at every port, builds scan_en as a tree,
repairs after global routing, has an ECO stage on the routed database, and takes its wire RC from
sign-off's extraction (runs/correlation.rst). The floorplan puts the slice's SRAMs in one row and
its requests on its north edge (global route after placement 2,340 to 1 overflow in the slice, 776
to 25 at the top, runs/floorplan-congestion.rst), and the top's grid is laid out from a current
budget (sign-off's drop estimate 1.39% against 1.6%, runs/grid-budget.rst). The seventh pass
(runs/seventh-pass.rst) ran the new flow on the new RTL to the stages named there; no layout of it
is routed in detail, and no `signoff run` has judged one. The eighth pass (runs/eighth-pass.rst, commit
efd05d1) ran both levels again from synthesis: the slice (slice-h) reached global route with no
overflow at -38.7 ps of setup and +0.7 ps of hold, and the top's clock tree (top-j) now legalizes but
ends at -719.3 ps of setup and -347.5 ps of hold, with a tree that is still to be rebuilt.
The ninth pass (runs/ninth-pass.rst, flow of commit 6111074) routed the new RTL's slice (slice-i)
in detail with no violation by the router's count, repaired setup on extracted parasitics by
threshold-voltage changes in a new ECO stage (-19.8 to +2.2 ps), and ran the slice's `signoff
run`: not signed off, but routing, DRC, LVS, setup and the electrical checks pass for the first
time; hold misses by 4.4 ps at FF on four SRAM write-data pins, and the clock slew, RTL-comparison,
die-area and record misses stand in signoff/pending. The top's clock tree (top-k) was rebuilt from
the slices' pins back (registers 969 to 1,195 ps behind the port, against 1,470 to 1,945 ps), but
the top still misses setup by 548.7 ps after its repair stage and has not been routed.
The tenth pass (runs/tenth-pass.rst, flow of 866610e) ran the slice (slice-j) from synthesis to
sign-off again after four fixes at their causes: synthesis maps memories to registers without
widening them or merging registers into read ports, so the RTL comparison passes; the slice keeps
its frozen outline (16,711 um2 against the goal of 16,720); the SRAMs' clock pins join the nearest
leaf buffer's net; and a band along the slice's west edge, which its own router leaves free, took
the top's placement congestion at the slices' edge away (top-k's placement routed globally with 13
overflow instead of 1,233). Slice-j's `signoff run --record` passes 24 checks, and the RTL, goals
and record checks fail only on their pending rows, now removed. Two misses stand at the slice:
setup -3.5 ps on one port path that carries hold buffers, and hold -3.1 ps at FF on four SRAM
write-data pins with the clock slew miss (72.0 ps at TT at 14 pins) on the same overloaded leaf.
The top (top-l) reached its repair stage, which stopped on its mode check at -381.1 ps of setup.
The eleventh pass (runs/eleventh-pass.rst) gives each SRAM's clock pins a buffer of their own
beside the nearest leaf buffer, repairs hold once more after the route that follows the repair at
global route, adds a hold pass to the ECO stage and reads its constraints after the SPEF, so that
its port budgets count from sign-off's reference register, and writes the repair stage's reports
one corner a session. The slice (slice-k) reached global route at -19.4 ps of setup and -1.9 ps of
hold, and its first detailed route stopped at 614 spacing markers between the west pins and the
floorplan's band obstructions, which the detailed route stage now trims; its second route had not
finished at this commit. At the top (top-m) a pass after the clock tree moves the delay chains
of early clock gates ahead of them (enables -103.9 to -14.2 ps), but the repair stage still stops
on its mode check at -353.3 ps of setup, on the scan ports' func-mode budgets across the slice
column and on hold buffers that share the result-ready inputs' paths to the result gates.
The twelfth pass (runs/twelfth-pass.rst, flow of a5e9fbb) judged slice-k in sign-off and fixed its
last misses in the ECO stage: an SRAM's clock twin in SLVT where its inputs miss hold, a clock pass
that splits a leaf over the clock slew limit and routes the change, and capturing registers in a
slower flavour. On that layout `make signoff-slice SIGNOFF_RECORD=1` passes 26 checks, and slack and
clocks fail only on their pending rows, with nothing failing under them; this commit removes both
rows, and no run has been made since, so the slice is not yet recorded as signed off. At the top
(top-n) the scan ports carry no setup check in func (proved by the scan shift check), the clock
trunks are rebuilt (mean register arrival 1,017 to 769 ps at SS) and clock gate enables are kept
free of hold buffers; the repair stage still stops on its mode check at -110.0 ps, on AXI ready
outputs driven from a core-clock register, and global route by hand ends at -239.5 ps with 610
overflow.

The last layouts that sign-off judged are slice-f and top-g, built on the frozen RTL by `make
signoff` on commit 78514af (runs/fifth-pass.rst) and run through every sign-off step on 193d936
(runs/sixth-pass.rst): both levels SIGNOFF OPEN, the slice with 21 checks passed and the top with
19. Their flow figures below are the frozen RTL's. Every miss stands in signoff/pending with its
figure.

## Targets and results

Bench figures come from `make bench` on commit 0a001fe, coverage and mutant figures from
signoff's checks at both levels in a run of `.ci/run` on a clean clone of commit 5cd7cdf (the RTL
and bench of 0a001fe), and flow figures from the runs named in runs/runs.rst. Flow and sign-off
figures of slice-f and top-g are the frozen RTL's. A dash means that the stage which measures the
target has not run yet.

| target | limit | measured | run |
|---|---|---|---|
| latency, uncontended (`latency_cycles`) | at most 18 cycles | 18 (FP32 16, BF16 18) | bench `+test=latency`, `make bench` on 0a001fe |
| latency, worst arrival order | reported | 30 (FP32 28, BF16 30) | bench `+test=latency`, as above |
| latency, members arriving in one cycle | reported | 29 (FP32 21, BF16 29, four members) | bench `+test=latency`, as above |
| adder lanes | 4 to 8 | 8 | bench `+test=workload` |
| FP32 throughput, `fp32_line_cycles` x lanes | at most 16 | 16 (2.000 x 8), met; 27.5 on the frozen RTL | bench `+test=workload`, as above; goals check on c663f96 |
| BF16 throughput, `bf16_line_cycles` x lanes | at most 32 | 32 (4.000 x 8) | bench `+test=workload`, as above |
| setup at SS with 5% OCV, slice | slack >= 0 | met in sign-off on slice-k2 (the slack check fails only on its pending row, removed here), +6.4 ps on the flow's extraction; before: -3.47 ps in func, 1 endpoint (a port path with three hold buffers), +5.8 ps on the flow's extraction after the ECO stage; +2.17 ps on slice-i; -307.1 ps on the frozen RTL's slice-f | slice-k2, `make signoff-slice` on the layout of a5e9fbb's flow; slice-j; slice-i; slice-f |
| hold at SS and FF, slice | slack >= 0 | met in sign-off on slice-k2 (+0.26 ps, runs/signoff.csv); before: -3.1 ps at FF in every mode (4 endpoints, sum registers into one partial-sum SRAM's write data), passes at SS; -4.4 ps on slice-i; -42.1 / -29.3 ps on slice-f | slice-k2, as above; slice-j; slice-i; slice-f |
| setup at SS, top | slack >= 0 | -520.5 ps in func (1,777 of 39,272 endpoints) in sign-off and in flat timing; -2,993.7 ps in capture from scan_en (flat: -4,143.4 ps); on the new RTL -80.1 ps at placement, and +314 ps in capture on the old RTL once scan_en is a tree | top-g, `make signoff` on 193d936; top-i; top-h |
| hold at SS and FF, top | slack >= 0 | sign-off: -82.3 ps at SS and -79.3 ps at FF in func, -126.7 ps at SS in shift, -133.8 ps at SS in capture; flat timing: -131.9 / -108.0 ps in func, -128.4 / -100.8 ps in shift, -162.3 / -138.2 ps in capture (SS / FF) | top-g, as above |
| shift groups apart | at least 300 ps at SS and FF | missed at FF: smallest offset 41.4 ps (top group to slice 0's), 249.3 to 253.7 ps between slices; met at SS (smallest margin +29.2 ps, slice 3's to the next top edge); spreads beyond each group's tap 124 to 125 ps (slices) and 170.5 ps (top) at FF, 169 to 172 ps and 234.0 ps at SS | top-g, stagger check of f08438a on the sign-off outputs of 193d936 |
| hold buffers | under 10% of cell area | slice 3.33% (3,896 buffers), top 5.97% (6,484 HB4xp67), final-shares on the routed databases | slice-f, top-g |
| SLVT share | at most 25% of instances | slice 4.5%, top 0.7%, final-shares on the routed databases | slice-f, top-g |
| static IR drop | 3% per rail at 1.25 x power (0.8% slice, 1.6% top) | slice 0.55% per rail (functional workload, 41.36 mW at TT) in slice-f, and within its share on the shift workload (0.857 mW, taken with the slice's clock at rest, so too low; runs/bench-survivors.rst); top 1.393% on VDD and 1.316% on VSS on the functional workload, an estimate by sign-off's ir check on the grid of this pass built over top-g's routed cells (7.57% and 6.29% on top-g's own grid), and 0.83% and 0.93% on the shift workload by the project's solver, with each slice at its shift power | slice-f; grid estimate on 5d249b2, runs/grid-budget.rst |
| slice cells | planned 56,000, at most 1.5 x in synthesis | 49,386 synthesized (48,654 at freeze) | slice-j, signoff size check |
| top cells | planned 64,000, at most 1.5 x in synthesis | 61,942 synthesized without buffers and ties, 26,873 flops (signoff size check passes) | size check on 6413dc8, runs/top-size.rst |
| outline | about 2:1, long sides west and east, channels at most 12 um | 234.1 x 491.4 um (2.10), channels 10.68 to 10.87 um | routed top, final-shares |
| slice utilization | 54% | the frozen core of 15,876 um2 at 54.7% with the present cells (die 150.228 x 111.24 um, 16,711 um2 against the goal of 16,720) | slice-j floorplan and sign-off |
| mutants, top | 85% of 30 | 30 of 30 (2 more proved equivalent), control 20 of 20 | `.ci/run` on a clean clone of 5cd7cdf |
| mutants, slice | 85% of 30 | 29 of 30 (1 more proved equivalent), control 17 of 20 | `.ci/run` on a clean clone of 5cd7cdf |
| coverage | 90% of lines and branches | 100% and 100% at both levels (slice 660 lines and 225 branches, top 1,116 and 411) | `.ci/run` on a clean clone of 5cd7cdf |

## What is closed and what is open

Closed: the specification and interface, the review table, both Murphi models (`make model`),
the reference model and its self-test, the RTL of both levels (changed since freeze as above), the bench's twelve runs
in design.json and its extra runs (two back-to-back runs and the small-lines run), of which all but the breach and small-lines runs pass (below), and SDC for func, shift and capture at both levels. The flow is
written from synthesis to GDS and hand-off (`make gds`, `make views`, `make handoff`, `make
signoff`). The project's own checks are written: scan shift simulation, four-state simulation,
flat timing, stagger, and SLVT, hold-buffer and outline shares. Each was seen to fail on a broken
input. On the routed netlists the scan shift simulation (stitched with 8 chains in every group,
before the present split of 16 at the top and 6 in each slice) and the four-state simulation pass
at both levels. The SLVT and hold-buffer
shares pass at both levels (slice 4.5% and 3.33%, top 0.7% and 5.97% on slice-f and top-g), and so do the outline
checks (final-shares). `make signoff` has run once from end to end on commit 813211f; the steps
that failed on the sign-off configuration or on the flat-timing check's count of parasitics were
run again after the fixes (runs/fourth-pass.rst). On commit 78514af it rebuilt both levels from an
empty build folder and ran every step but the top's whole run and the own checks
(runs/fifth-pass.rst), and on commit 193d936, with that build folder kept, it ran every step to
the end in 3 hours 29 minutes (runs/sixth-pass.rst). The routed top (top-g) is in
runs/mayapple_final.png.

Open, each in signoff/pending, runs/ or below:

- The twelfth pass (runs/twelfth-pass.rst). The slice's sign-off has to be run again without the
  removed pending rows. At the top (top-n) the repair stage's mode check stops make at -110.0 ps:
  the AXI ready outputs depend on a core-clock register and need an RTL change, and the staging
  SRAMs' write data carries hold buffers on paths critical at SS. Global route by hand: -239.5 ps,
  hold -2.2 ps, 610 overflow. The top's detailed routing, views of the final slice at the top,
  sign-off, flat timing, stagger and hand-off were not run.

- The eleventh pass (runs/eleventh-pass.rst). Slice-k's second detailed route, with the band
  obstructions trimmed, had not finished at this commit. Its ECO stage and sign-off, which judge
  the SRAM clock twins and the hold pass, follow it, and slice-j's misses stand until then. At the top (top-m) the clock latency
  is about 1.07 ns at SS, of which about 480 ps pads to slice 3's slow feed and to a late result
  gate, and a port path loses about 100 ps to derates over it. The repair stage's mode check stops
  at -353.3 ps (scan_out from slice 3 and scan_in into slice 0 in func mode, the latter behind five
  hold buffers of the shift pass), and global route by hand ends at -381.9 ps on the result-ready
  inputs into the result gates with 709 overflow (M6 696). The repair and global-route stages
  still read their constraints before any parasitics.
- The tenth pass (runs/tenth-pass.rst). Slice-j misses setup by 3.5 ps on one port path, whose
  three hold buffers the port's hold budget asked for, and hold at FF by 3.1 ps on four write-data
  pins of one partial-sum SRAM, whose clock arrives 39 ps after its writer's behind a leaf of 22
  registers; that leaf also has the clock slew miss (72.0 ps at TT at 14 pins). The west pins are
  now 1.4 um long, so that they end before the M6 straps (2.0 um in slice-j, whose detailed route
  still cleared its 54 markers against them); that floorplan has not been routed. At the top
  (top-l) the repair stage's mode check stopped the flow at -381.1 ps of setup, on the AXI ready
  outputs driven from a core-clock register, the result streams' ready inputs into the result
  clock gates, and the scan ports' wires to slices 2 and 3; its global route overflows by 876 on a
  few nets that cross the slice column on M6; the table SRAMs' AXI clock pins hang on a leaf net
  up to 460 um from its buffer; and its die (123,258 um2) misses the goal of 115,100 um2, since the
  ingress column carries the flops that the throughput change added.
- The ninth pass (runs/ninth-pass.rst), whose slice misses the tenth pass answered except for hold
  and clock slew. The routed slice-i fails sign-off on: hold at FF (-4.4
  ps, 4 endpoints), clock slew at TT (77.1 ps at 15 pins), the RTL comparison (473 RTL registers
  without a partner, while equiv against synthesis passes), the die area against its goal (17,069
  against 16,720 um2, outline frozen) and the figures record, which its runs did not write. The
  ECO stage repairs setup only: a hold pass stopped the timer on an assertion three times. At the
  top (top-k) the placement stage's global route overflows by 1,233, 1,220 of it in the one gcell column at
  the slices' west edge, where the global router counts a gcell that the slice's obstruction
  touches as full; the fix, a band along the slice's west edge, came in the tenth pass. Its clock tree
  leaves the gated branches of u_result0 up to 226 ps late, and its long scan wires to slices 2 and
  3 miss by up to 589.7 ps before the repair stage. The slice's views of its final database, the
  top's routing and sign-off, flat timing and stagger were not run on this RTL.

- The flow of this pass on the new RTL (runs/seventh-pass.rst). The slice (slice-g) placed with
  no overflow at -93.5 ps, and its clock tree stage ended at -146.9 ps of setup and -83.0 ps of
  hold after 98 minutes, because the clock gates' moves at a 10 ps tolerance re-time every
  register. The repair stage then closed hold in every mode at both corners (+15.4 ps at SS, +8.5
  ps at FF, on placement parasitics) and kept setup at -147.6 ps, and its mode check passed.
  Global routing had no overflow on any layer (3,153 in slice-f), and after its repair the slice
  stood at -41.9 ps of setup and +1.1 ps of hold on global-route parasitics, on tracker paths of
  50 cells. The top (top-i) placed at -80.1 ps, and its clock tree stage failed in detailed
  placement: the tree builder balanced about a hundred gated branches with 6,328 delay buffers, and
  2,081 cells found no room in the top's logic, which is now 1.3 times the count for which the
  ingress column was sized. Neither level has been routed on the new RTL.
- Routing. The first pass stops detailed routing early: the slice after three iterations with
  7,293 violations (slice-f; sign-off's checker finds 6,959 and 1,013 shorts, its DRC deck 197
  markers), the top after one with 29,546 (top-g; sign-off's checker 20,856, its DRC deck 2,237 markers). The slice's global
  route overflows by 3,153, mostly over the north SRAM at 54% of the width. The top's overflowed
  by 1,447 in top-f, mostly on M6 at the slices' west pins, once the router may cross the slices
  on M7 (runs/third-pass.rst), and by 1,047 in top-g. There is no repair after detailed routing
  yet, and the routed slice misses setup by 307.1 ps and hold by 42.1 ps in sign-off.
- The top's sign-off. With 48 GB of swap beside 47 GB of memory, the top's whole `signoff run`
  fits the machine (76.8 GB of memory and swap at its peak on top-g, 75.2 GB on top-f) and took 100 minutes on top-g in `make signoff` on 193d936. Its figures:
  setup -520.5 ps in func at SS, from a crossbar admit register to a staging SRAM's write data;
  -2,993.7 ps in capture through the buffered scan_en net, which the flow's constraints hold
  constant; hold -82.3 ps at SS and -79.3 ps at FF in func, where the hold repair at FF left
  -51.9 ps; register clock slew up to 211.0 ps at TT; slew up to 1.359 ns at the first clock
  select's inputs; IR drop 7.57% against 1.6%, at the table SRAMs on the west edge; 20,856
  routing violations, 3,042 shorts between nets and no open net; 2,237 DRC markers on 240 of
  1,200 windows; 1,263 LVS shorts, one VDD to VSS, after one iteration of detailed routing.
  The run with --record wrote the top's first row in runs/signoff.csv, and the whole run again
  without --record on ba8859f passed the record check against it (runs/sixth-pass.rst).
- Own checks on the routed levels (top-g and slice-f, `make signoff` on 193d936). Flat timing
  fails in every mode: setup -520.5 ps in func and -4,143.4 ps in capture at SS; hold -131.9 ps
  at SS and -108.0 ps at FF in func, worse than the top's own run; the worst path at SS ends on
  a register inside slice 1, which the top's run sees only through the slice's timing view. The stagger script failed at both corners (smallest offset
  41.4 ps at FF and 141.9 ps at SS, against 300 ps), with the delay chain that two groups share
  derated on both sides (runs/sixth-pass.rst). With that part given back, the check passes at SS
  and still fails at FF, and ten cells a tap can meet both rules only once the top's scan_clk
  path and the trees are rebuilt (run record *Stagger offsets and the groups' own spread*). The shares and the
  outline pass.
- The slice's timing views of slice-f, with which top-g's clock tree was balanced and its
  sign-off timed the slices, carry no wire parasitics: flow/views.tcl extracted them but never
  passed them to the timer. At SS they give the slice a mean clock-to-output of 252.1 ps and a
  mean clock arrival of 163.7 ps, where the extracted parasitics give 402.9 and 289.8 ps (`make
  handoff` on slice-f, whose views read the SPEF). views.tcl now reads the SPEF back; no view of a
  routed slice has been written with it yet.
- The top's shift-workload run now counts each slice at the power of the slice's own shift run
  (power.macro_mw, written by scripts/macro_power.py), but that power, 0.857 mW on slice-f, was
  taken with the slice's clock at rest, since the bench's shift run did not clock the flops until
  this pass (runs/bench-survivors.rst). Neither shift run has been repeated.
- The top's clock and test unit stood partly in the channels on top-g. The flow now places it
  as one row at the north edge from the scan_clk pin (flow/global_place.tcl), with a repeater every
  60 um on each slice's clock feed; its effect on the stagger is not measured yet.
- FP32 throughput meets its goal at exactly its limit (2.000 cycles a contribution x 8 lanes =
  16), so any stall in the steady part would miss it. The synthesized slice misses setup by about 160 ps
  in the tracker and the lanes without wires, and the placed slice of this pass by 93.5 ps in the
  tracker (runs/seventh-pass.rst): logic depth of 27 to 38 cells, which needs RTL work.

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
| `make place`, `make cts`, `make repair`, `make global-route`, `make detail-route`, `make eco` `LEVEL=...` | the flow of one level to that stage: `repair` runs a pass a session in shift, capture and func with both corners and fails when a mode got worse (scripts/mode_check.tcl); `eco` repairs on the routed layout's extracted parasitics and routes the changed nets again |
| `make correlation CORRELATION_BUILD=DIR` | the flow's placement and global-route estimates of the 100 worst paths against sign-off's extraction (runs/correlation.rst) |
| `ODB=... openroad -exit scripts/grid_check.tcl`, `openroad -exit scripts/ir_estimate.tcl` | the M6 tracks that the top's grid takes over each staging SRAM; OpenROAD's drop solver set up as sign-off's, for a grid before routing (runs/grid-budget.rst) |
| `make views` | the slice's abstract and its Liberty views, one corner a session, from the routed slice (`SLICE_VIEW_STAGE=6_cts` writes them from its clock tree, so that the top can start earlier) |
| `make signoff` | both levels to GDS, `signoff run` at each level with the functional and the shift workload, the scan shift simulation, the four-state simulation and the own checks (flat timing, stagger, SLVT and hold-buffer shares, outline). The slice's steps run while the top is built, and the top's whole run runs alone, because it needs about 75 GB of memory and swap. With less than 90 GiB of memory and swap the top's checks run in three groups (`TOP_SIGNOFF_WHOLE=1` forces the whole run). Each step's log and exit status are in build/signoff/steps/. `SIGNOFF_RECORD=1` adds --record to both levels' main runs, which then write their main figures to runs/signoff.csv (generated; committed after a change that moves them) |
| `make picture LEVEL=...` | a picture of the routed level in build/LEVEL/final.png, as in runs/ |
| `make handoff` | both levels' GDS, abstract, netlists, SPEF and Liberty at SS, TT and FF (one corner a session), standalone constraints by mode and corner, and sign-off's power and IR reports of both workloads, in build/handoff/, then checks them (*Mayapple-NRE integration notes*) |
| `make chain-map` | the chain map of *Mayapple-NRE test document*, section Chains, traced in the final databases of both levels |
| `make bench`, `make bench-misses` | the testbench on the RTL, all runs; the known misses |
| `make model-test`, `make model` | the reference model's self-test; the two Murphi models (outside CI) |

build/ is made by the flow. It may be a link to a cache folder, and it is never committed.
