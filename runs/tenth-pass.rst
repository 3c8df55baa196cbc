===========
Tenth pass
===========

This pass answers the misses that sign-off left on slice-i and the top's placement overflow of
top-k. The slice (slice-j) ran from synthesis to sign-off with `make signoff-slice THREADS=8
ROUTE_THREADS=8 SIGNOFF_RECORD=1` on the flow of commit 866610e, and the top (top-l) from synthesis
to its repair stage, with slice-j's abstract, the slice's timing views of slice-i's placement
(placement does not rebuild them) and those of slice-j's clock tree for its clock tree. The slice's
stages from the ECO on read flow/common.tcl of commit 1d2a5da, which changes only the west pins'
length, a floorplan figure that those stages do not use.

Causes and fixes
================

RTL comparison. Sign-off's ``rtl`` check left 473 of slice-i's RTL registers without a partner in
the final netlist, and then found 3,017 registers' next states different, while ``equiv`` (the
final netlist against the synthesized one) passed. Synthesis had changed the tracker's arrays in
two ways. ``opt_mem_widen`` widened the status and field arrays by 16, so their registers came out
named ``u_tracker.status_q[0][104]_reg`` where the RTL has ``u_tracker.status_q[9][29]``, and
``memory_dff`` merged the RTL's registered reads into the read ports, which moved them ahead of the
read multiplexers as address registers (``Extracted addr FF from read port 0`` in the synthesis
log). Synthesis now maps every memory to registers word by word before ``synth`` with ``memory
-nowiden -nordff``. On a floorplan of each candidate synthesis the check gave:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - RTL registers without a partner
     - Result
   * - slice-i's
     - 473
     - 3 of 6 items pass (outputs, registers and macros fail)
   * - ``memory -nowiden``
     - 256
     - 3 of 6 items pass
   * - ``memory -nowiden -nordff``
     - 0
     - PASS, 7 of 7 items (5 of 30,431 compare points rest on random cycles)

SRAM clock pins. The clock tree stage joined each SRAM's clock pins to the leaf net of the nearest
register. In slice-i that leaf's buffer stood 35 um from the SRAM, so the leaf's slew reached 77.1
ps at TT (15 pins against 60 ps), and the SRAM was clocked 41 ps after the registers that write it,
which left -4.4 ps of hold at FF on its write data. The pins now join the leaf net whose buffer is
nearest to them, 4.8 to 7.5 um away in slice-j. A buffer of the SRAM's own on the leaf buffer's
input net was tried first on slice-i's tree: it came 50 ps after the gated write-address registers
at FF, behind the longer wire to its input.

Slice outline. The floorplan sized the slice from its present cells, which gave 17,069 um2 against
the goal of 16,720 um2 after the RTL changes. It now takes the frozen core area (15,876 um2, 146.988
x 108.0 um), and the slice is 150.228 x 111.24 um (16,711 um2) at 54.7% utilization.

West band. The top's global router gives no capacity to a gcell that the slice's obstruction
touches, so every top wire to a slice's west pin ended in a gcell without capacity. The slice now
keeps a band of 1.5 um along its west edge free of its own wires on M4 to M6, its west pins are 2.0
um long, and its abstract blocks M4 to M6 only behind the band. Global routing of top-k's placement
with the two abstracts:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Overflow
   * - slice-i's, obstruction to the edge
     - 1,233 (M4 767, M6 424)
   * - west pins drawn 1.4 um long, obstruction on M4 to M6 from 1.5 um
     - 13 (M4 1, M5 6, M6 4, M7 2)

Long wires at the top. The slice's timing views carry no transition limit on its pins, so placement
repair never split a wire into a slice: top-k's scan input to slice 3 ran about 400 um behind one
buffer with a 2.7 ns slew (-589.7 ps after the clock tree). At the top, repair_design now puts
repeaters on every wire longer than 120 um.

Run slice-j
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 161 s
     - 49,390 cells, 9,947 flops
   * - floorplan to placement
     - 17 s, 62 s, 3 s, 612 s, 547 s
     - -147.8 ps (TNS -47,240.1 ps), no overflow in the placement stage's global route; the worst
       paths run from a request queue's count through the tracker's read stage (33 cells), and the
       lanes' alignment follows at -136.8 ps
   * - clock tree
     - 1,623 s
     - -319.8 ps before and -130.1 ps after its setup repair, -96.3 ps hold; SRAM clock pins on
       leaves 4.8 to 7.5 um from their buffers
   * - repair in every mode
     - 11 sessions
     - func at SS: setup -133.0 ps, hold +12.7 ps; at FF hold +8.4 ps; shift and capture hold +10.0
       ps or better; mode check passed (12 figures)
   * - global route with repair
     - 1,120 s
     - overflow 12 (slice-i 0); -27.0 ps setup (TNS -96.2 ps) and +0.1 ps hold on global-route
       parasitics; SLVT 9.1% of the instances, 65% of the core
   * - detailed route
     - 6,206 s at 8 threads
     - 24 iterations: 24,604, 5,383, 4,561, 257 and 75, then 59 to 48 for ten iterations, 54 for
       four, 3 for five and 0; 478,596 um of wire and 753,882 vias. The 48 to 54 markers were all
       on M6 (end of line, spacing, end-of-line keep-out) between the 2.0 um west pins and the M6
       straps that start at the core edge, 1.62 um in (``in_data[111]`` against VDD at x 2.05 um,
       for one)
   * - ECO on extracted parasitics
     - 117 s, 155 s and 137 s
     - before: -18.6 ps setup (TNS -34.8 ps), -3.1 ps hold (TNS -8.4 ps); after four rounds and 54
       cells changed to SLVT: +5.8 ps setup, hold unchanged
   * - fill and GDS
     - 16 s and 16 s
     - 

