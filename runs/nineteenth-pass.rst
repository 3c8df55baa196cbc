=================
Nineteenth pass
=================

This pass finished slice-o and laid out a top on its final views (top-t), as `make signoff` builds
them, to see whether the top's repair stage still stops on its mode check. It does not. The flow
of 098dbe2 stops on the same database, and the figure that stops it is func setup at SS. Both
levels were built in the build folder of the eighteenth pass, at the same thread counts.

Slice-o
=======

The ECO stage of slice-o had been stopped after its reroute and extraction, in its last setup
pass. The four passes after that point (last setup and hold passes, reports at SS and FF) were run
again on the saved database with the Makefile's commands, and `make top-final` then filled the
slice, wrote its views and its GDS. The passes gave slice-n's figures: 31 cells to SLVT in the last
setup pass, 18 in the last hold pass, setup +5.4 ps at SS, hold +19.8 ps at SS and +5.1 ps at FF on
the flow's extraction.

The slice's steps of `make signoff` ran with the top's early stages beside them (`make
build/signoff/steps/signoff-slice build/signoff/steps/signoff-slice-shift
build/signoff/steps/scan-shift-slice`, on 268c5e8):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - signoff-slice
     - SIGNOFF PASS mayapple_slice, 29 checks passed (frozen, antenna, rebuilt, levels and faults
       not applicable); setup +5.4 ps at SS, hold +19.8 ps at SS and +5.1 ps at FF, port skew 37.6
       ps at SS against 58.8 ps, static drop 0.486% (3.41 mV, 44.84 mW) against 0.8%
   * - signoff-slice-shift
     - power and ir passed, static drop 0.268% (1.87 mV, 31.9 mW)
   * - scan-shift-slice
     - SCAN PASS, no protocol error

Top-t
=====

`make gds LEVEL=mayapple` from the synthesis and floorplan of the eighteenth pass (whose stage
records match this checkout), with every stage from global placement on slice-o's final views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (7 threads)
     - Figures
   * - global placement
     - 1,325 s
     - not read
   * - placement
     - 638 s
     - setup -5.2 ps at SS, TNS -28.4 ps, 94,444 instances and 95,662 um2 with the macros, 292
       gcells over capacity on the placement's global route
   * - clock tree
     - 1,591 s
     - setup -94.2 ps at SS
   * - clock gates and trunks (second session)
     - 1,317 s
     - setup at SS -56.9 ps after the trunks and +1.5 ps after repair; port registers at -30.1
       to 42.4 ps from clk's mean at SS
   * - repair stage
     - 3,623 s
     - mode check passed, table below

Repair stage and mode check
---------------------------

The stage's database was copied as soon as its AXI hold pass ended, before the setup-room pass
of 9c50c3d, and the stage's six after-reports and scripts/mode_check.tcl were run on the copy in a
scratch folder, with the stage's own before-figures. That is the database on which the flow of
098dbe2 ran its reports, since the two flows differ only in the setup-room pass. Its check fails
on func setup at SS:

::

   func     ss setup       1.5 ->     -10.7 ps  WORSE
   mode check: 1 of 12 figures got worse

The tree's second session had left func setup at SS at +1.5 ps, so any path below -5 ps after the
hold passes stops the stage. The worst path after them carries two HB4xp67 of the functional hold
pass, into a write data pin of ingress 2's staging SRAM, as on top-s:

::

   Startpoint: u_crossbar.g_stream[2].u_arbiter.admit_valid_reg
   Endpoint: u_ingress2.u_buffer.u_staging.u_macro
    60.2 1429.5 v u_ingress2.u_buffer.cell26851/Y (OA222x2_ASAP7_75t_L)
   111.1 1540.6 v hold41456/Y (HB4xp67_ASAP7_75t_R)
    41.5 1606.3 ^ place19891/Y (BUFx3_ASAP7_75t_L)
   221.3 1858.9 ^ hold41457/Y (HB4xp67_ASAP7_75t_R)
    61.3 1932.9 ^ place19890/Y (BUFx2_ASAP7_75t_L)
    1.7 1934.6 ^ u_ingress2.u_buffer.u_staging.u_macro/wd_in[222] (fakeram7_256x256)
   -10.7   slack (VIOLATED)

