====
Runs
====

Each row is one flow run that decided something. WNS and TNS are setup slack at SS with 5% OCV
derates and 35 ps setup uncertainty, on placed parasitics estimated from wire RC, unless the row
names sign-off or global-route parasitics. Hold is the worst hold slack after the clock tree, at SS
and FF together for the slice and at FF alone for the top, on the same parasitics, unless the row
names sign-off. Overflow is the total of a global route run on the placed database, as an
estimate of congestion, or the global route's own total where the row says so. DRC is the
detailed router's own count of violations after its last iteration.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Sources
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
   * - slice-a
     - mayapple_slice
     - RTL before the first slice commit
     - placement
     - -228.7
     - -282,314
     - not run
     - not read
     - not run
     - not read
     - not read
   * - slice-b
     - mayapple_slice
     - commit 7cdc28c, flow f27c3b5
     - placement
     - -8.5
     - -24.5
     - not run
     - 2,804
     - not run
     - 56,697
     - 8,129 (9,253 with macros)
   * - top-a
     - mayapple
     - commit 7cdc28c, flow f27c3b5, slice views from an earlier slice placement with the same ports
     - placement
     - +43.5
     - 0
     - not run
     - 1,330
     - not run
     - 62,663
     - 10,219 (87,293 with macros and slices)
   * - slice-c
     - mayapple_slice
     - RTL fda02d6, flow 9cb0bcb
     - global route, before its repair finished
     - -139.7 on global-route parasitics, +0.8 after the tree, -6.1 placed
     - -64,763 on global-route parasitics, 0 after the tree
     - -65.0 on global-route parasitics, +6.3 after the tree
     - 4,513 global route (2,508 placed estimate)
     - not run
     - 59,723
     - 8,521 (9,645 with macros)
   * - top-b
     - mayapple
     - RTL fda02d6, flow 9cb0bcb, slice views from slice-c's clock tree
     - clock tree, global route started
     - -199.7 after the tree (+42.2 placed)
     - -1,437.8 after the tree
     - -153.6 (TNS -72,704), repair stopped at its buffer budget
     - 798
     - not run
     - 64,958 before hold repair, and 6,496 hold buffers
     - 89,607 with macros and slices, before hold repair

   * - slice-d
     - mayapple_slice
     - RTL fda02d6, flow ae712a4 (SRAMs on the north and south edges, balancing of every register;
       the later clock-tree changes leave the slice's tree as it is)
     - detailed routing, three iterations; stopped in a fourth, with no database written
     - -211.7 on global-route parasitics, +4.1 after the tree, -5.4 placed
     - -193,371 on global-route parasitics, 0 after the tree
     - -19.8 on global-route parasitics, +7.3 after the tree (3,896 hold buffers)
     - 3,153 global route (1,896 placed estimate)
     - 7,323 after the third routing iteration (router's count)
     - 60,387 after the tree
     - 8,593 (9,716 with macros) after the tree
   * - top-c
     - mayapple
     - RTL fda02d6, flow c63c651, slice views from slice-d's clock tree
     - clock tree, then stopped for the single-corner balancing of top-d
     - -243.8 after the tree in a two-corner session (+87.7 at SS alone on the same paths), +40.4
       placed
     - -818.6 after the tree, two-corner session
     - -141.7 at FF (TNS -59,845), repair stopped at its buffer budget
     - 791
     - not run
     - not read
     - 89,122 with macros and slices, placed
   * - top-d
     - mayapple
     - RTL fda02d6, flow ae712a4, slice views from slice-d's clock tree
     - global route; detailed routing stopped halfway through its first iteration to end the
       pass
     - -74.4 after the tree (SS alone), +40.4 placed
     - -472.7 after the tree
     - -148.7 at FF (TNS -75,543), repair stopped at its buffer budget
     - 4,374 global route (791 placed estimate)
     - 11,745 at half of the first routing iteration
     - not read
     - 89,122 with macros and slices, placed
   * - top-e
     - mayapple
     - trial outside make from top-d's placement, clock tree with the late gates moved after the
       root's delay
     - clock tree and hold repair
     - -81.6 after the tree (SS alone)
     - -579.4 after the tree
     - -153.9 at FF (TNS -77,465), repair stopped at its buffer budget
     - not run
     - not run
     - not read
     - not read
   * - slice-e
     - mayapple_slice
     - RTL fda02d6, flow a967fce (slice-d's database from global routing on, three routing
       iterations, fill and GDS of this pass)
     - GDS, timing views, sign-off (signoff 1.6d on commit 33d595c: SIGNOFF FAIL, routing, DRC
       and clock slew failed, LVS, slack and electrical open)
     - -310.3 sign-off, func SS (1,584 of 19,372 endpoints)
     - -268,300 sign-off, func SS
     - -40.3 sign-off, capture SS (scan_en into a result register); -30.2 at FF
     - 3,153 global route
     - 7,323; sign-off's checker 6,977 and 980 shorts, the DRC deck 184 markers
     - 57,783 cells without taps and fill (final-shares), and 197,444 fillers
     - 8,516.9 without macros (final-shares)
   * - top-f
     - mayapple
     - RTL fda02d6, flow a967fce, slice views of slice-e (routed)
     - GDS after one routing iteration; sign-off by groups (fourth pass: group A on commit
       308401d, SIGNOFF FAIL on slack, clocks, electrical and ir)
     - +1.8 after the tree (SS alone); -378.0 on global-route parasitics; -422.1 sign-off, func
       SS (1,947 of 39,272 endpoints)
     - -312,860 on global-route parasitics; -337,400 sign-off, func SS
     - +0.5 at FF after hold repair (5,789 buffers, the kit's hold buffers allowed); -53.8 at SS
       on global-route parasitics; sign-off -83.6 at SS and -78.5 at FF in func, -122.4 at SS in
       shift, -133.7 at SS in capture
     - 1,447 global route (M6 1,230, at the slices' west pins)
     - 30,983
     - 65,829 cells without taps and fill (final-shares)
     - 11,392.5 without macros and slices (final-shares)
   * - slice-f
     - mayapple_slice
     - RTL fda02d6, flow of commit 78514af, built by make from an empty build folder
     - GDS, timing views, sign-off (`make signoff` on 78514af: SIGNOFF OPEN, 22 passed; open
       routing, drc, lvs, slack, clocks, electrical; the same on 193d936, where the run with
       --record leaves the record check not applicable)
     - +4.1 after the tree and its repair; -211.7 on global-route parasitics; -307.1 sign-off,
       func SS (1,581 of 19,372 endpoints)
     - -193,371 on global-route parasitics; -271,800 sign-off, func SS
     - +7.3 after the tree; -19.8 on global-route parasitics; sign-off -42.1 in capture at SS
       (scan_en into a result register), -29.3 at FF
     - 3,153 global route
     - 7,293; sign-off's checker 6,959 and 1,013 shorts, the DRC deck 197 markers
     - 57,783 placed cells (sign-off)
     - 8,516.9 (sign-off)
   * - top-g
     - mayapple
     - RTL fda02d6, flow of commit 78514af, slice views of slice-f, built by make from an empty
       build folder
     - GDS after one routing iteration; sign-off in `make signoff` on 193d936 (sixth pass):
       SIGNOFF OPEN, 19 passed; open mutants, routing, ir, drc, lvs, slack, clocks, electrical,
       levels, goals
     - -36.7 after the tree (SS alone); -498.2 on global-route parasitics; -520.5 sign-off, func
       SS (1,777 of 39,272 endpoints)
     - -102.8 after the tree; -302,193 on global-route parasitics; -340,200 sign-off, func SS
     - -51.9 at FF after hold repair (6,484 buffers); -112.6 on global-route parasitics (SS);
       sign-off -82.3 at SS and -79.3 at FF in func, -126.7 at SS in shift, -133.8 at SS in
       capture
     - 1,047 global route
     - 29,546; sign-off's checker 20,856 and 3,042 shorts, the DRC deck 2,237 markers on 240
       of 1,200 windows
     - 62,741 placed cells without taps and fill (sign-off and final-shares)
     - 11,077.1 without macros and slices (sign-off and final-shares)
   * - top-h
     - mayapple
     - RTL fda02d6 (top-g's netlist and floorplan), placement and clock tree of commit 233c400,
       repair stage of 233c400 and 8eadc8a
     - repair stage (6_repair), which the mode check failed twice
     - -250.5 before the repair passes, -407.8 after the second try (func SS, both corners loaded)
     - -763.8 before, -11,109.4 after
     - -52.5 at SS and -94.8 at FF in func after the passes; shift -98.8 and -152.5
     - not run
     - not run
     - not read
     - not read
   * - slice-g
     - mayapple_slice
     - commit 80a88f4 (RTL of the throughput change and the M-2 fix), from synthesis
     - global route with repair (7_1_global_route)
     - -93.5 at placement, -147.6 after the repair stage, -41.9 on global-route parasitics after
       the route stage's repair; wire RC of runs/correlation.rst
     - -21,560.1 at placement, -20,129.7 after the repair stage, -205.4 on global-route parasitics
     - +15.4 at SS and +8.5 at FF after the repair stage, in every mode (2,037 hold buffers); +1.1
       on global-route parasitics (449 more)
     - 0 (placement stage's global route), 0 global route
     - not run
     - 49,924 in synthesis
     - 9,644 at placement (59% of the core), 10,284 after global route (63%)
   * - top-i
     - mayapple
     - commit 9c2cfbe (RTL after the size change), slice views from slice-g's placement
     - placement; the clock tree stage failed in detailed placement (DPL-0036, 2,081 cells)
     - -80.1 at placement
     - -140.1 at placement
     - not run
     - 1,232 (placement stage's global route, against an unrouted slice's abstract)
     - not run
     - 61,942 in synthesis without buffers and ties
     - 95,736 with macros and slices at placement (78% of the core)
   * - slice-i
     - mayapple_slice
     - RTL of 69355de, flow of 6111074 (ECO stage), from synthesis
     - sign-off (signoff run, the command of make signoff-slice)
     - -93.5 at placement, -38.7 on global-route parasitics, -19.8 on extracted parasitics after
       detailed routing, +2.2 after the ECO stage; sign-off +2.17
     - -21,560.1 at placement, -363.9 at global route, 0 after the ECO stage
     - +0.7 at global route; -4.4 at FF on extracted parasitics and in sign-off (4 endpoints)
     - 0 (placement stage's global route), 0 global route
     - 0 after five iterations
     - 49,920 in synthesis
     - 9,079 in sign-off (die 17,069)
   * - top-k
     - mayapple
     - RTL of 69355de, flow of 2b8a589 (clock tree and repair stages run by hand), slice views from
       slice-i's placement and clock tree
     - repair after the clock tree (6_repair)
     - -80.1 at placement, -589.7 after the clock tree, -548.7 after the repair stage
     - -140.1 at placement, -17,619.8 after the clock tree, -92,094.1 after the repair stage
     - -45.6 at SS and -96.6 at FF in func after the repair stage (mode check passed)
     - 1,233 (placement stage's global route, 1,220 of it in the gcells at the slices' west edge)
     - not run
     - 61,942 in synthesis without buffers and ties
     - 96,713 with macros and slices after the clock tree
   * - slice-j
     - mayapple_slice
     - RTL of 69355de, flow of 866610e (frozen outline, west band with 2.0 um pins, SRAM clock pins
       on the nearest leaf buffer's net, memories mapped without widening or read-port registers),
       from synthesis
     - sign-off (signoff run --record, the command of make signoff-slice)
     - -147.8 at placement, -133.0 after the repair stage, -27.0 on global-route parasitics, -18.6
       on extracted parasitics after detailed routing, +5.8 after the ECO stage; sign-off -3.47 (1
       endpoint, a port path)
     - -47,240.1 at placement, -96.2 at global route, 0 after the ECO stage
     - +0.1 at global route; -3.1 at FF on extracted parasitics and in sign-off (4 endpoints)
     - 0 (placement stage's global route), 12 global route
     - 0 after 24 iterations
     - 49,386 in synthesis
     - 9,063 in sign-off (die 16,711)
   * - top-l
     - mayapple
     - RTL of 69355de, flow of 866610e, slice-j's abstract, slice timing views of slice-i's placement
       and slice-j's clock tree
     - repair after the clock tree (stopped by the mode check); global route by hand on that
       stage's database
     - -80.6 at placement, -358.0 after the clock tree, -381.1 after the repair stage, -336.5 on
       global-route parasitics after its repair
     - -134.7 at placement, -7,712.8 at global route after its repair
     - -65.8 at SS and -85.2 at FF in func after the repair stage
     - 273 (placement stage's global route, 261 of it on one net across the slice column), 876
       global route (M6 851)
     - not run
     - not read
     - die 123,258 (250.83 x 491.4 um)
   * - slice-k
     - mayapple_slice
     - RTL of 69355de, the eleventh pass's flow (SRAM clock twins, second hold repair at global route,
       band obstructions trimmed at detailed route, ECO with a hold pass and single-corner
       reports), from synthesis
     - detailed route (first try stopped at 614 markers against the band obstructions; second try
       running)
     - -167.8 at placement, -110.4 after the repair stage, -19.4 on global-route parasitics
     - -62,804.8 at placement, -120.6 at global route
     - -1.9 at global route after the second hold repair
     - 11 global route
     - 614 after 12 iterations (first try)
     - 49,386 in synthesis
     - 10,240 at global route (die 16,711)
   * - top-m
     - mayapple
     - RTL of 69355de, the eleventh pass's flow (clock gates behind their delay chains, single-corner
       repair reports), slice-k's abstract and the timing views of slice-k's clock tree
     - repair after the clock tree (stopped by the mode check); global route by hand on that
       stage's database
     - -198.3 at placement, -309.2 after the clock tree, -353.3 after the repair stage (SS alone),
       -381.9 on global-route parasitics after its repair
     - -2,098.1 at placement, -27,523.3 after the repair stage, -5,448.7 at global route
     - -29.5 at SS and -36.1 at FF in func after the repair stage; +2.4 at global route
     - 117 (placement stage's global route), 709 global route (M6 696)
     - not run
     - not read
     - 97,278 at global route (die 123,258)
   * - slice-k2
     - mayapple_slice
     - slice-k's detailed route, with the twelfth pass's ECO stage (a clock leaf split and routed
       again, an SRAM's clock twin in SLVT, capturing registers in RVT)
     - sign-off (`make signoff-slice SIGNOFF_RECORD=1` on the layout of a5e9fbb's flow)
     - +6.4 on the flow's extraction; sign-off's slack check passes
     - 0.0
     - +0.3 at FF on the flow's extraction; sign-off's slack check passes
     - 11 global route
     - 0 (incremental route of the clock pass)
     - 49,386 in synthesis
     - 9,040.6 in sign-off (die 16,711)
   * - top-n
     - mayapple
     - RTL of 69355de, the twelfth pass's flow (trunks rebuilt, scan ports without setup in func,
       clock gate enables guarded), slice-k's abstract, timing views of slice-k after its second
       ECO
     - repair after the clock tree (stopped by the mode check); global route by hand on that
       stage's database
     - -4.8 at placement, -15.3 after the clock tree, -110.0 after the repair stage (SS alone),
       -239.5 on global-route parasitics after its repair
     - -72.8 after the clock tree, -11,352.7 after the repair stage, -799.8 at global route
     - -62.2 at SS and -53.3 at FF in func after the repair stage; -2.2 at global route
     - 64 (placement stage's global route), 610 global route
     - not run
     - not read
     - design area 95,691 um2 after the clock tree
   * - slice-l
     - mayapple_slice
     - RTL of 084a171 (five result places and credits, FREE marks in the ingress, six chains),
       flow of 8f40d98 from synthesis, ECO stage of 1644fa8 (delay cells on scan inputs)
     - sign-off (`signoff run` with --record, twice: before and after the delay cells)
     - -22.5 placed, -121.4 after the tree, -81.5 after the repair stage, +4.2 at global route,
       +20.9 on the flow's extraction and in sign-off
     - -1,861.1 placed, 0 in sign-off
     - +7.4 at FF after the repair stage, -6.5 at global route, -8.0 at FF in sign-off (6 scan
       inputs), +5.1 at FF in sign-off after the delay cells
     - 0 placed, 63 global route
     - 0 (3,105 s), 0 after the delay cells' incremental route
     - 67,292 final
     - 9,989.2 final without macros and taps (die 16,711)
   * - top-o
     - mayapple
     - RTL of 084a171, flow of 913e962, slice-l's abstract and the timing views of its final
       database
     - repair after the clock tree (stopped by the mode check)
     - +0.2 placed (-198.5 with views of the slice's clock tree), -11.8 after the clock tree,
       -139.0 after the repair stage
     - 0 placed, -33.6 after the clock tree, -3,549.0 after the repair stage
     - -102.9 at SS and -73.2 at FF in func after the repair stage
     - 844 (placement stage's global route)
     - not run
     - 94,494 placed
     - 95,646 placed
   * - top-p
     - mayapple
     - RTL of 084a171, flow of 6ad6a6b (port cones guarded, delay cells behind guarded nets at
       global route), top ECO stage by flavour only, slice-l's abstract and final views
     - sign-off without routing, drc and lvs (SIGNOFF FAIL, 19 passed)
     - -11.8 after the clock tree, -63.4 after the repair stage (mode check fails), -52.8 at global
       route, +5.3 on the flow's extraction; sign-off's setup passes
     - -2,318.6 after the repair stage, -445.7 at global route, 0 after the ECO stage
     - -19.1 at FF in func and -71.1 at SS in shift in sign-off
     - 875 gcells over capacity at global route
     - 321 after 20 iterations (5,514 s, 14 threads)
     - 101,811 final
     - 18,582.2 final without macros and taps (die 124,690)
   * - slice-m
     - mayapple_slice
     - RTL of 084a171, flow of c8cd1c6 (partial-sum SRAMs on the M5 strap pitch) from the
       floorplan to detailed routing, ECO stage of 9957ea4 (runs/fifteenth-pass.rst,
       runs/sixteenth-pass.rst)
     - sign-off, SIGNOFF PASS (`signoff run` with --record on 845e6bb)
     - -45.0 placed, -82.5 after the tree and the repair stage, -36.8 at global route, +5.7 after
       the ECO stage's setup pass, -2.2 after the delay pass's reroute, +5.1 after the last setup
       pass and in sign-off
     - -6,978.4 placed, -3,081.4 after the repair stage, -799.0 at global route, 0 in sign-off
     - +11.1 at SS and +8.2 at FF after the repair stage, -8.0 at global route, +17.7 at SS and
       +1.8 at FF in sign-off
     - 68 gcells over capacity at global route
     - 0 (3,213 s); 0 after the delay pass's reroute from the guides (3,258 s)
     - 67,663 final, taps aside
     - 10,031.6 final without macros and taps (die 16,711)
   * - top-q
     - mayapple
     - RTL of 084a171, flow of 8d12aa5 to placement, clock tree and repair stage of the present
       flow on slice-m's final views (runs/fifteenth-pass.rst, runs/sixteenth-pass.rst)
     - GDS (a first repair stage stopped by the mode check); no sign-off
     - -0.4 placed, +4.2 after the clock tree, -3.6 after the repair stage, -239.1 at global
       route with both corners loaded (AXI ready outputs), -61.6 on the flow's extraction after
       the detailed route, +6.5 after the ECO stage
     - -0.4 placed, -3.6 after the repair stage, -755.7 at global route with both corners, 0
       after the ECO stage
     - -10.1 at SS and -8.5 at FF in func, -28.0 at SS in shift after the repair stage, +0.7 at
       global route, -5.3 at SS and -31.3 at FF in func after the ECO stage
     - 1,104 (placement stage's global route), 0 in every round of the global route stage
     - 7 after 20 iterations (3,446 s, 14 threads)
     - 101,898 at global route
     - 97,857 at global route with the macros
   * - slice-n
     - mayapple_slice
     - RTL of 084a171, flow of e8293e6 (global route with 5 congestion rounds at the slice, the
       ECO stage's delay pass on every endpoint), from an empty build folder
       (runs/seventeenth-pass.rst)
     - sign-off, SIGNOFF PASS (`signoff run` with --record on e8293e6)
     - -45.0 placed, -82.5 after the tree and the repair stage, -140.8 at global route with 30
       congestion rounds (stopped), -36.8 with 5, +1.4 on the flow's extraction after the detailed
       route, +5.4 after the ECO stage and in sign-off
     - -6,978.4 placed, -3,081.4 after the repair stage, -799.0 at global route, 0 in sign-off
     - +11.1 at SS and +8.2 at FF after the repair stage, +19.8 at SS and +5.1 at FF in sign-off
     - 0 with 30 rounds, 68 gcells over capacity with 5 rounds at global route
     - 0 (2,490 s); 0 after the delay pass's reroute from the guides (2,479 s)
     - 67,664 final, taps aside
     - 10,031.7 final without macros and taps (die 16,711)
   * - top-r
     - mayapple
     - RTL of 084a171, flow of e8293e6 from an empty build folder; placement on the slice's
       placement-stage views, clock tree to detailed route on slice-n's repair-stage views, ECO
       stage on slice-n's final views (runs/seventeenth-pass.rst)
     - detailed route; the ECO stage's first route was ended by the machine's memory limit
     - -6.1 placed (on the placement-stage views), -97.7 after the clock tree and the repair
       stage, -13.9 in the clk group at global route with both corners loaded
     - -22.6 placed, -1,690.8 after the repair stage
     - -42.0 at SS and -18.9 at FF in func, -27.7 at SS in shift after the repair stage, -6.3 at
       global route
     - 0 in every round of the global route stage
     - 25 after 20 iterations (3,041 s, 14 threads), all at the slices' east edge
     - not read
     - 97,917 at global route with the macros
   * - slice-o
     - mayapple_slice
     - RTL of 084a171, flow of 098dbe2 (the slice's stages as in e8293e6), from an empty build
       folder (runs/eighteenth-pass.rst); the ECO stage's last four passes run again after a stop
       (runs/nineteenth-pass.rst)
     - sign-off, SIGNOFF PASS (the signoff-slice step of `make signoff` on 268c5e8)
     - -45.0 placed, -82.5 after the tree and the repair stage, -36.8 at global route, +5.4 after
       the ECO stage and in sign-off
     - -6,978.4 placed, -3,081.4 after the repair stage, 0 in sign-off
     - +11.1 at SS and +8.2 at FF after the repair stage, +19.8 at SS and +5.1 at FF in sign-off
     - 68 gcells over capacity at global route
     - 0 (5,562 s, beside top-s's stages); the delay pass's route stopped on DRT-1231 at
       u_tracker.fields_flat[1983]_reg/SE as on slice-n, and its reroute from the guides ended
       with 0 (7,119 s)
     - 67,664 final, taps aside
     - 10,031.7 final without macros and taps (die 16,711)
   * - top-s
     - mayapple
     - RTL of 084a171, flow of 098dbe2 from an empty build folder, every stage on slice-o's
       repair-stage views (runs/eighteenth-pass.rst)
     - repair stage, mode check passed; flow/repair_setup_room.tcl of 9c50c3d run on its database
       in a scratch folder
     - -7.4 placed, -22.9 after the clock tree and the repair stage, -22.9 after the new pass
     - -45.3 placed, -278.1 after the repair stage, -227.3 after the new pass
     - -46.4 at SS and -22.7 at FF in func after the repair stage
     - 74 on the placed database
     - not run
     - 94,637 placed
     - 95,700 placed with the macros
   * - top-t
     - mayapple
     - RTL of 084a171, flow of 9c50c3d, every stage from global placement on slice-o's final
       views (runs/nineteenth-pass.rst)
     - repair stage, mode check passed (the flow of 098dbe2 fails it on the same database);
       global route; the detailed route was running when the pass closed
     - -5.2 placed, +1.5 after the clock tree, +0.1 after the repair stage (-10.7 with the flow
       of 098dbe2), -40.0 in the clk group at global route with both corners loaded
     - -28.4 placed
     - -20.9 at SS and -34.6 at FF in func after the repair stage, +4.4 at global route
     - 292 on the placed database, 0 in the global route stage
     - not read
     - 94,444 placed, 112,272 standard cells at global route
     - 95,662 placed with the macros, 97,944 at global route

Records: slice-trial-place.rst (slice-a and slice-b), top-trial-place.rst (top-a),
first-pass-clock-tree.rst (slice-c and top-b), second-pass.rst (slice-d, top-c and top-d),
third-pass.rst (slice-e, top-e and top-f), fourth-pass.rst (sign-off of slice-e and top-f),
fifth-pass.rst (the whole run of the top on top-f, slice-f and top-g), sixth-pass.rst (every
step of `make signoff` on slice-f and top-g), stagger-spread.rst (the stagger check with the shared
clock path given back, and the groups' own spreads on top-g), correlation.rst (the flow's parasitic
estimates against sign-off's extraction on slice-f and top-g, and the wire RC taken from it),
top-size.rst (the top's synthesized size by unit before and after the buffer's read port and the
wait queue were cut down, synthesis only), seventh-pass.rst (top-h, slice-g and top-i), eighth-pass.rst (slice-h and top-j), ninth-pass.rst (slice-i and top-k), tenth-pass.rst (slice-j and top-l), eleventh-pass.rst (slice-k and top-m), twelfth-pass.rst (slice-k2 and top-n), thirteenth-pass.rst (slice-l and top-o), fourteenth-pass.rst (top-p), fifteenth-pass.rst (the rest of top-p's sign-off, slice-m and top-q), sixteenth-pass.rst (slice-m's ECO stage and sign-off, top-q's clock tree and repair stage), seventeenth-pass.rst (slice-n and top-r, from an empty build folder), eighteenth-pass.rst (slice-o and top-s, after a clean `make signoff` stopped at the top's repair stage),
nineteenth-pass.rst (slice-o's sign-off, and top-t on its final views, whose repair stage the flow of
098dbe2 stops and the present flow passes).