Sign-off of slice-j
===================

The command of `make signoff-slice` (`signoff run signoff/mayapple_slice.toml -j 8 --record`, 32
minutes) on slice-j::

   SIGNOFF FAIL mayapple_slice (not signed off): 24 passed; failed: rtl, goals, record;
     open: slack, clocks
   FAIL  rtl     fail pending/*: nothing fails under the pending row mayapple_slice:rtl
   FAIL  goals   fail pending/*: nothing fails under the pending row mayapple_slice:goals
   OPEN  slack   setup/func/SS: -0.003467 ns, req_line[96] to g_queue[2].request[73]_reg/D
                 hold/func/FF: -0.003067 ns, sum[18]_reg/QN to
                 u_accumulator.g_memory[0].u_ram.u_macro/wdata_in[18]; 4 of 20274 endpoints miss
   OPEN  clocks  slew/func/TT: 72.033 ps (at most 60), u_accumulator.g_lane[1].u_lane.memory_q[17]_reg/CLK;
                 14 of 9947 pins over
   figures: die_area_um2=16711 core_area_um2=15875 cell_area_um2=9063.4 wire_length_um=4.786e+05
            power_mw=44.135 setup_slack_ns=-0.003467 hold_slack_ns=-0.003067

The RTL comparison now passes on the final netlist (7 of 7 items, 5 of 30,431 compare points on
random cycles), the die area meets its goal, and the record was written to runs/signoff.csv
(29 figures), so those three fail only on their pending rows, which are removed. Routing, DRC and
LVS pass with the 2.0 um pins: the router's last iterations cleared the markers against the
straps.

Two misses stand. The setup miss is an input port's path that carries three HB4xp67 hold buffers
for the port's hold budget, and the flow's ECO stage read it at +5.8 ps, because the flow's port
budgets count from another register than sign-off's. The hold miss is the same kind as slice-i's,
on another SRAM: the SRAM's clock arrives 39 ps after its writer's, behind a leaf that carries 22
registers and both SRAM clock pins (64.5 fF at FF) on one BUFx12f. The same leaf has the clock slew
miss, 72.0 ps at TT at 14 pins against 77.1 ps at 15 in slice-i. The SRAMs' clock pins still need a
leaf buffer of their own, fed so that it does not come late, and the hold repair a larger margin at
the SRAMs' data pins.

The scan shift simulation passed on slice-j's final netlist (`scripts/scan_shift/run.sh
mayapple_slice`, 8 chains, 9,947 flops, no protocol error).

The west pins are now 1.4 um long with a band of 1.4 um (commit 1d2a5da), so that they end before
the straps; that floorplan has not been routed.

Run top-l
=========

`make place LEVEL=mayapple SLICE_VIEW_STAGE=5_place THREADS=6`, then `make views
SLICE_VIEW_STAGE=6_cts` and `make detail-route LEVEL=mayapple SLICE_VIEW_STAGE=6_cts THREADS=6`,
which stopped at the repair stage's mode check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - floorplan
     - die 250.83 x 491.4 um (123,258 um2 against the goal of 115,100 um2): the ingress column is 72.9
       um wide against 56.2 um at freeze, for the 8,192 flops that the throughput change added
   * - placement
     - -80.6 ps (TNS -134.7 ps), worst on scan_out[6]; overflow 273, of which 261 on one net from
       the west logic to an inverter of u_ingress3 that the placer put east of the slice column
   * - clock tree
     - -358.0 ps setup after its repair; ungated registers at 1,006.6 ps, slices' feeds with 24, 18,
       13 and 7 BUFx4f; the worst paths are slice 3's and slice 2's scan outputs to their ports
       (-273.7 and -218.0 ps), result3_ready into the result clock gates' enables (-186.3 ps) and
       scan_in[32] into slice 3 (-129.5 ps, -589.7 ps in top-k)
   * - repair in every mode
     - func at SS setup -373.4 to -381.1 ps, at FF -58.6 to -91.2 ps; hold at SS -245.6 to -65.8 ps,
       at FF -175.4 to -85.2 ps; the mode check failed on the two setup figures, and make stopped
   * - global route (by hand, on the repair stage's unfinished database)
     - overflow 876 (M6 851): a few nets from the west logic to cells east of the slice column
       cross the slices on M6, about 100 gcells each, where the slices leave no capacity; the
       west-edge column of top-k is gone
   * - repair after global route (same session)
     - -395.3 ps setup before and -336.5 ps after (TNS -7,712.8 ps), hold -6.9 ps with both
       corners loaded; the second route's report lists 1,096 gcells over capacity. The worst paths
       are the AXI ready outputs from a core-clock register (-336.5 ps) and result2_ready into the
       result clock gates (-330.5 ps)

The AXI ready outputs read -71.6 ps with the slow corner alone on top-k's tree and -388.3 ps with
both corners loaded, where the AXI clock, generated at its gate, takes a mixed latency.

The table SRAMs' write clocks are on the AXI clock, whose 32 registers sit in the control unit on
the north edge. Their clock pins joined the AXI tree's nearest leaf net, whose buffer lies 94.5 to
460.6 um away, which the clock tree stage must still answer with a branch of their own.

What was not run
================

The slice's floorplan with 1.4 um pins; the slice's final views; the top's detailed routing, ECO,
fill, GDS and sign-off; flat timing, stagger and the top's shift workload.
