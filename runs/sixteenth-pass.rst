================
Sixteenth pass
================

This pass finishes slice-m's ECO stage, signs off the slice, and takes the top (top-q) from its
placement on slice-m's final views.

Slice-m's ECO stage
===================

The delay pass put the same ten delay cells on scan inputs as before and stopped again in its
incremental route:

::

   delay: u_tracker.fields_flat[912]_reg/SI at 8.8 ps gets scan_delay_0
   ...
       Completing 30% with 1265 violations.
   [ERROR DRT-1231] Pin u_tracker.fields_flat\[1983\]_reg/SE does not have access point

The stuck register stands at (99.5, 69.4) um, 14 um from the nearest added cell, so its pin lost
no access to the new cells. A second detailed_route in the same session started from the failed
run's 1,265 markers and rose to 3,417, which is how slice-m ended the last pass. The stage now
clears every signal wire after such a stop and keeps the global route's guides, and a reroute pass
in a fresh session routes the whole slice from them (commit 9957ea4):

::

   reroute: delay: route stopped at u_tracker.fields_flat\[1983\]_reg/SE (DRT-1231); 66895 nets
   keep their guides and lose their wires
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The reroute took 3,258 s at eight threads, about as long as the first detailed route (3,213 s).
It moved setup at SS on the flow's extraction from +5.7 to -2.2 ps, so setup and hold now get a
last flavour pass on the last extraction. That pass changed 32 cells to SLVT for setup and 22 for
hold.

.. list-table::
   :header-rows: 1

   * - Step of the ECO stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - setup and hold passes on the detailed route
     - +5.7
     - +1.1
   * - delay pass and reroute
     - -2.2
     - +1.8
   * - last setup and hold passes
     - +5.1
     - +1.8

Slice-m's sign-off
==================

`signoff run signoff/mayapple_slice.toml -j 8 --record` on commit 845e6bb passed every check
but ir, which failed only because its pending row no longer had a miss under it. The drop is now
0.486% on both rails (3.40 mV on VDD and 3.41 mV on VSS, at partial-sum SRAM 1, 44.84 mW at TT),
against 0.823% on VSS on slice-l, so the grid change mended the cause. With the row removed,
the run was repeated and gave SIGNOFF PASS (28 checks passed, the rest not applicable). The
figures below come from that run, the shares from scripts/final_shares.tcl on slice-m's final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-l
     - slice-m
   * - setup at SS, func
     - +20.9 ps
     - +5.1 ps
   * - hold at FF
     - +5.1 ps
     - +1.8 ps
   * - hold at SS
     - +16.4 ps
     - +17.7 ps
   * - static drop, functional workload
     - 0.823% (VSS)
     - 0.486% (VDD and VSS)
   * - SLVT share (final-shares)
     - 8.1%
     - 9.7%
   * - hold buffers (final-shares)
     - 2.89%
     - 3.32%
   * - static drop, shift workload
     - 0.289%
     - 0.267% (VDD, 31.9 mW)

