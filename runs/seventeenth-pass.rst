==================
Seventeenth pass
==================

The build folder was empty at the start of this pass, so slice-m's and top-q's databases, views
and sign-off runs were gone. Both levels were laid out again from committed files: the slice from
its synthesis (slice-n) and the top from its synthesis on slice-n's views (top-r). This record
gives what each stage showed and what changed in the flow because of it.

Slice-n
=======

`make gds LEVEL=mayapple_slice` from an empty build folder, at eight threads, on the RTL of
084a171. Synthesis, floorplan, placement, clock tree and repair stage gave slice-m's figures to the
last digit: setup -82.5 ps at SS after the repair stage, hold +11.1 ps at SS and +8.2 ps at FF, and
the mode check passed.

The global route stage then ended with no overflow but with setup at -140.8 ps at SS (TNS
-12,285.4 ps) and slew up to 449.6 ps, against -36.8 ps and 68 gcells over capacity for slice-m.
The stage had 30 congestion rounds since commit 0507caf, which gave them to both levels although
the change was made for the top's crossbar column; its worst path carried two hold buffers of 121
and 129 ps. The detailed route on it was stopped after 11 minutes, and the slice now routes
globally with 5 rounds as before (commit 8e8e258). The stage then gave slice-m's -36.8 ps and 68
gcells in 590 s (2,404 s with 30 rounds), and the detailed route ended with 0 violations in
2,490 s.

The ECO stage's delay pass now picks every endpoint under 5 ps of hold at FF, not only scan inputs,
and inserts at SS, where a data pin's setup is read (commit 930ad9b, below). On slice-n it picked
the ten scan inputs that slice-m's pass took and one data pin (u_accumulator.hold[248]_reg/D at
+1.1 ps), which got an HB1xp67. Its incremental route stopped on the same pin as slice-m's
(u_tracker.fields_flat[1983]_reg/SE, DRT-1231), and the reroute from the guides ended with 0
violations in 2,479 s.

