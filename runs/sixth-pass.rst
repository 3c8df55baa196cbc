==========================================
Sixth pass, every step of `make signoff`
==========================================

The run
=======

`make signoff SIGNOFF_RECORD=1` ran on commit 193d936 from 20:10 to 23:39, with the build folder
of the fifth pass kept: the slice slice-f and the top top-g, which `make` had built on commit
78514af from an empty build folder. The flow's files are the same in both commits (193d936
changes only the sign-off part of the Makefile and the documents), so no stage of the flow ran
again: a plain `make` of both levels' GDS found every stage current by the content of its inputs.

SIGNOFF_RECORD=1 adds --record to the two levels' main runs, so that each writes its main figures
to runs/signoff.csv. The top had no row there, and its whole run on top-f had failed the record
check for that reason alone. A run with --record writes the row and does not compare it, so the
record check is not applicable in these two runs; the next run without --record compares them.
The rows are committed as 8e88c80.

Every step ran to the end:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - signoff-slice
     - 20:10 to 20:50
     - SIGNOFF OPEN, 21 passed; open routing, drc, lvs, slack, clocks, electrical; record not
       applicable (26 figures written)
   * - scan-shift-slice
     - 20:10 to 20:15
     - SCAN PASS, 8 chains, no protocol error
   * - signoff-top-shift
     - 20:10 to 20:27
     - not valid, the slices counted by their Liberty alone (see below); on 0ea3324 SIGNOFF
       PARTIAL, power passed (203.53 mW), ir open (6.75% on VDD and 5.98% on VSS)
   * - scan-shift-top
     - 20:15 to 20:31
     - SCAN PASS, 40 chains in five groups, no protocol error
   * - four-state
     - 20:27 to 20:31
     - FOUR-STATE PASS: no control output unknown in reset or in the 16 cycles after it
   * - signoff-slice-shift
     - 20:50 to 21:06
     - SIGNOFF PARTIAL, power (0.857 mW) and ir passed
   * - signoff-top
     - 21:06 to 22:46
     - SIGNOFF OPEN, 19 passed; open mutants, routing, ir, drc, lvs, slack, clocks, electrical,
       levels, goals; record not applicable (29 figures written)
   * - own-checks
     - 22:46 to 23:39
     - flat timing and stagger fail, final shares pass (2 of 3 checks failed)

`make signoff` ended with exit 1, because the own checks failed; every sign-off step ended with
exit 0, since their verdicts are OPEN or PARTIAL. Memory and swap together peaked at 76.8 GB
(48.3 GB of memory and 28.5 GB of swap, sampled every 30 seconds) 20 minutes into the top's
whole run, while its two mutant proofs ran; the proofs were stopped by their own time-out as
before.

The top's shift workload
========================

With both levels already built, the top's shift-workload run started at once, beside the slice's
own run. The top counts each slice at the power of the slice's own run, and a run empties its
folder when it starts, so the top's run found no slice power and counted the slices by their
Liberty alone::

   note: the power of fakeram7_256x256, fakeregfile_64x64, mayapple_slice is only what Liberty
   and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=38.104

(against 203.53 mW in the fifth pass, where the slice's run had ended before the top's GDS was
written). Commit 0ea3324 makes the step wait for the slice's run, and the step ran again on it
with `make build/signoff/steps/signoff-top-shift`, the rest of the build unchanged:

   note: each mayapple_slice counts with the 41.36 mW of its own run
   fail drop/VDD: 6.7464 % (at most 1.6), 47.2 mV at u_slice3 (147.882, 56.112)
   fail drop/VSS: 5.979 % (at most 1.6), 41.9 mV at u_slice3 (147.882, 55.728)
   SIGNOFF PARTIAL mayapple (not signed off): 1 passed; open: ir

Power passes at 203.53 mW and the drop is 6.75% on VDD and 5.98% on VSS, as in the fifth pass.
The step took 23:40 to 23:54.

The top's sign-off on top-g
===========================

