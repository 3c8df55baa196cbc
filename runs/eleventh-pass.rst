==============
Eleventh pass
==============

This pass answers the two misses that sign-off left on slice-j and the repair stage's stop on
top-l. The slice (slice-k) ran from synthesis with `make build/mayapple_slice/final.gds`, eight
threads a stage, and reached detailed routing, which is still to finish and be judged. The top
(top-m) ran from synthesis to its repair stage with slice-k's abstract and the timing views of
slice-k's clock tree (`SLICE_VIEW_STAGE=6_cts`), seven threads a stage. Its global route was run by
hand on the repair stage's last database, because the stage's mode check stopped make. Slice-k's
repair stage ran before its reports were split by corner, with both corners in each report
session; the slice has one clock, so its figures do not mix latencies. Top-m's clock tree database
was written by flow/cts_gates.tcl before a change to that file's comments.

Causes and fixes
================

SRAM clock pins. Joined to the net of the nearest leaf buffer, slice-j's partial-sum SRAM shared a
BUFx12f with 22 registers (64.5 fF). The leaf's slew reached 72.0 ps at TT, and the SRAM's clock pin
came 23.5 ps after the buffer at FF, which left -3.1 ps of hold on its write data. Each SRAM now gets
a twin of that leaf buffer, which stands beside it on the same input net and drives only the SRAM's
two clock pins. In slice-k the twins stand 2.1 to 6.4 um from the leaf buffers that they copy. At the top, where
the AXI tree's nearest leaf buffer lies up to 454 um from a table SRAM, the twin stands at the
pins.

Port budgets in the ECO stage. The setup pass of the ECO stage read +5.8 ps at the port path
``req_line[96]`` into ``g_queue[2].request[73]`` where sign-off read -3.5 ps. Two causes were found.
The constraints were read before the SPEF, so ``at_mean_arrival`` picked its reference register on
wires without parasitics, and with both corners loaded it picks the register nearest the mean at
both corners, not sign-off's. Every ECO pass now reads the constraints again after the SPEF, setup
is repaired with the slow corner alone, and the report is written one corner a session. On slice-j's
ECO database, the fast-corner hold read -6.4 ps on a scan input with the constraints read first
and -2.7 ps with them read again, against sign-off's -3.1 ps before the hold pass below.

Hold after routing. The ECO stage gets a hold pass: every cell on a path under the 10 ps hold
margin takes the next slower threshold voltage where its setup slack is at least 40 ps. The cells
are collected before any change, since a path that the timer gave out is invalid once a cell
changes. The first try, which changed cells while it walked the paths, stopped with a segmentation
fault in ``sta::Path::vertex``, the failure that ended the hold pass on slice-i. The XOR, XNOR and
half-adder cells never become RVT, because the slow and fast RVT libraries disagree on their arcs
(STA-1111) and their timing breaks with both corners loaded. On slice-j's ECO database the pass
changed 78 cells and moved hold at FF from -3.1 to -2.7 ps, with setup at SS unchanged at +5.8 ps.

Hold at global route. The route that follows the repair at global route moved hold by up to 16 ps
on short scan paths between tracker registers whose clocks stand 50 to 65 ps apart: slice-k's first
global route went from +10.0 ps after the repair to -5.7 ps after the new route. A hold margin of
25 ps in that repair found 10,309 endpoints to pad instead of 500, and was stopped. The stage now
repairs hold once more on the new route's parasitics and routes again (160 endpoints, -1.9 ps after
the third route).

Mode check at the top. The repair stage's reports were written with both corners loaded, where the
AXI clock, generated at its gate, takes the fast corner's latency at the slow corner. That showed
the AXI ready outputs at -373.4 ps where the slow corner alone gives -302.9 ps for the design's
worst path. The reports are now written one corner a session, twelve sessions a stage. The check
still stops top-m, on real losses (below).

Clock gates at the top. The clock tree stage delays an early gated branch after its gate, which
leaves the gate's enable check early. A second session at the top now moves each such chain ahead
of its gate. In top-m it moved 97 gates (733 buffers) and took the worst enable slack at SS from
-103.9 to -14.2 ps, and the worst setup from -321.4 to -307.8 ps.

Threads. The Makefile pins eight threads for the slice's stages and seven for the top's, so that
one run of each fits the 15 cores.