.. list-table::
   :header-rows: 1

   * - Step of the ECO stage (flow's extraction)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - before the setup pass
     - +1.4
     - not read
   * - setup pass (327 cells to SLVT)
     - +5.7
     - not read
   * - hold pass (212 cells changed), delay pass (11 cells) and reroute, last setup and hold
       passes (31 and 18 cells)
     - +5.4
     - +5.1

The views written from slice-n's final database give a mean clock arrival at the slice's registers
of 332.2 ps at SS, 253.3 ps at TT and 209.9 ps at FF (slice-m: 332.2, 253.3 and 209.8 ps).

Slice-n's sign-off
------------------

`signoff run signoff/mayapple_slice.toml -j 8 --record` on e8293e6 gives SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable), in 1,034 s with the top's
detailed route finished and nothing else running. The shift workload's run (`--only power,ir -D
workload=shift --out build/signoff/mayapple_slice-shift`) passes power and ir, and `make scan-shift
LEVEL=mayapple_slice` passes on slice-n's final netlist: six chains of 1,936 and 1,937 flops,
load, unload and capture of 1,780 flops, no protocol error. The shares come from
scripts/final_shares.tcl on slice-n's final database (LEVELS=mayapple_slice), which now counts
the flow's own delay cells as hold buffers too.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-m
     - slice-n
   * - setup at SS, func
     - +5.1 ps
     - +5.4 ps
   * - hold at SS
     - +17.7 ps
     - +19.8 ps
   * - hold at FF
     - +1.8 ps
     - +5.1 ps
   * - port skew at SS, func
     - 37.8 ps
     - 37.6 ps (limit 58.8 ps; 55.3 ps in capture, limit 200 ps)
   * - static drop, functional workload
     - 0.486%
     - 0.486% (3.41 mV, 44.84 mW)
   * - static drop, shift workload
     - 0.267% (31.9 mW)
     - 0.268% (1.87 mV, 31.9 mW)
   * - SLVT share
     - 9.7%
     - 9.7% (6,584 of 67,664 cells)
   * - hold buffers
     - 3.32% (3,270)
     - 3.32% (3,271)
   * - router violations
     - 0
     - 0

Top-r
=====

`make place LEVEL=mayapple` ran while the slice was placed, with SLICE_VIEW_STAGE=5_place: the
floorplan and placement read the slice's abstract of its power grid stage, which every stage of
views shares, and timing views written from the slice's placement, before its clock tree. The
top's floorplan reads the slice's timing views too, and it now waits for them (commit 930ad9b).
The clock tree and repair stage read views written from slice-n's repair stage
(SLICE_VIEW_STAGE=6_repair), whose mean clock arrival at the slice's registers is 354.3 ps at SS,
272.4 ps at TT and 227.3 ps at FF, 17 to 22 ps above the routed slice's. The tree balances the
slices' clock pins to it, so top-r's slices are fed about 22 ps early against the final views. The
ECO stage and sign-off read the final views.

The clock tree's second session stopped twice on its port-register rule: after the last setup
repair, port registers stood at -47.4 to 45.6 ps from clk's mean at SS, 34 of them past the stop
at 45 ps, among them u_control's AXI write data at 45.1 to 45.6 ps under the gate
u_control.cell6279. Sign-off's limit is 58.8 ps; the stop is now 50 ps, and the session keeps its
database and names the gate above each stray register when it stops (commit e8293e6). The stage's
database was taken from the stopped session's, whose tree is the one that the new stop accepts,
with global_connect run on it as the session does before writing.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before the repair stage (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func SS
     - -97.7
     - -97.7
     - -170.1
     - -42.0
   * - func FF
     - +102.5
     - +110.4
     - -95.3
     - -18.9
   * - shift SS
     - +891.1
     - +890.4
     - -161.3
     - -27.7
   * - shift FF
     - +997.8
     - +996.4
     - -110.8
     - -13.3
   * - capture SS
     - +573.1
     - +589.4
     - -170.1
     - -42.0
   * - capture FF
     - +667.3
     - +675.2
     - -95.3
     - -18.9

Setup at SS after the clock tree is led by slice 0's req_ack_stream[0] into
u_ingress2.u_buffer.parked[1]_reg (-97.7 ps): the slice's clock pin at 484.4 ps with a
clock-to-output of 625.9 ps in the repair-stage view, the capturing register at 732.5 ps, 72 ps
before the top's mean. Top-q, on slice-m's final views, read +4.2 ps there.

The global route stage (1,742 s, seven threads) moved 585 request repeaters into the channels and
routed with no overflow in any round; its repairs added 118 buffers for slew, 1,108 hold buffers
and 18 delay cells behind guarded nets, and left 97,917 um2 with the macros (80% utilization). At
its end the clk group read -13.9 ps of setup (slice 0's request acknowledge into ingress 2) and
hold -6.3 ps, both corners loaded; the -240.3 ps of the AXI ready outputs is the mixed latency of
the AXI clock with both corners, as on top-q.

The detailed route (3,041 s at 14 threads) ended its 20 iterations with 25 violations (top-q: 7),
all on result address nets at x = 239.9 um, the east edge of slices 1 and 3: shorts and spacing
of slice_result_addr[55], [64], [66] and [140] against the slices' obstruction on M3 to M6. The
slice's abstract blocks every routing layer up to its east edge, and only the west edge has a band
for the top's wires.

The ECO stage's first incremental route, in the clock pass (three leaves over 58 ps at TT split:
67.7, 114.3 and 103.3 ps), reached 42.6 GB and was ended by the machine's memory limit, beside the
slice's shift-workload run and its scan shift simulation. A preview of the next passes, on a copy
of the detailed route in a scratch folder with slice-n's final views and the router stubbed (the
clock pass's three splits left out), read:

.. list-table::
   :header-rows: 1

   * - Pass
     - Figure
   * - before the setup pass
     - setup -26.6 ps at SS (TNS -87.6), hold -39.9 ps at SS
   * - setup pass
     - 62 cells to SLVT and 4 slew drivers, setup +1.1 ps at SS, no pin over the slew limit
   * - hold pass, both corners
     - 1,303 cells slower in four rounds and 316 capturing registers (1,613 cells changed), -9.4
       ps left
   * - delay_pick, FF alone
     - 173 endpoints under 5 ps (169 data pins, 4 scan inputs), worst -46.4 ps at
       u_ingress0.u_table.u_macro/raddr_in[4], the table SRAM's read address and read enable of
       ingress 0 at -24.9 to -46.4 ps
   * - delay, SS alone
     - a cell for each of the 173 (165 HB1xp67, one HB2xp67, one HB3xp67, six HB4xp67), none
       refused for setup
   * - report at FF and at SS, new nets without wires
     - hold -5.5 ps at FF (TNS -6.8), +20.2 ps at SS; setup +1.1 ps at SS, +85.7 ps at FF

The preview's first delay pass stopped with ODB-0373 at u_control.cell2991, a net that the repair
guard holds dont_touch; the pass now frees such a net for the change and holds it again with the
new net (commit ab3bd39). The slice has no dont_touch net. The ECO stage was then started again on
the top's detailed route (`make gds LEVEL=mayapple -o build/mayapple/7_2_detail_route.odb`, on
ab3bd39) with nothing else running. The clock pass split the same three leaves, and its incremental
route stopped after 666 s on a pin without an access point (u_ingress2.u_buffer.beats[2115]_reg/D,
DRT-1231), so every signal net of the top (103,433) lost its wires and the reroute pass began to
route the top again from the guides, as the slice's delay pass does. At the top such a reroute is
a whole detailed route (about 50 minutes at 14 threads), and the delay pass's route may stop in
the same way, so the stage could not end within this pass: the reroute was stopped after five
minutes, to leave the machine to CI, and the stage has no figures.

The ECO stage's delay pass
==========================

Top-q's ECO stage changed flavours only, and after it hold read -31.3 ps at FF (24 endpoints in
func), from u_control's registers into the read address and write data of ingress 0's table SRAM.
The hold pass loads both corners and leaves the AXI clock's paths alone, and no later pass added a
cell at the top. The delay pass now works on every endpoint under 5 ps of hold at FF: a session at
FF alone writes the endpoints (delay_pick), and the session that inserts loads SS alone, so that
neither mixes the AXI clock's latencies. A scan input gets an HB1xp67 as before. A data pin gets the
smallest of HB1xp67 to HB4xp67 whose delay at FF (20.6, 28.7, 36.7 and 45.4 ps, RVT, 20 ps input
slew, 1.5 fF) covers its miss, where its setup slack at SS holds that cell's delay (40.3 to 112.3
ps) and 20 ps more; a pin without that room keeps its miss and is named in the pass's log. The top's
ECO stage now adds cells and routes as the slice's does (ECO_ROUTE_mayapple), since top-q's detailed
route ended with 7 violations where top-p's, whose ECO route reached 43.9 GB, had 321.

A scratch run of both passes on slice-n's clock tree database, with placement parasitics and the
router stubbed, picked 1,257 endpoints (worst -76.1 ps at FF) and left the worst at -39.1 ps with
one cell each, the misses larger than an HB4xp67's delay.

Not run in this pass
====================

Top-r's ECO stage, fill, GDS and sign-off; the top's shift workload, scan shift simulation, flat
timing, stagger and chain map; an east band in the slice's abstract; hand-off.
