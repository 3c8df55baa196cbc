===========
Ninth pass
===========

The build folder was empty again, so both levels ran from synthesis on the RTL of commit 69355de
(that of slice-h and top-j). The slice (slice-i) went on to detailed routing, a new ECO stage, fill
and GDS, and was judged by `signoff run`. The top (top-k) ran its clock tree and repair stages with
a new tree script.

Flow changes
============

- Clock tree at the top (*Mayapple-NRE specification*, section Clock trees). The tree builder now
  gets only the top group's select output and the 104 gated nets below it, so the clock port's
  net and the slices' feeds carry none of its buffers. The slices' feeds get their repeaters first,
  the root is delayed to the latest slice, and then the ungated registers, which the tree builder
  puts under a net of their own, are delayed to the latest gated branch outside the AXI clock.
  Moving a late gate up the tree, as the slice does, was tried first on top-k's tree: a gate that
  drives 256 registers over an ingress quarter went onto a long, weakly driven net and its
  registers ended 470 ps later instead of earlier. The slice's path through the script is
  unchanged.
- ECO stage (commits d29ff5c and 6111074). The resizer could not repair the routed slice read into a new session: with
  incremental global routing it stopped with a segmentation fault in its first move (twice), or
  with RSZ-0074 (no global route for a net that it changed), and without it it had no parasitics
  for the changed nets. The stage now changes the threshold-voltage flavour of the cells on
  failing setup paths to SLVT on the extracted parasitics, a round at a time. The kit's flavours
  share footprint and pins, so no cell moves and no wire changes. A hold pass that changed cells
  to a slower flavour stopped on an assertion in the timer's graph three times (in the session of
  the setup changes, and in a new session on the saved database), so hold is not repaired at this
  stage.

Run slice-i
===========

`make detail-route LEVEL=mayapple_slice THREADS=8`, then `make final` and `make gds`. The clock
tree stage ran an intermediate edit of flow/cts.tcl whose path for the slice is the committed
script's; the ECO stage ran the committed flow/eco.tcl (commit d29ff5c).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to placement
     - 92 s, 12 s, 90 s, 2 s, 624 s, 604 s
     - placement -93.5 ps (TNS -21,560.1 ps), no overflow in the placement stage's global route:
       the same as slice-g and slice-h
   * - clock tree
     - 2,298 s
     - -146.9 ps setup and -83.0 ps hold on placement parasitics, as slice-h
   * - repair in every mode
     - 11 sessions
     - func at SS: setup -147.6 ps, hold +16.6 ps; at FF hold +8.0 ps; shift and capture hold
       +0.9 ps or better; mode check passed (12 figures)
   * - global route with repair
     - 823 s
     - no overflow on any layer (573,592 um); -38.7 ps setup (TNS -363.9 ps) and +0.7 ps hold on
       global-route parasitics after 628 hold buffers, 65 buffers and 906 resized cells (772 to
       another flavour); SLVT 9.2% of the instances, 63% of the core
   * - detailed route
     - 4,812 s at 6 threads
     - five iterations, 24,309, 4,317, 3,738, 138 and 0 violations; 469,690 um of wire and
       740,749 vias
   * - ECO on extracted parasitics
     - 172 s and 120 s (setup and report passes)
     - before: -19.8 ps setup (13 endpoints, TNS -79.6 ps), -4.4 ps hold (TNS -9.6 ps, four
       write-data pins of one partial-sum SRAM at FF); after six rounds and 160 cells changed to
       SLVT: +2.2 ps setup, hold unchanged
   * - fill and GDS
     - 12 s and 13 s
     - 176 child cells in the GDS

Run top-k
=========

`make place LEVEL=mayapple SLICE_VIEW_STAGE=5_place THREADS=6` placed the top as top-i and top-j
did (-80.1 ps, TNS -140.1 ps). The clock tree stage then ran the new tree script by hand (the
committed flow/cts.tcl, with the slice's views of slice-i's clock tree), and the repair stage by
hand in the Makefile's order.

Placement congestion. The placement stage's global route overflowed by 1,233 (M4 767, M6 423),
and 1,220 of it lies in the one column of gcells at x 88.92 to 89.49 um, just west of the slices'
edge at 89.472 um, on the nets of the slices' west pins (``in_data`` 674, the rest decisions,
grants, releases and acknowledgements). The router's gcells are 0.57 um wide, and a gcell that the
slice's obstruction touches, even by 18 nm, has no capacity on the obstructed layers, so every wire
to a west pin ends in a gcell without capacity. The grid origin (``global_route -grid_origin``,
three offsets) changed nothing. A copy of the slice's master with its obstructions set in by one
gcell, for the global router alone, could not be swapped in: ``swapMaster`` stopped the timer
with a segmentation fault. The fix that stands is in the slice: a band along its west edge that
its own router keeps free, the pins reaching across it, and the abstract's obstruction starting
behind it. It is not made yet.

