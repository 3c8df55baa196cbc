==============
RC correlation
==============

The flow judges placement and routing by OpenROAD's parasitic estimates, and sign-off by
OpenRCX's extraction with the kit's rules. On slice-f and top-g the two disagreed by far more
than any idea that a placement run is meant to judge:

.. list-table::
   :header-rows: 1

   * - Level
     - After the tree, placed parasitics
     - Global-route parasitics
     - Sign-off, func SS
   * - mayapple_slice (slice-f)
     - +4.1 ps
     - -211.7 ps
     - -307.1 ps
   * - mayapple (top-g)
     - -36.7 ps
     - -498.2 ps
     - -520.5 ps

Those figures come from different databases. This record measures the error of the RC model
alone, on one database per level, and sets the flow's wire RC from the measurement.

Method
======

`make correlation CORRELATION_BUILD=DIR` reads the routed databases (DIR/LEVEL/final.odb), the
slice's views (DIR/mayapple_slice/views) and sign-off's SPEF (DIR/signoff/LEVEL/parasitics/SS.spef)
of a build, here the build of slice-f and top-g. For each level, flow/correlation.tcl runs three
OpenROAD sessions on the same netlist and placement, with the flow's SS Liberty, the flow's
set_parasitics and constraints/LEVEL.func.sdc, clocks propagated:

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
   * - extracted
     - read_spef of sign-off's SS.spef ahead of the constraints, as sign-off does
   * - placement
     - estimate_parasitics -placement (Steiner trees and set_wire_rc)
   * - global_route
     - estimate_parasitics -global_routing on the guides that the routed database holds

ASAP7 has one extraction rule set, so sign-off's SS, TT and FF files are identical; SS.spef is
the one that sign-off's SS timing reads. The extracted session reproduces sign-off's worst setup
slack (-307.050 ps for the slice, -520.485 ps for the top, against -307.1 and -520.5 ps).

The extracted session picks the 100 worst setup endpoints. Each session then times, at each of
them, the same path (report_checks from the same start through the same pins and edges), so
that only the parasitics differ, and also the worst path to the endpoint. Per path it records
the data delay (from the launch clock pin to the endpoint), its split into wire delay (the delay
at input pins) and cell delay, the clock latencies and the slack. Every session also writes the
wire capacitance of every net and the clock arrival at every register clock pin, and the
extracted session adds each routed net's length per layer and via count (from the database's
wires) and its total resistance (the sum of its SPEF resistors). flow/correlation_table.tcl
compares the three and fits capacitance and resistance per um for each layer by least squares
over all routed nets.

The figures before the change come from these sessions on commit 3676d4d, and those after it on
commit 6fd9b1b, each started by hand with the environment of the make target and one thread.
`make correlation` on commit 0a5dd80, with two threads, gave both levels' figures after the
change again to the last digit, in about 36 minutes beside other jobs. Without CORRELATION_BUILD
it stops at once, since this worktree's build folder holds no routed database::

   mayapple_slice extracted
   Error: correlation.tcl, 11 correlation: cannot read build/mayapple_slice/final.odb
   make: *** [Makefile:259: correlation] Error 1

Where the error is
==================

Before the change, on the same paths:

.. list-table::
   :header-rows: 1

   * - Estimate / extracted
     - Slice, placement
     - Slice, global route
     - Top, placement
     - Top, global route
   * - data delay
     - 0.762 ± 0.052
     - 0.946 ± 0.009
     - 0.940 ± 0.029
     - 0.990 ± 0.021
   * - wire delay
     - 0.356 ± 0.101
     - 0.818 ± 0.013
     - 0.636 ± 0.123
     - 0.922 ± 0.103
   * - cell delay
     - 0.818 ± 0.056
     - 0.964 ± 0.011
     - 0.968 ± 0.008
     - 0.999 ± 0.010
   * - clock arrival, all registers
     - 0.782 ± 0.026
     - 0.961 ± 0.012
     - 0.964 ± 0.045
     - 1.031 ± 0.021

Ratios are the mean ± the standard deviation over the 100 paths (over 9,501 and 17,557 register
clock pins for the clock arrival). At the slice's placement the wire delay is a third of the
extracted one (28 against 127 ps on the worst path), and the cell delay falls short by 210 ps
because the drivers see too little load. The worst path's first long net (_24143_, an inverter
driving three loads) shows it::

   extracted  _60464_/Y  fanout 3  load 22.557 fF  slew 288.4 ps  delay 131.1 ps  wire 20.568 fF
   placement  _60464_/Y  fanout 3  load  9.550 fF  slew 123.0 ps  delay  70.8 ps  wire  7.562 fF
   routed: M2 0.6, M3 0.7, M4 6.6, M5 62.5, M6 35.4 um, 22 vias, 2,110 ohm; Steiner about 44 um

Its pins lie within 42 um on one row, and the router took 106 um. Per um of routed wire the
extraction agrees with the fitted layer values; the error is the length. The slice's signal
nets are routed 1.15 times their Steiner length on average, 1.46 times from 100 um up, and
those on the worst paths 1.6 times from 25 um up (2.0 from 100 um). The top's nets take 1.13
on average and its worst paths' nets 1.06. Short nets (under 10 um) route at their Steiner
length at both levels.

