====================================
Fourth pass, sign-off of both levels
====================================

This pass changes no stage of the flow. It runs `make signoff` over the layouts of runs slice-e
and top-f, fixes what the first run found in the sign-off configuration and in the project's
own scripts, and runs the top's checks again in groups that fit the machine's memory.

The run of make signoff
=======================

`make signoff` ran on commit 813211f, with every stage current by the content of its inputs, so
that no stage of the flow was rebuilt. Its steps ran in order, each whatever the one before it
gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - signoff-slice
     - SIGNOFF OPEN, 22 passed; open routing, drc, lvs, slack, clocks, electrical (55 minutes)
   * - signoff-slice-shift
     - SIGNOFF FAIL: power failed on the workload's clock period (below)
   * - signoff-top
     - ended by the machine's memory limit after 43 minutes (below); until then structure had
       failed on 24 constant outputs and 24 unread inputs, and ir on feed points off the straps
   * - signoff-top-shift
     - power passed (203.86 mW), ir failed (6.75% on VDD against 1.6%), with clk slowed to the
       shift period (corrected since, with the same figures)
   * - scan-shift-slice
     - SCAN PASS, 8 chains, 9,497 flops, no protocol error
   * - scan-shift-top
     - SCAN PASS, 40 chains in five groups, 55,529 flops, no protocol error
   * - four-state
     - FOUR-STATE PASS at the top: no control output unknown in reset or in the 16 cycles after
   * - own-checks
     - flat timing failed in all four sessions that ran (6,298 drivers counted as without
       parasitics, below); the step was stopped before stagger and final-shares, which ran later

Configuration found by the run
==============================

Structure at the top::

   fail constant_output: 24 constant outputs not listed under [[allow]] what = "constant_output":
   axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1], result0_addr[0] and 19 more
   fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input":
   axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], contrib0_addr[0] and 19 more

Each is what the interface states: every AXI4-Lite response is OKAY, software uses aligned word
addresses, and beats are 32-byte aligned on both kinds of stream. They are listed under
[[allow]] with those reasons.

The shift workload::

   fail period/clk: the workload test=shift runs clk at 1.176 ns, and the mode shift signs it off
   at 4 ns; pass the bench that period in power.workload

The shift workload now passes +period_ns=4.0 ahead of the +period_ns that sign-off appends (the
bench takes the first), and counts power over the shift cycles only, between the bench's
figures shift_start_ns and shift_end_ns.

The top's drop analysis::

   error drop/VDD: power.sources: ['M9', 12.072, 12.7] lies on no wire of VDD

The power grid stage wrote each VDD feed point 5 um west of its pad's centre, where pdngen had
laid the VSS strap, and the reverse for VSS. The outer bump rows also overhang the straps, which
end at the core (y from 24.9 um). The stage now writes each pad's centre, and
scripts/bump_sources.tcl, run in OpenROAD on the grid stage's database, takes the strap of the
pad's net under the pad and keeps the five points on it. The grid stage's database came out with
the same SHA-256 as before, so no stage was rebuilt.

Memory at the top
=================

The top's sign-off process grew to 43 GB and was ended by the machine's memory limit (47 GB),
after a Yosys process of its mutant proofs (18.3 GB) had been ended the same way::

   Out of memory: Killed process 4874 (python3) total-vm:49356932kB, anon-rss:43076884kB

In the second run of the same checks (group A below), the two proofs of the mutant survivors
reached 19.5 GB and 33.0 GB and were ended again, so the top's survivors are not tried for
equivalence on this machine. The top's checks therefore ran in three groups with --only, each in
a run of its own: group A with every check but routing, drc and lvs, then routing and drc
together beside lvs alone. `make signoff-top` now runs the three groups one after another
(TOP_SIGNOFF_WHOLE=1 runs the whole). A run with --only is no sign-off by the command's own rule,
so the top has no verdict of a whole run; the pending file carries this as a 'tool:' row.

Flat timing
===========

The first flat-timing sessions failed at their parasitics check::

   FAIL 6298 drivers without parasitics (limit 10)

The check counted every driver that OpenSTA's report_parasitic_annotation names. Of the 3,330
drivers with no parasitics, all but a few are outputs that drive nothing (the trees' dummy loads,
the unused address bits, unused macro outputs), and of the 2,968 partly annotated drivers nearly
all drive a net that crosses a slice's edge, which the top's SPEF annotates up to the slice's
pin and the slice's SPEF from there on. The check now leaves out drivers with no load and nets
whose missing loads all lie on the other side of a slice's edge, and counts the rest against the
limit.

