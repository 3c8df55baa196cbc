=============================================
Fifth pass, the top's whole run and a rebuild
=============================================

The top's whole run
===================

The fourth pass ran the top's checks in three groups, because a whole run of the top was ended by
the machine's memory limit of 47 GB. With a swap file of 48 GB added to the machine (outside the
project), `make signoff` on commit c050f03 ran the top's checks in one run of 89 minutes, with
no stage of the flow rebuilt, over the layouts of runs slice-e and top-f::

   SIGNOFF FAIL mayapple (not signed off): 19 passed; failed: record; open: mutants, routing, ir,
   drc, lvs, slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt,
   faults

The only failure is the record, because runs/signoff.csv had no row for the top::

   fail record: runs/signoff.csv has no row for mayapple: run once with --record, and commit it

Every figure equals that of the groups (runs/fourth-pass.rst): setup -422.1 ps in func at SS,
-2,789.5 ps in capture, hold -83.6 ps at SS and -78.5 ps at FF in func, 229.24 mW, drop 7.59% on
VDD and 6.29% on VSS, 21,512 routing violations, 2,508 DRC markers, 1,282 LVS shorts. The two
Yosys proofs of the mutant survivors ran this time, and each was stopped by the command's own
time-out (15 minutes at patience 3) instead of by the memory limit, so the two survivors that
look equivalent are still unproven.

Memory and swap together, sampled every 30 seconds, peaked at 75.2 GB, 17 minutes into the run,
while the two proofs (about 19 GB each) ran beside the run's own process; 26.9 GB of it was in
swap. `make signoff` now runs the top's checks whole where memory and swap reach 90 GiB, and in
the three groups elsewhere, so the 'tool:' row for the top's whole run is withdrawn.

The machine was replaced during the steps that followed (the scan shift simulations, the
four-state simulation and the own checks), so that run ended there, and its build folder was
lost.

Sign-off steps side by side
===========================

`make signoff` ran its steps one after another. From an empty build folder the slice's own
sign-off (about 55 minutes with its shift workload) therefore waited for nothing and held up the
top's flow. The steps are now targets of one make graph, run with make -j 3:

.. list-table::
   :header-rows: 1

   * - Step
     - Needs
     - Runs beside
   * - signoff-slice, then signoff-slice-shift
     - the slice's GDS
     - the slice's views and the top's flow
   * - scan-shift-slice
     - the routed slice
     - the same
   * - signoff-top-shift, scan-shift-top, four-state
     - the top's GDS
     - each other
   * - signoff-top
     - every step above
     - nothing, because it needs about 75 GB
   * - own-checks
     - both levels' whole runs
     - nothing

Each step writes its log and exit status to build/signoff/steps/, every step runs when one
before it failed, and the target fails at the end. A step calls its command directly, so that no
two makes check the stages of the flow at once.

The rebuild
===========

`make signoff` on commit 78514af started at 14:10 from an empty build folder, on a new machine
of the same kind, with the 48 GB swap file made again.

The build folder was empty, on a new machine of the same kind, with the 48 GB swap file made
again. The slice's stages up to global placement and the top's synthesis ran from 13:59 in plain
`make` on commit c050f03, whose flow files equal those of 78514af, and `make signoff` on commit
78514af took over at 14:10 from the slice's placement. The stage times, from the flow's own
times.txt:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - synthesis, floorplan, grid, scan flops
     - 196
     - 187
   * - global placement, placement
     - 924
     - 987
   * - clock tree and its repair, hold repair
     - 2,192
     - 1,672
   * - global route
     - 201
     - 339
   * - detailed routing
     - 5,431
     - 3,668
   * - fill, GDS, views
     - 237
     - 54

The slice is run slice-f. Through global routing it repeats slice-e: the same 57,783 placed
cells, the same global-route overflow of 3,153, and the same layout picture, byte for byte. Its
detailed routing differs a little, because slice-e was routed outside make at eight threads and
make routes at six: 34,385, 8,041 and 7,293 violations after the three iterations, against
34,413, 7,955 and 7,323. The slice's steps ran beside the top's flow:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - signoff-slice
     - 16:30 to 17:10
     - SIGNOFF OPEN, 22 passed; open routing, drc, lvs, slack, clocks, electrical; record passed
   * - signoff-slice-shift
     - 17:10 to 17:24
     - SIGNOFF PARTIAL, power (0.857 mW) and ir passed
   * - scan-shift-slice
     - 16:29 to 16:32
     - SCAN PASS, 8 chains, 9,497 flops, no protocol error