The second error is the via resistance, which the placement estimate has no term for. Routed
signal wire has 1.40 vias per um at the slice and 0.71 at the top (3 per um on short nets, 0.3
to 0.9 on long ones), at 17.2 ohm each on V1 to V3, so at the slice the vias add about as much
resistance as the wire itself, and at the top about 60% of it.

The fit per layer over every routed signal net, in fF and ohm per um, against the kit's
setRC.tcl and the extraction rules' resistance (the first entry of each layer's RESOVER table):

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice C
     - Top C
     - setRC C
     - Slice R
     - Top R
     - Rules R
     - setRC R
   * - M2
     - 0.180
     - 0.148
     - 0.185
     - 31.4
     - 30.1
     - 29.7
     - 46.2
   * - M3
     - 0.189
     - 0.180
     - 0.154
     - 31.3
     - 31.2
     - 31.3
     - 36.3
   * - M4
     - 0.212
     - 0.189
     - 0.189
     - 17.5
     - 17.6
     - 18.0
     - 20.3
   * - M5
     - 0.193
     - 0.206
     - 0.172
     - 17.8
     - 18.5
     - 19.0
     - 19.3
   * - M6
     - 0.212
     - 0.160
     - 0.176
     - 10.9
     - 11.0
     - 11.9
     - 11.9
   * - M7
     - (no wire)
     - 0.195
     - 0.147
     - (no wire)
     - 11.9
     - 12.5
     - 12.5

The fitted via resistance is 17.2 ohm at the slice and 17.6 at the top, as the rules' V1 to V3
cuts that most vias are. OpenRCX's resistance is the rules' RESOVER value; setRC's M2 and M3
resistance is 55% and 16% above it, and its capacitance on M3, M5 and M7 is 15 to 25% below
the extraction's. On the worst paths' nets M3 carries most of the wire (slice: M2 15%, M3 31%,
M4 25%, M5 17%, M6 12%; top: M2 14%, M3 50%, M4 17%, M5 17%).

By kind of net, the placement estimate's wire capacitance over the extracted one was 0.62 to
0.73 for the slice's long nets (50 um and more) and 0.42 to 0.73 for the long nets on its
worst paths, 0.86 to 0.92 for short nets, and 0.81 for the clock nets. The clock latency was short at
the slice's placement (291 against 385 ps at the worst path's launch register), partly from the
clock input's own net, which runs 144 um for a Steiner length of 72 um (59 ps estimated with
the new setting, 94 ps extracted).
Global routing sees most of the detour: its wire capacitance was 0.96 of the extracted over all
slice nets and 0.82 to 0.88 on the worst paths' long nets, and it over-counts short nets (1.28)
at gcell granularity.

The settings
============

Layer RC serves the global-route estimate and wire RC the placement estimate. Every value is in
kohm and fF per um.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Origin
   * - set_layer_rc M2 to M7, resistance
     - 2.97e-2, 3.13e-2, 1.80e-2, 1.90e-2, 1.19e-2, 1.25e-2
     - the extraction rules' RESOVER value at minimum width; the fit agrees within 9%
   * - set_layer_rc M2 to M7, capacitance
     - 0.163, 0.183, 0.200, 0.203, 0.182, 0.195
     - the fitted layer capacitance, averaged over the two levels by routed length on the layer
   * - set_wire_rc -signal, slice
     - 5.58e-2, 0.322
     - extracted resistance and capacitance of the worst paths' nets of 25 um and more, per um of
       their Steiner length (16 nets, 1,292 um routed): 1.856 times the placement estimate's
       capacitance, 322 ohm per estimated fF
   * - set_wire_rc -signal, top
     - 4.86e-2, 0.197
     - the same over 187 nets and 8,240 um: 1.137 times, 281 ohm per estimated fF
   * - set_wire_rc -clock, slice
     - 4.03e-2, 0.248
     - the same over the clock nets of 50 um and more (178 nets, 12,321 um): 1.444 times, 235 ohm
       per estimated fF
   * - set_wire_rc -clock, top
     - 3.03e-2, 0.199
     - the same over 201 clock nets and 19,047 um: 1.157 times, 176 ohm per estimated fF

The wire values are the estimate's own Steiner length scaled to the routed wire, so they carry
the detour and the vias. The last lines of flow/correlation_table.tcl give the two factors; a
setting is the estimate's capacitance per um (0.1733 for signal and 0.1716 for clock wire
before the change) times each. The clock's first derivation took every clock net, which put the
vias of the short leaf nets (2.3 to 3.6 per um) on the trunk: its 5.19e-2 kohm per um made the
top's clock arrival 1.29 times the extracted one at placement. The vias of a leaf net are in
series with one sink only, so the clock values take the nets of 50 um and more, where the
trunk's resistance is.

The settings are in set_parasitics in flow/common.tcl, which every stage calls, with a value for
each level. The clock's former `set_wire_rc -clock -layer M5` in the tree, hold and global-route
stages is gone, so the slice's early timing views (SLICE_VIEW_STAGE=6_cts) now estimate the clock
as the stages do, where they used to take the platform's 51 ohm per um.

