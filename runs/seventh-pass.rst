=====================================================
Seventh pass, repair in every mode and the new RTL
=====================================================

This pass changed the RTL (the M-2 fix, the throughput change and the top's size) and the flow
(repair in every mode, port buffers, the scan_en tree, repair after global routing, an ECO stage,
the clock and test unit's placement, the wire RC, the floorplan and the grid). The flow was run on
the old RTL to try the repair passes (run top-h) and then on the new RTL up to the stages below
(runs slice-g and top-i). Neither level was routed in detail, and no `signoff run` judged a
layout of this pass.

Repair in every mode
====================

The flow repaired only in func, with scan_en and test_mode held constant. The new stage 6_repair
(flow/repair_modes.tcl) runs one session a pass, each with sign-off's constraints of its mode and
with the SS and FF views loaded together: capture setup and design rules, then hold in func,
capture and shift, then the top's AXI hold at FF alone. Every mode and corner is reported before
and after the passes, and scripts/mode_check.tcl fails the stage when a negative slack got worse
by more than 5 ps.

Run top-h tried it on the old RTL: top-g's netlist and floorplan, placed again with the new
place.tcl (a buffer at every port, scan_en built as a tree under a fanout limit of 24) and given a
new tree. The mode check failed twice, each time for a cause that the next version removed.

.. list-table::
   :header-rows: 1

   * - Try
     - Pass order
     - Func setup at SS, before and after (ps)
     - Cause and fix
   * - 1
     - capture setup, shift hold, func hold, capture hold
     - -250.5 to -851.0
     - The shift pass, which sees only shift setup at 4 ns, put hold buffers on paths that func
       shares (ports into the result stages). Shift and capture now repair only their own
       endpoints, and func goes first.
   * - 2
     - capture setup, func hold, capture hold, shift hold, AXI hold
     - -250.5 to -407.8
     - The own endpoints were taken from the registers' data pins, which leave out the clock
       gates. The capture pass put four hold buffers on result1_ready's path to a result gate's
       enable (-423.7 ps). Clock gates', SRAMs' and slices' inputs now count as shared too.

The stage's own figures in try 2 (placement parasitics, flow RC of the time)::

   func     ss setup    -250.5 ->    -407.8 ps  WORSE
   func     ss hold     -136.6 ->     -52.5 ps  ok
   func     ff hold     -112.0 ->     -94.8 ps  ok
   shift    ss hold     -363.5 ->     -98.8 ps  ok
   shift    ff hold     -372.2 ->    -152.5 ps  ok
   capture  ss setup     314.3 ->     279.3 ps  ok
   capture  ff hold     -112.0 ->    -121.4 ps  WORSE
   mode check: 2 of 12 figures got worse

The scan_en tree held capture setup at +314 ps before any capture pass, where top-g's chain of
83 buffers had given -2,993.7 ps in sign-off. The shift hold left after the passes is on shared
paths into the top group's registers, whose clock arrives up to 377 ps after the group's mean at
FF: placement repair had cloned clock select 0, and the clone's half of the tree was late. Gate
cloning is now off in every repair, and the clock and test unit is placed as one row.

The func hold pass guards SS setup with a 5 ps margin. It kept the worst setup slack at -240.5
ps, but the total went from -723.5 to -3,326.3 ps, and it stopped with -52.5 ps of hold at SS and
-94.8 ps at FF unrepaired.

Not run in this pass: the ECO stage (flow/eco.tcl) and the repair after global routing, which
need a routed and a globally routed database of the new flow.

The new RTL
===========

`make bench` on the merged RTL passes all 14 runs. The figures that the throughput change and the
size change give, from `make bench` on commit 0a001fe:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - This pass
     - Limit
   * - fp32_line_cycles x lanes
     - 27.5
     - 16.0
     - at most 16
   * - bf16_line_cycles x lanes
     - 32
     - 32
     - at most 32
   * - latency_cycles (FP32, BF16)
     - 16 (14, 16)
     - 18 (16, 18)
     - at most 18
   * - latency_worst_order_cycles
     - 28
     - 30
     - reported
   * - latency_simultaneous_cycles
     - not reported
     - 29
     - reported
   * - top cells in synthesis, buffers and ties aside
     - 47,418
     - 61,942
     - at most 96,000

The M-2 case passes. A FREE while a request of the flushed line still waits in an ingress for a
credit reopens the line, and the bench holds it as a known miss (`+known_miss=credit`).

Integration runs
================

Both levels ran from synthesis with everything above: the new RTL, the floorplan of
runs/floorplan-congestion.rst, the grid of runs/grid-budget.rst, the wire RC of
runs/correlation.rst, the clock and test unit placed as one row, and the new repair stages.

Run slice-g (commit 80a88f4, `make global-route LEVEL=mayapple_slice THREADS=4`) placed the
slice with no overflow in the placement stage's global route (547,820 um of wire) at 59% of the
core. Setup at SS on placement parasitics with the correlated wire RC is -93.5 ps (TNS -21,560
ps), on paths of 27 to 38 cells in the tracker (resolve stream to release pointer, the write-back
valid to the decide stage's captured fields) and the lanes (addend select into stage A, stage A
into the sum). These are logic depth, and the synthesized slice without wires already missed by
about 160 ps on the same paths; they need RTL work (the specification's section Timing). 629 input
and 348 output buffers were placed at the ports, and repair_design under the fanout limit
inserted 988 buffers in 336 nets::

   worst slack max -93.5
   tns max -21560.1
   Total          2050094        749046           36.54%             0 /  0 /  0

The clock tree stage took over an hour: with the gated branches balanced to 10 ps instead of 30
the stage moved about 30 clock gates up the tree one buffer at a time, and timed all 9,949
registers again after each move (90 estimates). The gated branches then lay between 344.2 and
415.6 ps against an ungated mean of 369.8 ps, and the stage's setup repair started from -174.8 ps
at a clock gate's enable, which a gate moved up the tree loses.
The stage took 5,886 s (98 minutes, against 36 minutes for slice-f's). It ended at -146.9 ps of
setup (TNS -18,645 ps) and -83.0 ps of hold on placement parasitics, with the registers' clock
latency between 183.8 and 444.8 ps::

   worst slack max -146.9
   tns max -18645.3
   worst slack min -83.0
   tns min -37236.5

The gates' moves must re-time only the branch that moved, or the tolerance must go back to 30 ps,
before the stage fits a rebuild of both levels.

The repair stage then ran its passes in 18 minutes and passed its own check, with hold closed in
every mode at both corners on placement parasitics and setup kept within its tolerance::

   func     ss setup    -146.9 ->    -147.6 ps  ok
   func     ss hold      -71.5 ->      15.4 ps  ok
   func     ff hold      -61.0 ->       8.5 ps  ok
   shift    ss hold      -69.4 ->      16.6 ps  ok
   shift    ff hold      -62.4 ->       7.1 ps  ok
   capture  ss hold      -71.5 ->      15.4 ps  ok
   capture  ff hold      -61.0 ->       8.5 ps  ok
   mode check: no mode got worse (12 figures)

The global route stage (18 minutes with its repair) routed the slice with no overflow on any
layer, where slice-f's overflowed by 3,153. On global-route parasitics setup was -108.3 ps and hold
-22.9 ps before the stage's repair, and -41.9 ps (TNS -205.4 ps) and +1.1 ps after it, with 449
hold buffers and 1,285 cells resized, 1,127 of them to another threshold voltage (SLVT 9.7% of the
instances, 63% of the core)::

   Total          1987764        786563           39.57%             0 /  0 /  0
   worst slack max -41.9
   tns max -205.4
   worst slack min 1.1

The worst paths now run 50 cells from the flush entry and the write-back valid to the tracker's
chosen entry and release pointer. runs/correlation.rst found the global-route estimate 53.5 ps
optimistic on slack, so sign-off can be expected near -95 ps on these paths until the RTL cuts
their depth.

Run top-i (commit 9c2cfbe, `make global-route LEVEL=mayapple SLICE_VIEW_STAGE=5_place`) used
views written from slice-g's placed database, so the slice's clock arrival in them is ideal and
its abstract is that of an unrouted slice. The top placed at -80.1 ps (TNS -140.1 ps), the worst
path from a result stage's chain end to scan_out[6] in func, and the crossbar's admit-to-data
path at +0.5 ps. The ingress cells stood 74.8 to 99.2% inside their own quarter. The placement
stage's global route overflowed by 1,232, on M4 (775) and M6 (412) in gcells of no horizontal
capacity at x 80 to 100 um along the whole height, which is the slices' west edge: the abstract of
the unrouted slice blocks the pins' approach, as runs/floorplan-congestion.rst found for its own
scratch abstract, so this figure says nothing about the routed slice's abstract.

The top's clock tree stage failed::

   [INFO DPL-0034] Detailed placement failed on the following 2081 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 97 DPL-0036

The 2,081 cells are mostly the tree builder's delay buffers (delaybuf_*, numbered past 2,790),
which it adds to balance about a hundred gated branches of 256 to 311 registers each in the
result stages and the contribution buffers. With the top's logic now 61,942 cells in synthesis,
against the 47,418 for which the ingress column was sized at freeze, the regions where the buffers
land are full (the design fills 78% of the core with the slices and SRAMs). The ingress column's
width is the first thing to derive again from the new count; the outline stays as it is.

What was not run
================

- Detailed routing, fill, GDS and `signoff run` of slice-g and top-i.
- The ECO stage on a layout of this flow. Its script ran on slice-f's routed database up to the
  router: its extraction gave -307.1 ps of setup and -29.3 ps of hold, sign-off's figures to the
  digit, and repair_design fixed 148 slew violations with 223 buffers.
  Its repair_timing on all 1,483 failing endpoints had not ended after 45 minutes on two threads
  when the pass ended, so the rewiring and the router's incremental run are not tried yet.
- The stagger script, flat timing and the shares on this pass's layouts.