West band at detailed routing. The floorplan's band obstructions between the west pins stand one
track from each pin. The router takes an obstruction as wide metal, which needs 72 nm of spacing on
M4 and more on M6, against the 48 and 64 nm of one track. With the pins ending inside the band
(1.4 um, from 1d2a5da), every access to them ran along the obstruction's edge, and slice-k's first
detailed route held 614 spacing markers, 308 on M4 and 306 on M6, all between a west pin's net
and an obstruction, from its sixth to its twelfth iteration, where it was stopped. Slice-j's 2.0
um pins reached past the 1.5 um band and were reached outside it. The detailed route stage now
trims each band obstruction by one more track at its pin ends (309 obstructions) before it routes.
The abstract, whose band is open, does not change.

Slice-k
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - -167.8
     -
     - slice-j -147.8
   * - clock tree
     - -110.4
     - -77.2
     - 2,615 s with the machine shared; twins 2.1 to 6.4 um from their leaf buffers
   * - repair stage
     - -110.4
     - +13.4 SS, +7.7 FF
     - mode check passed (12 figures)
   * - global route, first try
     - -20.4
     - -5.7
     - 11 overflow; the new route moved hold from +10.0 ps
   * - global route, second try
     - -19.4
     - -1.9
     - with the second hold repair (160 endpoints); 909 s
   * - detailed route, first try
     -
     -
     - 614 markers against the band obstructions from the sixth iteration, stopped at the
       twelfth
   * - detailed route, second try
     -
     -
     - running with the band obstructions trimmed when this record was written

Top-m
=====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - -198.3
     -
     - 117 overflow (top-l 273)
   * - clock tree, after the gates' pass
     - -309.2
     - -186.0
     - 97 gates behind their chains, enables -103.9 to -14.2 ps
   * - repair stage, before (one corner a report)
     - -309.1 SS, -31.1 FF
     - -192.4 SS, -125.0 FF
     -
   * - repair stage, after
     - -353.3 SS, -67.3 FF
     - -29.5 SS, -36.1 FF
     - mode check: func setup worse at both corners
   * - global route by hand, after its repair (both corners)
     - -381.9
     - +2.4
     - 709 overflow (M6 696); 862 hold buffers in two passes

Top-m's clock latency at SS, taken apart on one register's path after the clock tree:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ps)
   * - port and the top group's clock select
     - 36.8
   * - 19 BUFx4f on the root, to meet slice 3 (pin 516.1 ps plus the slice's 357.6 ps)
     - 297.5
   * - four BUFx6f from the select to the tree's root
     - 184.8
   * - root buffer and 9 BUFx4f on the register tree, to meet the latest gate (u_result0, 1,029.8 ps)
     - 185.4
   * - eight tree levels to the register
     - 363.2
   * - total at the register's clock pin
     - 1,067.6

About 480 ps of that latency is padding to two late branches: slice 3's feed, whose select drives
13.3 fF at a 110.7 ps slew and whose wire down the crossbar channel takes 320 ps through six
repair buffers, and the late result gate. With 5% derates and no common path between a port's
reference register and its capture register, a port path loses about 100 ps at SS to that latency.

The repair stage's remaining losses, read at SS with one corner loaded:

- scan_out[33] and [39] from slice 3: 790.7 ps from the slice's clock pin to its scan output in the
  view, and 526 ps of top wire to the north edge, against the 40% budget that func mode gives the
  scan ports (-353.3 ps);
- scan_in[14] into slice 0: five hold buffers that the shift pass put on the port's path, which
  func mode times at its own period (-333.2 ps). The shift pass guards only shift's setup;
- result0_ready into its result gate: the func hold pass put three HB4xp67 (124 to 159 ps each) on
  the port's path, which the gate's enable shares with the result registers' D inputs (-374.0 ps on
  top-l's database). At global route the same paths read -381.9 ps.

Noticed and left alone
======================

- The repair and global-route stages read the constraints before any parasitics, as the ECO stage
  did, so their port budgets count from a reference register picked without wire delay. Changing
  them reruns both levels from the clock tree.
- Slice-k's worst setup paths at the ECO carry a string of 20 BUFx2 rebuffer cells (about 440 ps)
  on the accumulator's near-path magnitude, on slice-j's database too.
- In the repair and ECO sessions with both corners loaded, `worst_slack -max` read -984 and -1,305
  ps after threshold changes, where the slow corner alone read +5.8 ps. The hold pass takes its
  setup room from each cell's own pins, and the report passes are single-corner.
- The global route stage's third route repeats its second's code.

Not run: slice-k's detailed route to its end, the ECO stage and sign-off, the slice's final views
and hand-off, the top's clock tree on final slice views, its routing, sign-off, flat timing,
stagger and the shift workload.