After the change
================

The same databases and paths, with the new settings:

.. list-table::
   :header-rows: 1

   * - Estimate / extracted
     - Slice, placement
     - Slice, global route
     - Top, placement
     - Top, global route
   * - data delay, before
     - 0.762 ± 0.052
     - 0.946 ± 0.009
     - 0.940 ± 0.029
     - 0.990 ± 0.021
   * - data delay, after
     - 0.970 ± 0.061
     - 0.960 ± 0.006
     - 0.984 ± 0.027
     - 1.003 ± 0.029
   * - paths within 10%, after
     - 62 of 100
     - 100 of 100
     - 99 of 100
     - 100 of 100
   * - slack, before
     - -0.319 ± 0.226
     - 0.703 ± 0.045
     - 0.696 ± 0.083
     - 0.926 ± 0.060
   * - slack, after
     - 0.779 ± 0.280
     - 0.790 ± 0.020
     - 0.787 ± 0.061
     - 0.982 ± 0.091
   * - slack error, before (ps)
     - +339.6 ± 71.6
     - +76.4 ± 14.5
     - +117.0 ± 31.3
     - +28.8 ± 23.2
   * - slack error, after (ps)
     - +59.5 ± 74.8
     - +53.5 ± 3.3
     - +82.0 ± 22.4
     - +7.3 ± 35.2
   * - clock arrival, before
     - 0.782 ± 0.026
     - 0.961 ± 0.012
     - 0.964 ± 0.045
     - 1.031 ± 0.021
   * - clock arrival, after
     - 0.928 ± 0.034
     - 0.998 ± 0.014
     - 1.106 ± 0.051
     - 1.078 ± 0.021

The extracted slack of the 100 paths is -255.9 ± 14.1 ps at the slice and -386.8 ± 36.9 ps at
the top. The slack error is the estimate less the extracted slack, so a positive error is
optimism. On average, the data delay of both estimates now lies within 4% of the extraction at
both levels. The slack does not: the estimates remain 54 to 82 ps optimistic, except the top's
global route, because a 4% error on 1.3 to 1.5 ns of data delay, and a clock skew error, are a
fifth of a slack of 250 to 390 ps. At the slice's placement the spread is wide, since the setting
scales every net alike and the detour is not alike (single paths from 0.89 to 1.04). The top's
placement clock arrival is 11% late on average, and its capture side later than its launch
side (+97 against +48 ps on the worst paths), which accounts for most of its slack error.

Some lines of the tables (flow/correlation_table.tcl) after the change::

   placement    data_delay       ratio 0.970 ± 0.061 (min 0.891, max 1.044), difference -39.8 ± 79.8 (min -142.6, max 56.8) ps
   global_route data_delay       ratio 0.960 ± 0.006 (min 0.953, max 0.970), difference -51.8 ± 8.0 (min -61.1, max -39.8) ps
   placement    data_delay       ratio 0.984 ± 0.027 (min 0.899, max 1.024), difference -24.2 ± 40.1 (min -145.2, max 34.6) ps
   global_route data_delay       ratio 1.003 ± 0.029 (min 0.936, max 1.054), difference 4.7 ± 42.6 (min -92.2, max 79.9) ps

The first two are the slice's, the last two the top's.

Weaknesses and what was not measured
====================================

- The slice's signal setting comes from 16 nets on the worst paths, most of them shared by the
  100 paths, which start from two registers of the tracker. Those nets are detoured more than
  the slice's average long net (1.6 against 1.3), so the setting charges every slice net about
  1.6 times the average long net's and 1.9 times the former capacitance, and repair at placement
  and after the tree will buffer and size more. Over all slice nets the placement estimate's
  wire capacitance is now 1.15 to 1.7 times the extracted one. The settings were derived and
  judged on the same paths, with no set held out.
- The detour belongs to slice-f's routing, with its 7,293 routing violations. A placement that
  routes with less congestion makes the slice's setting pessimistic.
- The global-route estimate used the guides stored in the routed databases, as no global route
  was run again. Some pins have no guide there (EST-0026, 817 warnings at the slice and over
  1,000 at the top, where the message limit stopped them), so the stage's own estimate after a
  fresh global route was not measured.
- OpenROAD estimates part of the tree's nets with the signal setting. With the new values the
  placement estimate's capacitance on the slice's clock nets of 50 um and more is 1.14 times the
  extracted one, where the clock setting alone would give 1.0, and on all
  its clock nets 1.41 times. Which nets take the signal setting was not traced.
- The top's clock arrival at placement is 11% late with the new clock setting, so the clock
  part is outside the 10% aim at the top. Its global-route clock arrival is 8% late.
- Hold, the fast corner and the shift and capture modes were not timed, and no flow stage ran
  with the new settings. The effect on the flow's repair, cell count and run time is unknown
  until the next pass.
- The runs used the flow's Liberty. Sign-off's copy of the SEQ Liberty differs in the clock
  gate's condition only, and the worst slacks agree to 0.1 ps.
