===============================================
Third pass, routed slice and the top's routing
===============================================

Routed slice
============

Run slice-e is the slice of run slice-d taken through detailed routing with three iterations, at
eight threads. The router's counts matched slice-d's first three iterations exactly (34,413, 7,955
and 7,323 violations), and the three took 61 minutes.

Filler placement then stopped::

   [ERROR DPL-0050] No fillers found for RVTN.

The filler placer fills each gap with a filler of its neighbours' implant, and only the LVT
fillers were listed. All three flavours are listed now, and fill is a stage of its own after
detailed routing, so that the routed database is kept when fill fails.

The first GDS failed sign-off's comparison of the layout with the database::

   fail gds/cells: 277210 cells differ between the GDS and the database: place11990
   (BUFx2_ASAP7_75t_L) is not at its place in the GDS, ...

KLayout read the DEF with the technology LEF alone, so it did not know the cells' sizes and
placed every flipped cell a row off. It now reads the cells' LEFs too and takes their layout from
the GDS files. A comparison of the DEF's placements with the cell instances of the GDS, run by
hand, found 29,370 of 44,927 components misplaced in the first GDS and none in the second.

The timing views of the routed slice, extracted by OpenRCX, give a mean clock arrival at the
slice's registers of 163.7 ps at SS, 120.3 ps at TT and 96.0 ps at FF, against 252.7, 197.8 and
167.6 ps in the views of slice-d's clock tree, which estimated the clock wires from placement on
M5. The top's clock tree of this pass is balanced to the routed figures.

Global routing over the slices
==============================

In run top-d, 4,235 of the 4,374 overflow came from 22 nets, each running 193 gcells north to
south over one slice through gcells with no capacity on M3 and M5. They join cells in two
channels, such as the clock selects and the delay chain, or repair buffers on the slices' test
and reset inputs. Only M7 may cross a slice, and the router did not use it. Routed alone, eight
of those nets went round the slice column on M3 and M5, and with M3 and M5 made almost
unavailable everywhere they still went round it, on M3, M5 and M7 beside the column. Removing the power
grid or the slice's M6 obstruction changed nothing. With the slice's master taken as a
standard cell instead of a block, M7's resource rose from 1,331,051 to 2,954,502 and all eight
nets ran straight over the slices on M7. The router therefore blocks every layer over a macro.

The global-route stage now routes the top with the slice taken as a standard cell and makes it
a block again before the database is written. M2 to M6 keep about the resource that they had with
the slice as a block, but a few guides still cross a slice's obstruction (below). The placement
stage's congestion estimate does the same, and leaves out the nets with more than 1,000 pins,
which before the clock tree include the clock nets: on the trial placement below the estimate
stopped with GRT-0228 (an edge usage of 65,535) until they were left out.

A placement trial that kept cells out of the channels between slices was dropped. The channels'
west parts were blocked, and the clock and test unit was to stand north of slice 0, as the plan
has it. A placement region for the unit made the placer diverge (GPL-0304; it counted 3,497 um2
of fixed area in a region of 1,122 um2). Without the region, the unit was moved after global
placement, tap cells in the blocked parts had to go (173, DPL-0004), and buffers that repair had
placed in the blocked parts needed a legalization reach of 150 um (DPL-0036). The clock tree
built on that placement had root latencies of 1,192 to 1,416 ps at SS, against about 800 ps in
top-e, so the trial ended there. The clock and test unit stays where the placer puts it, and the
plan's north edge for it stays open.

Hold at the top
===============

In top-e, 2,659 endpoints missed hold at FF after repair had spent its budget of 6,517 buffers.
The largest groups, from a report of the violating endpoints by start and end:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - contribution data pins to each stream's pin registers (four groups)
     - 1,024
     - -153.9
     - -52,722
   * - staging beat registers to the staging SRAMs' write data
     - 573
     - -72.3
     - -12,618
   * - contribution address pins to the pin line registers
     - 136
     - -76.5
     - -5,921
   * - result data and address of slices 2 and 3 into the result stages
     - 423
     - -16.7
     - -1,704

Input ports count from the mean clock arrival, so a pin register needs a path of at least its
own clock's lateness plus the hold time and uncertainty. Clock arrivals read at FF on the same
database show where the lateness comes from: most registers arrive between 455 and 485 ps, but
the registers that share a leaf net with an SRAM clock pin of 25 fF arrive up to 555 ps (the
table of stream 1 at 554.8 ps, its pin data registers up to 554.6 ps). The hold repair may now
use the kit's hold buffers (HB1xp67 to HB4xp67 RVT), which give three to four times a BUFx2's
delay for 1.4 times its area. The SRAM leaves are not changed in this pass.