The shift workload's drop comes from `signoff run signoff/mayapple_slice.toml -D workload=shift
--only power,ir --out build/signoff/mayapple_slice-shift`. `make scan-shift
LEVEL=mayapple_slice` passes on slice-m's final netlist: six chains of 1,936 and 1,937 flops,
load, unload and capture of 1,780 flops, no protocol error.

Top-q from its placement
========================

Top-q's placement (runs/fifteenth-pass.rst) was taken on from its clock tree with slice-m's final
views (mean clock arrival at the slice's registers 332.2 ps at SS, against 328.0 ps on slice-l).
The clock tree session split 19 leaves over 55 ps at SS, and the port-register step took the port
registers from -37.9 to 155.6 ps about clk's mean (121 beyond 30 ps) to -39.9 to 32.3 ps (38
beyond 30 ps), inside the 45 ps at which it stops.

The repair stage's capture hold pass then ran for 35 minutes in find_timing_paths -from test_mode
without an end, also with the clock selects' data pins disabled. test_mode reaches the clock
selects, and a search from it runs on into the clock network. The pass now traces test_mode's
endpoints through combinational cells in the netlist (6,088 register and macro inputs) and ends
in 2 minutes (commit 845e6bb).

The next repair stage stopped at the mode check:

::

   func     ss setup       4.2 ->     -96.1 ps  WORSE
   mode check: 1 of 12 figures got worse

The AXI hold pass loads the fast corner alone and put a hold buffer (hold44096, HB4xp67, 111 ps
at SS) between u_control.core_ready_reg and the inverter that feeds the AXI ready outputs. Setup
on those paths read 93 ps at FF and 4 ps at SS, so the pass, which keeps 5 ps of setup room, saw
room for it. A pass with the fast corner alone now keeps 100 ps of setup room. The stage then
passed the mode check:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func SS
     - +4.2
     - -3.6
     - -133.4
     - -10.1
   * - func FF
     - +94.7
     - +93.0
     - -69.4
     - -8.5
   * - shift SS
     - +962.5
     - +959.9
     - -153.4
     - -28.0
   * - shift FF
     - +997.2
     - +996.7
     - -96.9
     - -27.5
   * - capture SS
     - +583.2
     - +579.4
     - -133.4
     - -10.1
   * - capture FF
     - +659.5
     - +657.8
     - -69.4
     - -8.5

Shift hold at SS still misses by 28.0 ps from axi_wvalid into u_control.data_full_reg. The shift
pass owns that endpoint but left it at -38.1 ps, with no hold buffer, because the register's D
net also feeds a clock gate's enable and the repair guard marks it dont_touch. The global route
stage's delay cells behind guarded nets see only the functional constraints, so top-q keeps this
miss. The shift pass now gives such a D pin a delay cell of its own (flow/repair_modes.tcl, after
top-q's repair stage). Run again on top-q's repair database, it added one cell and took the pass's
shift hold to +11.6 ps at SS and +4.5 ps at FF, and func setup at SS stayed at -3.6 ps (a func
report at SS alone on that database). The func misses at FF (-8.5 ps,
result ready inputs into the result units' credit registers) are left to the global route
stage's hold repair.

The global route stage (2,331 s) moved 495 request repeaters out of the crossbar column, then 8,
and routed with no overflow in any of its rounds (top-p: 875 gcells over capacity). Its repairs
added 917 hold buffers and 23 delay cells behind guarded nets, and left 101,898 cells (97,857 um2
with the macros, 80% utilization). The stage's session loads both corners, where the AXI clock's
latency mixes them, so its setup figure (-239.1 ps, u_control.core_ready to the AXI ready
outputs) is not sign-off's; hold read +0.7 ps. The next worst endpoints are staging SRAM write
data at -38.8 ps (92 endpoints) and -5.5 ps.

The detailed route (3,446 s at 14 threads) ended its 20 iterations with 7 violations, against
321 on top-p, whose request buses had crowded onto M6 over the slices. The ECO stage, which at the
top changes flavours only, read on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage
     - After it
   * - setup at SS (func)
     - -61.6 ps (TNS -92.6)
     - +6.5 ps
   * - hold at SS (func)
     - -25.5 ps
     - -5.3 ps (TNS -12.2)
   * - hold at FF (func)
     - not read
     - -31.3 ps (TNS -239.5)
   * - slew at SS
     - not read
     - 3 pins over 320 ps, worst wire31105/A at 416.8 ps

A report at FF alone on the ECO database, read afterwards, shows the worst hold paths running from
u_control's AXI-clock registers into the table SRAM of ingress 0 (write data -7.6 ps in the AXI
clock group, and the read address in the clk group). Top-q's GDS and final database were written
(runs/mayapple_final.png is its picture).

`signoff run signoff/mayapple.toml --only slack --out build/signoff/mayapple-q-slack` on
cf51352 (a partial run) reads setup met in every mode and corner (+10.6 ps in func at SS) and hold
missed in every mode: -5.3 ps at SS (3 endpoints), -20.9 ps at TT and -31.3 ps at FF (24 endpoints
in func), all led by u_control.table_read_address into the read address of ingress 0's table
SRAM (fakeregfile_64x64, 50 ps of hold at every corner). The shift miss of the repair stage
(axi_wvalid into u_control.data_full_reg) is not among the worst.

Not run in this pass: top-q's other sign-off checks, its sign-off, flat timing, stagger, the shift workload at the top, the top's scan
shift simulation, the chain map and hand-off.