The slice's figures against slice-e's:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-e (make signoff on c050f03)
     - slice-f (make signoff on 78514af)
   * - setup, func SS
     - -310.3 ps, 1,584 of 19,372 endpoints
     - -307.1 ps, 1,581 of 19,372 endpoints, -271.8 ns in all
   * - hold, capture SS / FF
     - -40.3 / -30.2 ps
     - -42.1 / -29.3 ps
   * - routing check
     - 6,977 violations, 980 shorts
     - 6,959 violations, 1,013 shorts, no open net
   * - DRC
     - 184 markers of 8 rules
     - 197 markers of 8 rules, on the 39 of 192 windows that the deck ran on
   * - LVS
     - 380 shorts
     - 374 shorts, one of them VDD to VSS
   * - slew over 0.32 ns, SS / TT / FF
     - 854 / 389 / 298 pins
     - 847 / 386 / 301 pins, worst 0.710 ns
   * - clock slew at TT
     - 73.6 ps, 30 pins
     - 73.6 ps, 30 pins
   * - power, drop
     - 41.36 mW, 0.55%
     - 41.36 mW, 0.55%

The record check passed, since every main figure lies within 2% of the slice's row in
runs/signoff.csv. The pending rows of the slice now give slice-f's figures.

The top is run top-g, on the views of slice-f. Its clock tree ends at -36.7 ps of setup at SS
(top-f: +1.8 ps), and hold repair at FF left -51.9 ps after 6,484 hold buffers (top-f: +0.5 ps
after 5,789). Global routing overflows by 1,047 (top-f: 1,447), and the one iteration of
detailed routing leaves 29,546 violations (top-f: 30,983). The top's GDS was written at 18:26,
and its short steps ran side by side:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - four-state
     - 18:25 to 18:29
     - FOUR-STATE PASS: 13 of 15 control outputs unknown at start, none in reset, none in the 16
       cycles after
   * - scan-shift-top
     - 18:25 to 18:39
     - SCAN PASS, 40 chains in five groups, 55,529 flops, 4 synchronizer flops left out by
       pattern, no protocol error
   * - signoff-top-shift
     - 18:26 to 18:44
     - SIGNOFF PARTIAL: power passed (203.53 mW), ir open (6.75% on VDD and 5.98% on VSS at
       slice 3, against 1.6%)

The top's whole run (89 minutes on top-f) and the own checks after it (about 45 minutes) could not
end within the working session, so `make signoff` was stopped when the whole run started, at
18:44. The top's sign-off on top-g and the own checks on both rebuilt levels have therefore not
run. In their place, the checks that give the main figures ran with --record on top-g (commit
78514af, --only bench,size,placement,routing,power,slack,constrained,exceptions), so that
runs/signoff.csv has a row for the top before its next whole run. Bench, size, placement, power, exceptions and constrained
passed (the last two after 67 minutes of single-threaded audits), and slack ended OPEN with the
figures of the pending row. The routing check was still working through its tiles when the pass
closed, so the run did not end and runs/signoff.csv still has no row for the top.

Both levels were built from committed files in 4 hours 27 minutes, 13:59 to 18:26, with the
slice's sign-off beside the top's flow. With the top's whole run and the own checks after it,
`make signoff` from an empty build folder takes about 6 hours 40 minutes on this machine.

Own checks on the rebuilt levels
================================

Beside the record's run, the own checks ran outside `make signoff`
with TOP_SIGNOFF_OUT pointed at that run's folder, which holds sign-off's netlist and SS and FF
parasitics of top-g. Stagger at FF::

   g0 to g1  offset    41.4 ps  margin  -258.6 ps  FAIL
   g1 to g2  offset   176.3 ps  margin  -123.7 ps  FAIL
   g2 to g3  offset   110.6 ps  margin  -189.4 ps  FAIL
   g3 to g4  offset    49.1 ps  margin  -250.9 ps  FAIL

and at SS::

   g0 to g1  offset   402.1 ps  margin  +102.1 ps  PASS
   g1 to g2  offset   409.9 ps  margin  +109.9 ps  PASS
   g2 to g3  offset   255.7 ps  margin   -44.3 ps  FAIL
   g3 to g4  offset   141.9 ps  margin  -158.1 ps  FAIL
   g4 to next g0  offset   329.2 ps  margin   +29.2 ps  PASS

The groups no longer overlap at FF as in top-f (-148.9 ps), but every offset is short of 300 ps
at FF, and the later slices' groups at SS, where their own arrivals spread up to 772 ps. The
final shares pass: SLVT 4.5% in the slice and 0.7% at the top, hold buffers 3.33% in the slice
and 5.97% at the top (6,484 HB4xp67, against 8.55% in top-f), and the outline is 234.1 x 491.4
um with channels of 10.68 to 10.87 um.

Flat timing on top-g, in four sessions at a time, ended in func before the pass closed::

   flat_timing func SS: setup -520.5 ps (TNS -1588931.2 ps, judged), hold -131.9 ps (TNS -22791.7 ps, judged): FAIL
   flat_timing func FF: setup +88.1 ps (TNS 0.0 ps, record), hold -108.0 ps (TNS -87513.1 ps, judged): FAIL

Flat setup equals the top's own sign-off, and flat hold is worse than the top's (-82.3 ps at SS
and -79.3 ps at FF), as on top-f. The shift and capture sessions were stopped unfinished.