Run top-f
=========

Run top-f is the top rebuilt from its floorplan on the routed slice's abstract, whose obstruction
now reaches the slice's bottom rows, and with its clock tree balanced to the routed slice's
latency. With 163.7 ps inside the slice instead of 252.7 ps, the top's registers sit at about 600
ps at SS (target 604.3 ps) against about 800 ps in top-e, and each slice's clock pin is fed one or
two buffers ahead of them. After setup repair the tree's session reads +1.8 ps at SS. Hold repair
at FF, with the kit's hold buffers allowed, found 8,626 endpoints from -99.6 ps (TNS -121,042 ps)
and ended at +0.5 ps with 5,789 buffers, inside its budget.

Global routing with the slice taken as a standard cell ended with 1,447 overflow, against 4,374 in
top-d. M3 fell from 3,663 to 3, while M6 rose from 65 to 1,230, nearly all of it horizontal at the
west edges of slices 1 to 3, where their request and data pins sit::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1256480        541040           43.06%             0 /  1 / 3
   M4              944082        287424           30.44%             3 /  1 / 193
   M6              865829        182044           21.03%             3 /  0 / 1230
   M7             1993435        306517           15.38%             0 /  1 / 4
   Total          6864031       1966495           28.65%             9 /  4 / 1447

Of 806,403 route guides, 281 lie more than 1 um inside a slice on M4 to M6 (265 of them on M6),
so the router still takes a few horizontal crossings over a slice's obstruction, which detailed
routing has to undo. On global-route parasitics the session reads -378.0 ps of setup at SS (TNS
-312,860 ps) and -53.8 ps of hold at SS, after the hold repair at FF.

Detailed routing of the top ran one iteration in 58 minutes at eight threads and left 30,983
violations by the router's count. Its first GDS was not written, although the stage reported
success: KLayout takes relative LEF and layout paths from the DEF's folder, so it found neither
the slice's abstract nor its GDS::

   Warning: Macro not found in LEF file: mayapple_slice - creating dummy macro

The GDS script now gives every path in full, and the stage fails when no GDS is written. The
top's GDS then holds the slice's layout (140 child cells). On the routed top, final-shares gives
a hold-buffer share of 8.55% (9,548 HB4xp67 cells, 974.5 of 11,392.5 um2), an SLVT share of
0.7%, and passes the outline checks. The repair's own log counted 5,789 inserted buffers, so the
share is taken from the database, not from the log.

Sign-off runs and memory
========================

The sign-off command held 19 to 24 GB in its own process on the slice, next to Yosys processes of
10 to 17 GB for its logic checks. Three slice runs beside the top's detailed routing (17 to 21 GB)
were ended by the machine's memory limit of 47 GB::

   Out of memory: Killed process 11591 (python3) total-vm:26667548kB, anon-rss:21447092kB

The slice's run of record therefore ran after the top's routing, beside only the top's scan shift
simulation, and the top's sign-off is left for a later run of its own. The slice's run of power and
drop on the shift workload, started beside a CI run, was ended by the same limit and has not run
to the end.

Sign-off of the routed slice
============================

The run of record (signoff 1.6d, commit 33d595c) ended::

   SIGNOFF FAIL mayapple_slice (not signed off): 21 passed; failed: routing, drc, clocks; open: lvs,
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -310.3 ps in func at SS (1,584 of 19,372 endpoints, -268.3 ns in all); hold -40.3 ps
       in capture at SS (scan_en into result registers), -30.2 ps at FF on scan paths
   * - routing
     - 6,977 violations by the router's checker and 980 shorts; no open net
   * - drc
     - 184 markers of 8 rules, most at x 78 to 90 um below the third partial-sum SRAM
   * - lvs
     - 380 shorts, one of them VDD to VSS
   * - clocks
     - clock slew up to 73.6 ps at TT against 60 ps, at 30 of 9,497 register clock pins
   * - electrical
     - 389 pins over the slew limit in shift at TT, one over the capacitance limit
   * - power, ir
     - 41.36 mW at TT on the functional workload (23.67 mW of it the SRAMs' stated power); static
       drop 0.55% on each rail against the slice's share of 0.8%
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, sdc, constrained, exceptions
     - pass

The first pass stops detailed routing after three iterations and has no repair after routing,
and the failures above have not been traced further than that. The figures were written to runs/signoff.csv
by the run's --record option.

