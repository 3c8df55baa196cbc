# Mayapple-NRE

Mayapple-NRE is the floating-point in-network reduction engine of a scale-up accelerator switch.
It takes contributions to 64-byte lines on four 256-bit streams, adds the contributions of each
line in ascending source-port order in FP32 (BF16 lines are widened, accumulated in FP32 and
rounded once), and sends every finished line once on one of four result streams. It is built in
ASAP7 at 850 MHz as one top level (`mayapple`) and four copies of one hardened slice
(`mayapple_slice`), with 24 SRAM macros. The specification is doc/specification.rst, the ports
and registers are in doc/interface.rst, the test logic and bench are in doc/test.rst, and the
review findings are in doc/design_review.rst.

![routed slice (run slice-n, RTL of 084a171, flow of e8293e6): the four partial-sum SRAMs in one row against the south edge on the M5 strap pitch, flops in blue, buffers in green, other cells and fillers in grey](runs/mayapple_slice_final.png)

The design is not signed off, since the top lacks SIGNOFF PASS. The present RTL (since commit
084a171) has a result queue of five lines and five result credits in each slice, a FREE that marks
requests waiting in an ingress for a request credit, 16 scan chains in the top's group and 6 in
each slice, and test_mode timed in capture.

The slice signs off. Its present layout (slice-o, runs/eighteenth-pass.rst and
runs/nineteenth-pass.rst) was built with `make gds LEVEL=mayapple_slice` from an empty build folder
with the flow of 098dbe2, whose slice stages are those of e8293e6, and gave slice-n's figures at
every stage. The signoff-slice step of `make signoff` on 268c5e8 gives SIGNOFF PASS (29 checks):
setup +5.4 ps at SS, hold +19.8 ps at SS and +5.1 ps at FF, port skew 37.6 ps in func against 58.8
ps, and a static drop of 0.486% against the slice's share of 0.8%. The slice's shift-workload run
and its scan shift simulation pass too.

