=============================
Slice placement, first trials
=============================

slice-a
=======

The first placement of the slice missed setup by 229 ps with 282 ns of total negative slack. The
worst paths all ran through the lane adders, which had been mapped as ripple-carry chains of
majority cells::

   worst slack max -228.7
   tns max -282314.1
   ^ u_accumulator.g_lane[3].u_lane.u_add.first_significand_q[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
     ...
     _78131_/Y (MAJx2_ASAP7_75t_SL)   131.37
     _78136_/Y (MAJx2_ASAP7_75t_SL)   209.34
     _78146_/Y (MAJx2_ASAP7_75t_SL)   506.63

Between slice-a and slice-b the lane RTL was reworked (the forwarding select and the alignment in
stage A, the add, normalization and rounding in stage B, the partial-sum SRAM output registered
inside the lane), and the synthesis script maps for delay at the slow corner with the clock period
as ABC's delay target. No run separated the two changes.

slice-b
=======

With the current RTL the slice misses by 8.5 ps at placement, on 24.5 ps of total negative slack,
all of it in the lane adders (stage A to stage B and the sum register)::

   worst slack max -8.5
   tns max -24.5
   slack depth endpoints  start -> end (worst)
    -7.8    33       108  u_accumulator.g_lane[4].u_lane.u_add.aligned_q[3]_reg/QN -> sum[158]_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-a
     - slice-b
   * - WNS (ps)
     - -228.7
     - -8.5
   * - TNS (ps)
     - -282,314
     - -24.5
   * - Instances
     - not read
     - 56,697 (9,497 flops, 58 clock gates, 2,770 taps)
   * - SLVT share
     - not read
     - 3.6%
   * - Die
     - not read
     - 150.8 x 111.5 um

The global route estimate on the placed slice shows an overflow of 2,804, of which 2,312 is on
M4, the layer of the partial-sum SRAMs' pins. The placement goal of about -60 ps is met. The
congestion on M4 and the remaining adder paths are the next work for this level, at global
route, before the clock tree. Hold, routing and DRC were not run.