The whole run on top-g gives the figures that the fifth pass had from its run with --only, and
the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - top-f (whole run on c050f03)
     - top-g (make signoff on 193d936)
   * - setup, func SS
     - -422.1 ps
     - -520.5 ps, 1,777 of 39,272 endpoints, -340.2 ns in all
   * - setup, capture SS
     - -2,789.5 ps
     - -2,993.7 ps, from scan_en
   * - hold, func SS / FF
     - -83.6 / -78.5 ps
     - -82.3 / -79.3 ps
   * - hold, shift SS / capture SS
     - -122.4 / -133.7 ps
     - -126.7 / -133.8 ps
   * - register clock slew at TT
     - 230.1 ps, 85 pins
     - 211.0 ps, 76 of 17,545 pins
   * - port skew at SS
     - 77.0 ps, 186 registers
     - 75.0 ps, 541 of 2,582 port registers
   * - slew over 0.32 ns at SS
     - 594 pins, worst 1.382 ns
     - 571 pins, worst 1.359 ns (the first clock select's inputs)
   * - outputs over the capacitance limit
     - 116 to 117
     - 106 to 109, worst 124.5 fF against 92.16 fF
   * - ports meeting logic unbuffered
     - 22
     - 31
   * - power, functional workload
     - 229.24 mW
     - 228.88 mW (203.77 mW of it in the slices and SRAMs)
   * - static drop, VDD / VSS
     - 7.59% / 6.29%
     - 7.57% / 6.29%, at the table SRAMs on the west edge
   * - routing checker
     - 21,512 violations, 3,164 shorts
     - 20,856 violations (4,945 metal and 179 cut shorts), 3,042 shorts between nets, no open
       net of 65,657
   * - DRC, 240 of 1,200 windows
     - 2,508 markers of 27 rules
     - 2,237 markers of 26 rules: M4 bends and spacing 1,369, M6 width 289, V6 spacing 56
   * - LVS
     - 1,282 shorts
     - 1,263 shorts, one of them VDD to VSS
   * - mutants
     - 25 of 30
     - 25 of 30 (control 19 of 20); the two proofs stopped by their 15-minute time-out

The run's other checks pass: lock, design, size, structure, bench, coverage, equiv, crossings,
placement, gatesim, grid, power, macros, parasitics, corners, rtl, exceptions, constrained and
sdc. The levels check is open because the slice's run is OPEN, and goals because FP32 throughput
misses (27.5 lane cycles against 16). The top's record row gives setup_slack_ns as the worst
over the modes (-2.994 ns, capture) and hold_slack_ns likewise (-0.134 ns, capture at SS).

Own checks
==========

Flat timing of both levels' netlists with sign-off's parasitics, one OpenSTA session a mode and
corner, four at a time::

   flat_timing func SS: setup -520.5 ps (TNS -1588931.2 ps, judged), hold -131.9 ps (TNS -22791.7 ps, judged): FAIL
   flat_timing func FF: setup +88.1 ps (TNS 0.0 ps, record), hold -108.0 ps (TNS -87513.1 ps, judged): FAIL
   flat_timing shift SS: setup +1016.0 ps (TNS 0.0 ps, judged), hold -128.4 ps (TNS -12193.7 ps, judged): FAIL
   flat_timing shift FF: setup +1009.6 ps (TNS 0.0 ps, record), hold -100.8 ps (TNS -45944.5 ps, judged): FAIL
   flat_timing capture SS: setup -4143.4 ps (TNS -62780011.2 ps, judged), hold -162.3 ps (TNS -31936.2 ps, judged): FAIL
   flat_timing capture FF: setup -1572.5 ps (TNS -11605589.0 ps, record), hold -138.2 ps (TNS -96360.3 ps, judged): FAIL

Flat setup in func equals the top's sign-off, and flat hold is worse than the top's alone
(-131.9 against -82.3 ps at SS, -108.0 against -79.3 ps at FF), as on top-f. The worst flat
hold path at SS runs from scan_in[18] to a register inside slice 1, which the top's own run sees
only as far as the slice's pin, through the slice's timing view. The worst flat capture path
(-4,143.4 against -2,993.7 ps) runs from scan_en to a clock gate's enable inside slice 3.

The stagger offsets repeat those of the fifth pass, since the layout and parasitics are the
same: at FF 41.4, 176.3, 110.6 and 49.1 ps between the five groups, at SS 402.1, 409.9, 255.7 and
141.9 ps, against 300 ps; the last group ends 329.2 ps before the next shift edge at SS. The
final shares pass: SLVT 4.5% in the slice and 0.7% at the top, hold buffers 3.33% and 5.97%, the
outline 234.1 x 491.4 um (2.10) with channels of 10.68 to 10.87 um.

The delay chain still has the planned ten HB4xp67 cells a tap (CELLS_PER_TAP in the RTL); its taps
were not set again from the arrivals after the tree. The arrivals show that no number of cells a
tap meets both stagger rules while the groups' own arrivals spread as they do. At SS one step of
ten cells moves a slice's group by about 751 ps (g1's earliest register at 1,247.2 ps, g2's at
1,998.5 ps) and at FF by about 375 ps. The first rule at SS needs each step to exceed 300 ps plus
the spread of the group before it, up to 627.8 ps (g3), so at least about 930 ps. The second
rule allows at most about 760 ps a step, since g4's latest register, four steps less 115 ps
(g1 starts 636.1 ps after g0, not 751 ps) plus g4's own spread of 771.7 ps after g0's earliest,
must lie within 3.7 ns of it. The spreads inside the groups, which grow from 341.4 ps in g1 to 771.7 ps in g4 at SS for
four copies of one slice, must come down before the taps are set again.