In the stage itself the setup-room pass took out four such cells:

::

   before: 10258 hold cells, func setup at SS -10.7 ps
   round 1: hold41456 (HB4xp67_ASAP7_75t_R) at -10.7 ps removed
   round 1: hold35568 (HB4xp67_ASAP7_75t_R) at -2.3 ps removed
   round 1: hold38604 (HB4xp67_ASAP7_75t_R) at -2.2 ps removed
   round 1: hold43472 (HB4xp67_ASAP7_75t_R) at -1.3 ps removed
   after: 4 hold cells removed, 0 kept, func setup at SS 0.1 ps

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup after, flow of 098dbe2 (ps)
     - Setup after, this flow (ps)
     - Hold before (ps)
     - Hold after, both flows (ps)
   * - func SS
     - +1.5
     - -10.7
     - +0.1
     - -143.3
     - -20.9
   * - func FF
     - +118.4
     - +115.5
     - +115.5
     - -87.3
     - -34.6
   * - shift SS
     - +952.7
     - +951.0
     - +951.0
     - -154.6
     - -6.6
   * - shift FF
     - +994.6
     - +993.0
     - +993.0
     - -97.6
     - -25.5
   * - capture SS
     - +591.4
     - +585.9
     - +585.9
     - -143.3
     - -20.9
   * - capture FF
     - +683.2
     - +680.3
     - +680.3
     - -87.3
     - -34.6

Global route and detailed route
-------------------------------

The global route stage took 5,607 s (top-r: 1,742 s), most of it in two rounds of hold repair with
both corners loaded, which found 1,471 and then 404 endpoints and added 1,415 and 486 hold
buffers, and 162 delay cells behind guarded nets. It moved 498 request repeaters into the
channels and routed with no overflow. At its end, with both corners loaded:

::

   -233.5    28         1  u_control.core_ready_reg/QN -> axi_wready
    -40.0    41        75  u_crossbar.g_stream[2].u_arbiter.admit_valid_reg/QN -> u_ingress2.u_buffer.u_staging.u_macro/wd_in[193]
    -12.0    44        59  u_crossbar.g_stream[3].u_arbiter.admit_valid_reg/QN -> u_ingress3.u_buffer.u_staging.u_macro/wd_in[184]
     -4.3    44       136  u_ingress2.u_buffer.parked[7]_reg/QN -> u_ingress2.u_buffer.u_staging.u_macro/wd_in[55]

The AXI ready outputs read the mixed latency of the AXI clock with both corners loaded, as on
top-q and top-r (+21.1 ps at SS alone after the repair stage). The clk group misses by 40.0 ps on
the staging SRAMs' write data of ingress 2 and 3 (top-r: -13.9 ps), the same paths as in the repair
stage; whether the hold buffers of this stage stand on them was not read. Hold reads +4.4 ps, and
13 pins were over the slew limit in the stage's report, the worst at 637.2 ps (place24429/A). The
stage left 97,944 um2 (80% utilization) and 112,272 standard cells.

The detailed route started at 14 threads. Its first iteration ended with 43,257 violations in 41
minutes (peak 38.8 GB, with `.ci/run` beside it for part of the time), and the second was at 20%
with 33,582 when this pass closed.

Checks of this pass
===================

`.ci/run` on a clean clone of 5d08102 with an empty HOME passed 10 of 10 steps in 32 min 56 s,
beside the top's global and detailed route.

Not run in this pass
====================

Top-t's detailed route to its end, its ECO stage, fill and GDS; the top's sign-off runs, shift
workload, scan shift simulation, the four-state simulation and the own checks; `make signoff` as
one command. The slice's figures in runs/signoff.csv are still slice-n's (the step ran without
--record), and the top's rows are still top-p's.