Both the count and the limit stay as they were for every other driver: on the sign-off
parasitics none is left, and on a copy of the top's SS SPEF with 60 nets taken out the check
counts 57 and fails. OpenSTA reports the loads of a crossing net on the far side of the edge (and
in 212 nets some on the near side) as unannotated, so the flat delays leave out the wire beyond
a slice's pin on those 2,968 nets. This is a limit of the flat run, not of the extraction, and
the check prints the count of such nets beside its verdict.

Sign-off of the slice
=====================

The slice's run in `make signoff` (signoff 1.6d, commit 813211f, the layout of run slice-e)
ended::

   SIGNOFF OPEN mayapple_slice (not signed off): 22 passed; open: routing, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of the run of record of the third pass (setup -310.3 ps, hold -40.3 ps,
41.36 mW, drop 0.55%); every miss is on a row of signoff/pending, and the row for the electrical
limits now gives the figures at each corner (854 pins over the slew limit at SS, 389 at TT, 298
at FF). The shift workload, run again on commit 308401d with --only power,ir, passed both: 0.857
mW over the 3,000 shift cycles at 4 ns, and the drop within the slice's share.

The failing setup paths of the slice start and end in the tracker. Grouped by endpoint (an
OpenSTA session on sign-off's SS parasitics, not a sign-off figure), the largest groups are the
tracker's line values (640 endpoints, worst -261.2 ps), its release vectors (528, -252.6 ps),
its summary picks (37, -209.6 ps) and its parked vectors (31, -204.7 ps). The worst path runs
from a transfer register through 22 cells to the release index, with 1.27 ns of logic against the
period of 1.176 ns, and its launch register sits behind a clock gate whose subtree adds about 75
ps over the capture register's. This is logic depth in the RTL, not routing.

Sign-off of the top, by groups
==============================

Group A (signoff 1.6d, commit 308401d, --only all but routing, lvs and drc, 68 minutes) ended::

   SIGNOFF FAIL mayapple (not signed off): 19 passed; failed: ir, slack, clocks, electrical;
   open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults; not run:
   routing, drc, lvs, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -422.1 ps in func at SS (1,947 of 39,272 endpoints, -337.4 ns in all); capture setup
       -2,789.5 ps at SS from scan_en (7,602 endpoints); hold -83.6 ps in func at SS, -78.5 ps at
       FF (969 endpoints), -122.4 ps in shift at SS (scan_in into the slices), -133.7 ps in
       capture at SS; output hold -1.6 ps at FF
   * - electrical
     - slew over 0.32 ns at 594 pins at SS (worst 1.382 ns at the inputs of the first clock
       select), capacitance over the limit at 116 to 117 outputs (worst 112.9 fF against 92.16
       fF), 22 ports that meet logic with no buffer between
   * - clocks
     - register clock slew up to 230.1 ps at TT against 60 ps (85 of 17,545 pins); port skew 77.0
       ps at SS against 58.8 ps (186 of 2,582 port registers)
   * - ir
     - 7.59% on VDD and 6.29% on VSS against 1.6% on the functional workload (229.24 mW at TT with
       the slices' own 41.36 mW each), at the table SRAMs on the west edge
   * - mutants
     - 25 of 30 caught (pending row); both proofs of the survivors were ended by the memory limit
   * - levels
     - open: the slice's own run is OPEN
   * - goals
     - open: FP32 throughput 27.5 against 16 (pending row)
   * - bench, coverage, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power,
       corners, parasitics, sdc, constrained, exceptions
     - pass

The shift workload at the top (commit 2872e52, --only power,ir, clk at its own period and the
window over the 3,000 shift cycles) gave 203.86 mW and missed the drop: 6.75% on VDD and 5.98% on
VSS, the worst inside slice 3 (147.9, 56.1 um). Sign-off counts each slice with the 41.36 mW of
the slice's own run, which is the functional workload's, so 165.4 mW of the 203.86 mW are the
slices at their functional power, against 0.857 mW each in their own shift run; the top's shift
drop is therefore pessimistic. The step of `make signoff` that ran before the workload's clk was
corrected gave the same figures. A trial (commit 22cc5b2, reverted) pointed the slice's [[macro]]
at the slice's shift run instead; sign-off does not take a block's power from a run with --only,
and counted the slices by their Liberty alone: 38.43 mW, and a drop of 3.35% on VDD and 2.29% on
VSS at the table SRAMs on the west edge. The top's drop on the shift workload therefore lies
between 3.35% and 6.75%, and misses 1.6% either way.

Routing and DRC (commit ce2d60f, with the same configuration as group A, --only routing,drc, 70
minutes) ended SIGNOFF FAIL on both:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 21,512 violations by the router's checker, 5,465 of them metal shorts and 173 cut shorts,
       most on M2 and M3 (7,098 end-of-line keep-outs on M2); 3,164 shorts between nets; no open
       net; 1,138,187 um of wire and 865,152 vias
   * - drc
     - 2,508 markers of 27 rules on 240 of the die's 1,200 windows: M4 bends and spacing (1,575),
       M6 width (296), V4 and V5 spacing (238), V6 spacing (47, some in the grid's M6 to M7 via
       arrays) and a few of each other rule; 130,554 markers in 23 rules that the kit's own blocks
       break too are not judged

LVS (commit ce2d60f, --only lvs, 30 minutes, in a run of its own beside the routing and DRC run;
its process was read at 25 GB and finished) ended SIGNOFF FAIL::

   fail shorts: 1282 shorts: contrib0_data[168] to net12814, contrib0_data[170] to net21178,
   VDD to VSS to ack_entry[10] to ack_entry[11], contrib0_port[0] to net12158, ...

The slice is traced to its pins and not inside at this level; its own run counts its 380 shorts.

What the top's misses come from, as read in the reports:

* The worst setup path, from a crossbar admit register to an ingress buffer's output data,
  passes three HB4xp67 hold buffers of about 150 ps each. The top's hold repair runs at FF in a
  session of its own and put them on paths that are critical at SS.
* In capture, scan_en reaches the scan flops' SE pins through a chain of about 70 BUFx16f cells,
  each feeding 20 to 29 loads and the next buffer, about 5 ns in all. The flow's constraints hold
  scan_en constant, so repair buffered the net for its load only, as a chain, and no step built a
  tree for it.
* The worst slews are at the inputs of the first clock select: scan_clk and the select, which
  the flow's functional constraints leave without a clock and constant, so repair skipped them.
* The drop is worst at the table SRAMs on the west edge (5.8 um from the edge), which the grid
  reaches through a few M5 straps and via stacks to M8; in the shift workload it is worst inside
  a slice, which the top feeds only through M7 straps down to the slice's M6 pins.

Own checks on the routed levels
===============================

`make own-checks` on commit ce2d60f, on the sign-off netlists and parasitics of the slice's run
in `make signoff` and of the top's group A:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - FAIL: setup -422.1 ps at SS (+98.7 ps at FF, recorded), hold -136.6 ps at SS and -78.5 ps
       at FF
   * - flat timing, shift
     - FAIL: setup +1,015.9 ps at SS, hold -99.7 ps at SS and -89.8 ps at FF
   * - flat timing, capture
     - FAIL: setup -3,980.3 ps at SS (scan_en, as in sign-off), hold -161.3 ps at SS and -81.0 ps
       at FF
   * - stagger, SS
     - FAIL: offsets g0 to g1 122.5 ps, g1 to g2 425.6 ps, g2 to g3 275.2 ps, g3 to g4 134.0 ps,
       g4 to the next edge of g0 581.2 ps, against 300 ps
   * - stagger, FF
     - FAIL: offsets -148.9, 183.2, 117.6 and 42.5 ps between consecutive groups
   * - final-shares
     - pass: slice SLVT 4.5%, hold buffers 3.33%; top SLVT 0.7%, hold buffers 8.55%; outline
       234.1 x 491.4 um (2.10), long sides west and east, channels 10.68 to 10.87 um

Flat hold at SS is worse than each level's own sign-off (-136.6 ps against -83.6 ps at the top
and -40.3 ps in the slice), and flat setup equals the top's. In shift, consecutive taps of the
delay chain start their groups about 380 ps apart at FF and 750 ps at SS, but each group's own
arrivals spread over 182 to 391 ps at FF and 264 to 764 ps at SS, the latest at the slices' SRAM
clock pins, so the groups overlap. The taps were set from placed data in the first pass.
