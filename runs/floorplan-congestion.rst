=========================================
Floorplan against global-route congestion
=========================================

Global routing after the clock tree ended with 3,153 overflow in slice-f and 1,047 in top-g, and
detailed routing did not converge at either level. This record finds the cause in both
floorplans, changes the macro and pin plan of both levels and judges the change by global routing
straight after placement. The outline is unchanged (slice 150.2 x 111.2 um, top 234.1 x 491.4
um).

Every global route below uses the settings of the global-route stage (M2 to M6 or M7, a derating
of 0.25 and of 0.35 on M2, five congestion iterations) in a session of its own that reads the
placed database. At the top the slice is taken as a standard cell, as in that stage, and the nets
with more than 1,000 pins are left out, as in the placement stage's estimate, because the clock
nets are not buffered yet. The congestion maps are the router's own heat maps of each layer.

Cause in the slice
==================

The global route of slice-f after the clock tree::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              314510        182378           57.99%             3 /  0 / 546
   M4              414651        226599           54.65%             5 /  1 / 2236
   M6              271649        124873           45.97%             3 /  0 / 219
   Total          1950110        969718           49.73%            13 /  9 / 3153

On slice-f's placement the same route gives 2,340, of which 2,277 is horizontal and 2,032 lies
between x 75 and 90 um and y 74 and 111 um. That is the north SRAM at 54% of the width (x 81.0 to
89.4 um) and the room in front of its pins. Over the SRAM a gcell has a horizontal capacity of 6,
on M6 alone, and 624 of those gcells overflow. The tracker's registers lie across the whole width
above and below it (the parked records from x 39 to 126 um and y 78 to 108 um, the line values
from x 95 to 133 um, tenth to ninetieth percentile), so its wires cross the SRAM on M6 or detour
round it on M2 and M4.

Cause at the top
================

The global route of top-g after the clock tree ended with 1,047 overflow, 921 of it on M6. On
top-g's placement the same route gives 776, and 766 of it lies in 721 gcells that have no
capacity at all, up to 25 um inside the west edges of slices 0 to 2, mostly 1 and 2. The nets
there are the requests that every stream broadcasts to all four slices (``request_mask`` in 357
of the gcells, ``request_line`` in 150), the transfer data and the flush entry.

The heat maps after the clock tree show M3, M5 and M7 at 83 to 93% over the crossbar column and
the ingress logic, between the middle two quarters, against 49 to 61% on M7 over the slices. The
crossbar column has about 700 vertical tracks after derating, and a cut through its middle meets
about 1,470 wires (*Mayapple-NRE specification*, section Routing layers). The router therefore
runs the requests down the slice column on M7 and reaches each west pin across the slice's
blocked M6, which no detailed route can follow. Spacing the west pins evenly, in bands by stream,
changed little (730, M6 655, run 2 below).

Change
======

Slice. The four partial-sum SRAMs stand in one row against the south edge at 30, 48, 66 and 84% of
the core width, under the lanes, and the tracker and queues have the north two thirds to
themselves. The 348 request pins stand on the north edge on M5, by stream from west to east over
the west two thirds. Decisions, transfers and control are at the north end of the west edge and
the transfer data below them, and the results over the east edge. These pins are spaced evenly
and alternate between M4 and M6 tracks. The pin placer is left the clock, reset, test and scan
pins, east of the requests.

Top. The contribution pins are spaced evenly over their quarter on M6, and each result stream's
pins stand straight across from its slice's own result pins, in the same order. The requests run
on M7 over the slice column, which nothing else to a slice can use, and come down in the channel
above each slice.

The pin placer packs a group's pins at one end of its range, since no cell is placed at the
floorplan. In slice-f the 652 west pins stood between y 2.5 and 72 um on M4 and between 34 and
59 um on M6, and in top-g the contribution pins of streams 2 and 3 took 40 of their 122 um. The
script therefore places these pins itself (``spread_pins`` in the floorplan script), and finds the
ports by name and the macros by master as before.

The targets check (``scripts/check_targets.tcl``, run in CI as ci-targets-slice) holds the slice's
pin sides, so its plan moves the request ports to the north edge, as do the specification's
sections Floorplan, Pins and Routing layers and the slice's port table in *Mayapple-NRE
interface*. On slice-f's databases the changed check fails, as it should::

   FAIL  check_targets/mayapple_slice/pins  348 pins off their side: {req_enable[0] on the west edge (plan: north)} ...
   check_targets mayapple_slice: 5 met, 0 open, 1 missed

On the new slice it passes all six items, and on the new top all seven. ``make ci-flow`` passes.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Top
   * - before
     - slice-f's placement
     - top-g's placement
   * - 1
     - SRAM row, west pins in bands by stream over M4 and M6 (commit a7761f2)
     - not run
   * - 2
     - as run 1
     - run 1's slice pins, top-g's top plan
   * - 3
     - SRAM row, requests on the north edge, other pins spread
     - run 3's slice, top pins spread and matched
   * - 4
     - as run 3, with the slice's other north pins kept 1 um east of the requests (the committed plan)
     - run 4's slice, as run 3