A weakness of the stagger script, found by reading it against these figures and not measured:
it takes each register's early arrival with the shift constraints' derate of 0.95 and its late
arrival with 1.05, over the whole clock path from scan_clk. That path includes the delay chain
up to the group's tap, which two groups share, while the specification (section Stagger) counts
OCV on the step between taps only. The script's spreads and offsets are therefore pessimistic
by up to about a tenth of the shared path, which at SS is about 2.7 ns for g4; this also grows
with the tap, as the spreads do. The script has not been changed, and its figures stand as
judged. How much of the spread is this derating, and how much the trees, is for the next pass
to measure, and so the statement above on the taps holds for the script's figures.

Time
====

With the build folder kept, `make signoff` took 3 hours 29 minutes: 40 minutes for the slice's
run beside the top's short steps, 16 for the slice's shift workload, 100 for the top's whole run
alone, and 53 for the own checks. From an empty build folder the slice's runs overlap the top's
flow, which reached its GDS after 4 hours 27 minutes in the fifth pass; with about 20 minutes
for the top's short steps, 100 for its whole run and 53 for the own checks, `make signoff` from
an empty build folder takes about 7 hours 20 minutes on this machine.

The record compared
===================

Since the runs with --record compare nothing, both levels' whole runs ran once more without it,
on commit ba8859f (runs/signoff.csv as committed in 8e88c80), from 23:56, side by side, each in a
folder of its own, outside make. Memory and swap together reached 91.8 GB (sampled every 30
seconds) while mutant proofs ran, against the 95 GB that the machine has, so the two whole runs
should not run side by side again.

The slice: SIGNOFF OPEN, 22 passed, record passed (28 of 28 items, every figure within 2% of
its row); open routing, drc, lvs, slack, clocks, electrical, as in `make signoff`.

The top: SIGNOFF OPEN, 20 passed, record passed (31 of 31 items), from 23:56 to 01:33; open
mutants, routing, ir, drc, lvs, slack, clocks, electrical, levels and goals, as in `make
signoff`. So both levels' rows in runs/signoff.csv hold, and the next `make signoff` without
SIGNOFF_RECORD compares against them.