The last top judged by sign-off is top-p (runs/fourteenth-pass.rst and runs/fifteenth-pass.rst, flow
of 6ad6a6b with the ECO stage of 8b8a5e9, on the earlier slice-l's views). It fails slack, clocks,
electrical, routing, lvs, drc and its die area goal, as signoff/pending gives with each cause; the
flow of 8d12aa5 and later mends the traced causes. The next top, top-q (runs/sixteenth-pass.rst, on
slice-m's views), reached GDS with 7 detailed-route violations, and sign-off's slack check alone
read setup met in every mode and hold missed by up to 31.3 ps at FF, from u_control's registers into
ingress 0's table SRAM; its databases were lost with the build folder. The ECO stage now puts a
delay cell in front of every endpoint under 5 ps of hold at FF where setup has room, and routes at
the top too (commit 930ad9b). The top laid out on slice-n (top-r, runs/seventeenth-pass.rst, flow of
e8293e6) is routed in detail with 25 violations, all on result address nets at the slices' east
edge; its ECO stage, fill, GDS and sign-off did not run to their end, and its databases were lost
with the build folder. A preview of the ECO stage's passes on its detailed route, with the router
stubbed, read hold at FF -46.4 ps before the delay pass (ingress 0's table SRAM read address, the
cause of top-q's miss) and -5.5 ps after it, with setup +1.1 ps at SS. Earlier passes are recorded
in runs/ (runs/runs.rst lists them).

`make signoff` on a clean checkout of 098dbe2 stopped at the mode check of the top's repair stage,
so no step that needs the top's GDS ran. Top-t, laid out on slice-o's final views as `make signoff`
builds it (runs/nineteenth-pass.rst), shows the cause: after the stage's hold passes, two HB4xp67 on
a path into ingress 2's staging SRAM took func setup at SS from +1.5 to -10.7 ps. The check stops
the stage when a figure that was positive before the passes falls below -5 ps, or when one that was
negative falls by more than 5 ps. The stage now takes out, after its hold passes, every hold cell
that stands on a path missing func setup at SS (flow/repair_setup_room.tcl, commit 9c50c3d). On
top-t it took out four and left func setup at SS at +0.1 ps, and the mode check passed. Top-t's
global route stage then routed with no overflow. Its detailed route had not ended at this commit,
and no `make signoff` has run to its end since the change.

## Targets and results

Bench figures come from `make bench` on commit 8d12aa5 (the RTL of 084a171; the same figures as
on 9e0cd3d), slice flow and sign-off figures from slice-n (runs/seventeenth-pass.rst; `signoff run
signoff/mayapple_slice.toml -j 8 --record` on commit e8293e6), and top figures from the runs named.
The top's coverage and mutant figures come from `.ci/run` on a clean clone of commit 1644fa8 (10
steps passed in 1,005 s), the slice's from slice-n's sign-off. A dash means that the stage which
measures the target has not run on this RTL.

| target | limit | measured | run |
|---|---|---|---|
| latency, uncontended (`latency_cycles`) | at most 18 cycles | 18 (FP32 16, BF16 18) | bench `+test=latency` |
| latency, worst arrival order | reported | 30 (FP32 28, BF16 30) | bench `+test=latency` |
| latency, members arriving in one cycle | reported | 29 (FP32 21, BF16 29, four members) | bench `+test=latency` |
| adder lanes | 4 to 8 | 8 | bench `+test=workload` |
| FP32 throughput, `fp32_line_cycles` x lanes | at most 16 | 16 (2.000 x 8) | bench `+test=workload` |
| BF16 throughput, `bf16_line_cycles` x lanes | at most 32 | 32 (4.000 x 8) | bench `+test=workload` |
| lines of one or two members, cycles a line | 2 (FP32, one member), 4 (FP32, two members), 4 (BF16, one member) | 2.000, 3.980 and 4.000 | bench `+test=small_lines` |
| setup at SS with 5% OCV, slice | slack >= 0 | +5.4 ps in func, met in every mode | slice-n sign-off |
| hold at SS and FF, slice | slack >= 0 | +19.8 ps at SS, +5.1 ps at FF, every mode | slice-n sign-off |
| setup at SS, top | slack >= 0 | met in every mode (sign-off); +5.3 ps on the flow's extraction | top-p sign-off |
| hold at SS and FF, top | slack >= 0 | -19.1 ps at FF in func (7 endpoints), -71.1 ps at SS in shift (59 endpoints, scan_in into the slices) | top-p sign-off |
| shift groups apart | at least 300 ps at SS and FF | - (top-g, frozen RTL: 41.4 ps at FF, met at SS) | top-g, runs/stagger-spread.rst |
| hold buffers | under 10% of cell area | slice 3.32% (3,271 cells); top-p 6.44% (11,748 cells, a count that then left out the delay cells of the repair and global route stages) | final-shares on slice-n and top-p |
| SLVT share | at most 25% of instances | slice 9.7%; top 3.5% | final-shares on slice-n and top-p |
| static IR drop | 3% per rail at 1.25 x power (0.8% slice, 1.6% top) | slice: functional workload 0.486% (3.41 mV, 44.84 mW), shift workload 0.268% (31.9 mW), met; top-p: functional workload 1.004% on VDD and 1.055% on VSS (253.3 mW), met, so 1.54% at most on both levels together | slice-n sign-off and its shift run (`--only power,ir -D workload=shift`); top-p sign-off |
| slice cells | planned 56,000, at most 1.5 x in synthesis | 49,062 in the size check (passes) | slice-n sign-off |
| top cells | planned 64,000, at most 1.5 x in synthesis | 73,050 in the size check, the slices not counted (passes) | size check on 913e962 |
| outline | about 2:1, long sides west and east, channels at most 12 um | top 250.8 x 491.4 um floorplan; slice 150.228 x 111.24 um (16,711 um2 against the goal of 16,720) | top-o, slice-n |
| slice utilization | 54% sets the outline at RTL freeze | the frozen outline at 54.0% of the frozen RTL's cells; the present cells take 60.0% at the floorplan and 66% placed | target check and slice-l |
| scan chains | balanced, within one group | 16 chains of 1,762 to 1,763 flops in g0, 6 of 1,936 to 1,937 in each slice; longest 3.8% over the balanced 1,866.75; scan shift simulation passes on slice-n | target check, slice-n scan stitching and netlist (`make scan-shift`) |
| mutants, top | 85% of 30 | 29 of 30 (the survivor is equivalent at the ports), control 20 of 20 | `.ci/run` on 1644fa8 |
| mutants, slice | 85% of 30 | 30 of 30, control 18 of 20 | `.ci/run` on 1644fa8 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `.ci/run` on 1644fa8 |

## What is closed and what is open

Closed: the specification and interface, the review table (rows RC-1 to RC-8 review the four
changes of this RTL), both Murphi models (`make model`), the reference model and its self-test,
the RTL of both levels, the bench's fifteen runs (twelve in design.json, three extra), SDC for
func, shift and capture at both levels, and the flow from synthesis to GDS and hand-off. The
project's own checks are written: scan shift simulation, four-state simulation, flat timing,
stagger, the shares and outline, the target check and the mode-port check (`make mode-ports`).
Each was seen to fail on a broken input.

Open, each in signoff/pending, runs/ or below:

- `make signoff` has not run to its end since 9c50c3d (above), and no top of this RTL has a
  sign-off. Top-t, the top on slice-o's final views, passed its repair stage and its global route
  stage. The global route stage took 5,607 s, and left setup at -40.0 ps in the clk group with both
  corners loaded, on the staging SRAMs' write data of ingress 2 and 3 (top-r: -13.9 ps). Its
  detailed route, ECO stage, fill, GDS and every step of `make signoff` that needs the top's GDS
  have not run to their end (runs/nineteenth-pass.rst).
- Top-r's ECO stage showed two risks that top-t has still to pass: its first incremental route
  reached 42.6 GB beside the slice's shift-workload run and was ended by the machine's memory
  limit, and alone its route stopped on a pin without an access point (DRT-1231), so that the
  reroute of the whole top from the guides (about 50 minutes) follows (runs/seventeenth-pass.rst).
- The top's detailed route ends with violations at the slices' east edge (top-r: 25, all on
  result address nets against slice 1 and slice 3 at x = 239.9 um; top-p: twelve), where the
  slice's abstract blocks the routing layers up to its edge: the west edge has a band for the
  top's wires, the east edge none.
- The top (top-p) fails these sign-off checks, each in signoff/pending: slack (hold -19.1 ps at
  FF in func and capture, -71.1 ps at SS in shift), clocks (port skew 117.0 ps against 58.8 ps,
  register clock slew 126.0 ps at TT on 20 pins), electrical (18 pins over the slew limit, clk
  without a port buffer), routing (368 violations), lvs (3 shorts, one of them VDD to VSS), drc
  (31 markers in the windows read) and the die area. The flow of 8d12aa5 and later mends each
  traced cause but the die area and the east-edge markers. Flat timing, stagger, shift workload,
  the top's scan shift simulation, chain map and hand-off were not run on this RTL's top.
- test_mode at the top is timed in capture with the 1.6 ns budget; the window of 4.0 ns after a
  mode change is shown only by a top that passes capture setup at SS (doc/test.rst, section
  Changing modes). The scan shift bench's protocol monitor holds the clocks low 8.0 ns before a
  change, where t_L of top-g gives 8.3 ns (review row RC-8).
- Mutant survivors: the top's result output register loading while valid is low (equivalent at the
  ports, proved by a Yosys induction miter), and two slice mutants that change only the order of
  competing releases, which the documents leave free.
- The breach run's FREE cases reach the ingress wait queue's departure edges from A - 11 to A + 24,
  which a probe outside the bench measured; the run checks the outcome at whatever edge it lands.
- doc/chain_map.rst is of slice-f and top-g with eight chains a group, and is to be written again
  from the next routed top (`make chain-map`).
- The top's die (253.7 x 491.4 um, 124,690 um2, top-p) misses the goal of 115,100 um2. The four
  slices take 66,845 um2, and at the goal the top's logic would stand at about 88% utilization at
  the floorplan beside a crossbar column whose vertical tracks are already full.
- No flow ECO scripts or metal patches of earlier layouts stand outside the flow: the ECO stage
  (flow/eco.tcl) is part of `make`.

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
| `make place`, `make cts`, `make repair`, `make global-route`, `make detail-route`, `make eco` `LEVEL=...` | the flow of one level to that stage: `repair` runs a pass a session in shift, capture and func with both corners, at the top then takes out hold cells on paths that miss func setup at SS (flow/repair_setup_room.tcl), and fails when a mode got worse (scripts/mode_check.tcl); `eco` repairs on the routed layout's extracted parasitics and routes the changed nets again |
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