The slice ran ``make place LEVEL=mayapple_slice`` from slice-f's synthesis. The top ran ``make
place LEVEL=mayapple SLICE_VIEWS=... -o .../mayapple_slice.lef`` from top-g's synthesis, with an
abstract of the unrouted slice and slice-f's timing views. The abstract was written by
``write_abstract_lef -bloat_occupied_layers``, as the views stage does, from the placed slice in
runs 2 and 3 and from the slice's scan database in run 4, whose pins and obstructions are the same.
Its obstruction on M1 to M6 was then extended down to 0.037 um from the slice's bottom edge, as in
the routed slice's abstract, since without routing it started at 1.597 um. The shared build's
placed databases of both levels were rewritten while this work ran, so top-g's placement was
made again from its global placement by the same placement script, and its estimate matched
top-g's own (163 overflow); slice-f's route was read before its database changed, and slice-f's
placement made again the same way gave its own estimate (1,896) and its timing.

Overflow by layer
=================

Global route straight after placement, with the route stage's settings:

.. list-table::
   :header-rows: 1

   * - Layer
     - slice-f
     - slice run 1
     - slice run 4
     - top-g
     - top run 2
     - top run 4
   * - M2
     - 412
     - 0
     - 0
     - 82
     - 1
     - 0
   * - M3
     - 31
     - 0
     - 0
     - 0
     - 1
     - 0
   * - M4
     - 1,710
     - 0
     - 1
     - 87
     - 68
     - 24
   * - M5
     - 35
     - 0
     - 0
     - 1
     - 2
     - 0
   * - M6
     - 152
     - 0
     - 0
     - 603
     - 655
     - 1
   * - M7
     -
     -
     -
     - 3
     - 3
     - 0
   * - Total
     - 2,340
     - 0
     - 1
     - 776
     - 730
     - 25
   * - Wire length (um)
     - 642,691
     - 548,499
     - 557,721
     - 1,200,980
     - 1,202,812
     - 1,078,755

Run 3 gave 0 at the slice and 16 at the top. Before run 4 the pin placer had put six of the
slice's scan and test pins on the tracks next to request pins, since it keeps its distance only
from the pins that it places itself; their range now starts 1 um east of the requests.

The slice's overflow is gone with the SRAM row alone (run 1), and its wire length fell by 13%. At
the top the slice's spread west pins changed little (run 2). With the requests on the north edges
the gcells inside the slices lost all but 25 of their overflow, 24 of it on M4 in three nets of
stream 0's ``request_group`` that still cross 4 um of slice 0 at y 390 to 405 um. Between the middle two
quarters the mean congestion of M7 fell from 81 to 85% to 64 to 77% over the ingress logic and
the crossbar column, and rose from 41 to 54% to 54 to 63% over the slices. The top's wire length
fell by 10%::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              944485        205516           21.76%             1 /  0 / 24
   M6              865764        105054           12.13%             1 /  0 / 1
   M7             1993435        353493           17.73%             0 /  0 / 0
   Total          6863150       1666969           24.29%             2 /  0 / 25

The placement stage's own estimate (ten congestion iterations, derating 0.25 on M2 too) agrees:

.. list-table::
   :header-rows: 1

   * - Placement stage
     - slice-f
     - slice run 4
     - top-g
     - top run 4
   * - Estimated overflow
     - 1,896
     - 0
     - 163
     - 0
   * - Setup WNS at SS, placed (ps)
     - -5.4
     - -5.4
     - +46.4
     - +37.3
   * - Setup TNS at SS, placed (ps)
     - -154.9
     - -94.4
     - 0
     - 0

At the top, the share of each ingress's cells inside its own quarter rose to 89 to 100% (top-g:
65 to 100%). The pictures of the placements, drawn by the placement stage, are
``floorplan-congestion-slice.png`` and ``floorplan-congestion-top.png``.

Not run
=======

Nothing after placement ran: no clock tree, no global or detailed routing stage, no views of a
routed slice and no sign-off, so the routed overflow, the detailed router's violations, timing
after the tree and the IR drop of the new plan are not known. The top placed with slice-f's timing
views, whose ports are the same, and with an abstract of the unrouted slice; the top was not
placed against a routed slice's abstract. The ports' timing budgets in the slice's constraints
were not derived again, although the requests now run over the slice column to the north edge;
the constraint file's comment still speaks of the slice's west edge. The remaining 25 overflow
at the top, and the M5 straps of the top's grid over the channels, which can stand on the same
tracks as a request pin, were not looked into.