Clock tree. Clock latencies at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tree builder
     - ungated registers 603.9 ps; gated branches 90.6 ps early to 162.7 ps late
   * - slices' feeds
     - 1 or 2 repeaters each (68 to 160 um); pins at 192.2, 307.3, 401.4 and 501.0 ps
   * - root delayed to the latest slice (501.0 + 332.2 ps)
     - 17 BUFx4f, ungated registers at 850.6 ps
   * - ungated registers delayed to the latest gated branch (u_result0, 996.3 ps)
     - 9 BUFx4f, 998.9 ps
   * - earlier gated branches brought up
     - 772 BUFx4f in three rounds, registers 968.8 to 1,195.3 ps
   * - slices' feeds brought up to 998.9 - 332.2 ps
     - 24, 18, 13 and 8 BUFx4f

Against top-j (registers 1,470.5 to 1,945.3 ps, -719.3 ps setup and -347.5 ps hold after the
stage), the stage ended at -589.7 ps setup (TNS -17,619.8 ps) and -241.0 ps hold, in 1,319 s. The
worst setup paths are not the tree's: scan_in[33] to slice 3's scan input (-589.7 ps) and
scan_in[24] to slice 2's (-334.6 ps) are 300 to 400 um wires with one BUFx12f and a 2.7 ns slew,
and slice 3's and slice 2's scan outputs to their ports (-253.0 and -169.9 ps) likewise; the
functional paths start at -125.8 ps (result3_ready into a clock gate's enable) and -117.8 ps
(slice 3's release into the crossbar's admit registers). The registers behind the four gates of
u_result0 reach 1,220.9 ps, since each gate drives 298 registers along the result strip.

The repair stage passed its mode check, but ended at -548.7 ps setup (TNS -92,094.1 ps, from
-18,570.5 ps) and -45.6 ps hold at SS, and -96.6 ps hold at FF in func, -61.4 ps at FF in shift:
the hold buffers of the functional pass cost setup TNS, and the tree's spread of 226 ps inside the
gated branches leaves hold that the passes cannot reach. Global routing was not run on top-k.

Sign-off of slice-i
===================

The first sign-off run (`make signoff-slice SIGNOFF_THREADS=12` on d29ff5c, 25 minutes) found the
routing, DRC and LVS checks open: about 24,000 router-checker markers (corner spacing on M2 to M6,
minimum area on M2 and M3), 13,120 deck markers (V1.M2.EN.2 11,372, M3.S.6 1,459, M2.S.6 285) and
six M2 wires missing from the GDS, on a layout whose detailed route had none by the router's count.
The router's checker on one 20 um square gave 7 markers on the detailed-route database and 54,658
on the ECO stage's, with shorts to VDD on M2 at every row: the ECO stage had written its database
after running the extractor in the same session. Commit 6111074 runs the extraction in a session of
its own, and the stage ran again (114 s, 147 s and 126 s for extraction, setup and report; the same
160 cells to SLVT, +2.2 ps).

The second run (`signoff run signoff/mayapple_slice.toml -j 12` on that layout, the command of
`make signoff-slice`, 26 minutes): SIGNOFF FAIL, not signed off. It failed routing, DRC and LVS only on their pending rows, which had nothing left to hold. Routing, DRC, LVS, electrical, setup,
equiv, gatesim, coverage, mutants, bench, corners, parasitics, sdc, power and ir pass::

   SIGNOFF FAIL mayapple_slice (not signed off): 21 passed; failed: routing, drc, lvs;
     open: rtl, slack, clocks, goals, record
   OPEN  slack   hold/func/FF: -0.004401 ns, sum[140]_reg/QN to
                 u_accumulator.g_memory[2].u_ram.u_macro/wdata_in[12]; 4 of 20278 endpoints miss
   figures: die_area_um2=17069 core_area_um2=16223 cell_area_um2=9079 wire_length_um=4.6969e+05
            power_mw=43.987 period_ns=1.176 setup_slack_ns=0.00217 hold_slack_ns=-0.004401

The routing, DRC and LVS rows of signoff/pending are removed, as is the electrical row. The misses
that stand, with their rows: hold at FF on four SRAM write-data pins (-4.4 ps); clock slew at TT;
the final netlist against the RTL (rtl), whose registers are not all paired although equiv
passes; the outline against the die-area goal; and runs/signoff.csv, which neither run recorded.
The scan shift simulation passed on the first run's netlist, which has the same cells
(`make scan-shift-slice`, 8 chains, no protocol error).

What was not run
================

The top's global and detailed routing, its ECO, fill, GDS and sign-off; the slice's views from its
final database; flat timing, stagger, and the shift workload at the top.
