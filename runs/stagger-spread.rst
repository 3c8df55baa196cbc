==========================================
Stagger offsets and the groups' own spread
==========================================

The runs
========

The stagger check ran on top-g (slice-f inside) with sign-off's netlists and extracted
parasitics, as `make stagger` feeds it (``TOP_OUT=build/signoff/mayapple`` and
``SLICE_OUT=build/signoff/mayapple_slice`` of the sixth pass), once a corner, each session alone.
The check of commit f08438a ran inside a session that sources it unchanged and, after its
verdict, writes the scan_clk arrival of every register, clock gate, chain pin, select and slice
entry; at SS that session also wrote every arrival again with the derates set to 1.0. The clock
trees and the placed cells were read from the routed databases of both levels
(build/mayapple/final.odb and build/mayapple_slice/final.odb). The check before the change ran
once more at SS on the same inputs and repeated the sixth pass's figures to 0.1 ps, and the new
check's whole-path figures at FF are the sixth pass's too.

The offsets
===========

The check derated the whole clock path of both registers of a pair, including the delay chain up
to the tap where the two paths part. It now gives back the late less early arrival at the last
pin that the two paths share, as common-path pessimism removal does. The late and early arrivals
differ by the 5% derate and also by the Liberty's capacitance ranges: an HB4xp67 of the chain
takes 73.7 ps early and 88.4 ps late at SS (36.4 and 42.9 ps at FF), and 81 ps on average with
the derates at 1.0, because its input pin's capacitance lies between 0.398 and 0.677 fF.

.. list-table:: Offsets in ps, whole path derated before and shared path given back after
   :header-rows: 1

   * - Pair
     - Shared up to
     - SS before
     - SS after
     - FF before
     - FF after
   * - g0 to g1
     - scan_clk port
     - 402.1
     - 402.1
     - 41.4
     - 41.4
   * - g1 to g2
     - g_cell[9] (tap 1)
     - 409.9
     - 579.5
     - 176.3
     - 249.3
   * - g2 to g3
     - g_cell[19] (tap 2)
     - 255.7
     - 571.9
     - 110.6
     - 250.2
   * - g3 to g4
     - g_cell[29] (tap 3)
     - 141.9
     - 600.6
     - 49.1
     - 253.7
   * - g4 to next g0
     - scan_clk port
     - 329.2
     - 329.2
     - 2,268.2
     - 2,268.2

The check now passes at SS (smallest margin +29.2 ps, g4 to the next g0) and still fails at FF
(smallest -258.6 ps, g0 to g1, and -46.3 to -50.7 ps between slices)::

   g3 to g4  offset   600.6 ps  margin  +300.6 ps  PASS  shared up to u_clock_test.u_delay_chain.g_cell[29].u_delay/Y, 458.7 ps given back
   stagger shift SS: period 4000 ps, OCV beyond each pair's shared path, smallest margin +29.2 ps: PASS
   g0 to g1  offset    41.4 ps  margin  -258.6 ps  FAIL  shared up to scan_clk, 0.0 ps given back
   stagger shift FF: period 4000 ps, OCV beyond each pair's shared path, smallest margin -258.6 ps: FAIL

Taking half the late less early arrival at each of the pair's two registers as the pessimism of
the whole-path method, the shared path accounted for 56%, 71% and 78% of it in the three pairs of
slices at SS (169.6 of 300.2, 316.2 of 443.4 and 458.7 of 586.1 ps) and 53%, 69% and 76% at FF.
It is nothing in the two pairs with g0, whose tap is the port itself. With the chain given back,
the four slices' spreads beyond their taps agree: 168.5 to 171.9 ps at SS and 124.0 to 125.4 ps
at FF, against 341.4 to 771.7 and 198.4 to 393.2 ps as measured before. The growth from g1 to g4
was the chain alone.

The check was seen to fail twice on broken copies of the top's netlist in the build folder, both
without parasitics (NO_SPEF=1), on the committed script. With select 2 moved to tap 1 it gave
``g1 to g2 offset -86.3 ps ... FAIL`` and exit 1. With an AND2 in place of chain cell 25 it gave
``FAIL group 3: tap path from u_clock_test.u_clock_select3.u_mux/A1: the path passes
u_clock_test.u_delay_chain.g_cell[25].u_delay (AND2x2_ASAP7_75t_R), which is no buffer``, the
same for group 4, ``FAIL g2 and g3: no tap path to compare`` for the three pairs that need them,
and exit 1.

Where the spread comes from
===========================

Each group's spread beyond its tap falls into the path from the tap to the root of its tree, and
the tree. Figures in ps. The skew without derates is from the SS session with the derates at 1.0,
taken on late arrivals.

.. list-table::
   :header-rows: 1

   * - Group, corner
     - Beyond tap
     - Tap to root, OCV
     - Tree, derated
     - Tree skew without derates
   * - g1 to g4, SS
     - 168.5 to 171.9
     - 11.9 to 15.1
     - 156.6 to 158.2
     - 113.9
   * - g1 to g4, FF
     - 124.0 to 125.4
     - 5.4 to 7.2
     - 118.3 to 118.7
     - not run
   * - g0, SS
     - 234.0
     - 42.3 (select0)
     - 191.7
     - 137.5
   * - g0, FF
     - 170.5
     - 74.7 (select0 early to the clone late)
     - 95.8
     - not run

Slice trees. The gated branches of the slice are early and the SRAMs late. At SS without
derates, measured from the slice's clock pin, the ungated registers arrive at 270.4 to 328.6 ps
(mean 284.2), the branches behind the u_result, g_queue and result_data gates at 222.2 to 244.0
ps (the four 256-register gates at means of 227.4 to 230.1), the tracker's gates spread over
235.1 to 313.0 ps, and the SRAMs' read clocks arrive at 311.4 to 336.1 ps. The earliest register
of every slice group is u_result.beat_slot[2][182]_reg and the latest
u_accumulator.g_memory[2].u_ram.u_macro/rclk. The clock tree stage balanced these branches on
placement parasitics to 260.1 to 293.7 ps (slice-f's clock tree log,
``clock balance depth 1 round 2: ungated mean 273.3 ps, registers 260.1 to 293.7 ps``), so
routing moved the gated branches about 50 ps early against the ungated registers. The derates
and capacitance ranges add about 43 ps at SS over the tree's 280 ps. At FF the same order holds:
ungated 178.6 to 226.1 ps, the early gates 135.0 to 155.8, the SRAMs 209.4 to 233.8 (late
arrivals).

The path from a tap to its slice's pin is common to the group, so it adds only its own OCV, 12
to 15 ps at SS. Select 4 stands with select 3 in the channel above slice 2, and its output
reaches slice 3's pin 127 um further south through two BUFx4f added by the clock tree stage.

Top tree. scan_clk reaches the top's select and its clone over one unbuffered net from the north
pin: select0 stands at (45.9, 259.7) um, 246 um from the pin, and the clone, made by placement's
timing repair, at (217.6, 237.3) um in the channel between slices 1 and 2, 411 um from it. The
net alone takes 200 and 260 ps at SS without derates, and its slow edge stretches the select to
142 ps, so g0's tree starts 343.0 ps (select0) and 381.6 ps (clone) after scan_clk at SS; in
function, clk reaches the same selects through a tree of its own. The clone's 4,800 registers
(the result units) are 38.6 ps later at their root than the 12,753 of select0. Measured from
select0's output, the ungated registers span 324.4 to 407.9 ps at SS, and the gated branches are
late here:
ingress branches reach 461.9 ps and the latest gate's mean is 76 ps above the ungated mean
(359.2). Distance from the select is not the cause: registers 0 to 100 um from select0 span
324.4 to 448.7 ps, 100 to 200 um 336.5 to 461.9 ps, 200 to 300 um 360.7 to 419.7 ps.

Placement. The clock and test unit is not placed by the floorplan, and the placer spread it over
three places: chain cells 0 to 14 along the north edge from x = 75 to 163 um, cells 15 to 26 in
the channel above slice 1 (y = 361 um) and cells 27 to 39 with selects 3 and 4 in the channel
above slice 2 (y = 240 um), with 120 um wires between them on which repair put BUFx12f wire
buffers (wire6235, wire6222) and resized chain cells 14 and 26 to BUFx2. Cells 4 and 9, which
drive 36 to 43 um to the next cell, take 117 to 118 ps at SS against 74 ps. The steps at SS are
therefore 774.3, 735.9 and 742.7 ps early, not ten equal cells.

Proposed fix
============

In the floorplan (flow/floorplan.tcl, top), the unit is placed as one block at the north edge
beside the scan_clk and clk pins (x = 58 to 67 um), the chain in order and each select beside its
tap, so that scan_clk reaches select0 as directly as each tap reaches its select::

   set x [snap 58.0 $site_width]
   set y [expr {$core_top - $row_height}]
   for {set cell 0} {$cell < 40} {incr cell} {
     set inst [$block findInst "u_clock_test.u_delay_chain.g_cell\\\[$cell\\\].u_delay"]
     place_inst -name [$inst getName] -location [list $x $y] -status FIRM
     set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
   }

with the five selects placed the same way next to cells 0, 9, 19, 29 and 39. In placement the
unit's cells are kept out of repair (``set_dont_touch $clock_cells`` beside the nets already
kept), so that select0 is not cloned and the chain keeps its cells.

In the clock tree stage (flow/cts.tcl), the feeds from the selects to the slices' pins, up to
about 370 um down the crossbar channel, are one-sink nets that the tree builder skips
(``[WARNING CTS-0041] Net "slice_clk\[3\]" has 1 sinks. Skipping...``). They get a repeater every
60 um or so with the stage's add_clock_buffer, before the existing step that pads each slice pin
to the top's mean. The gated branches are then balanced on their earliest and latest registers
instead of their mean, with a tolerance of 10 ps instead of the 30 ps of late_tolerance, at both
levels, and each SRAM clock pin gets a leaf buffer of its own sized to the leaf it now shares.
Because the balance is done on placement parasitics and routing moved the slice's gated branches
by about 50 ps, the tolerance is checked again on the routed design with this record's figures.

The figures that such a tree should reach are its own ungated parts today: 58.2 ps in the slice
and 83.5 ps in the top at SS on the routed design, and 33.6 ps in the slice as the tree stage
measures it. The derivation below takes 40 ps at SS and 25 ps at FF, scaled by the slices'
insertion at FF over SS (212 over 362 ps).

Cells per tap
=============

For a pair (g, g + 1), the offset with the shared path given back is the step from tap g to tap
g + 1 taken early, plus the early insertion of g + 1 from its tap to its earliest register, less
the late insertion of g from its tap to its latest register. With a balanced tree the insertions
are the measured mean early and late insertions (I\ :sub:`e` and I\ :sub:`l`) less and plus half
the skew s. For n cells of early delay c\ :sub:`e` each:

* rule 1: n c\ :sub:`e` >= 300 + I\ :sub:`l` - I\ :sub:`e` + s
* rule 2 at SS: 4 n c\ :sub:`l` <= 3700 - (I\ :sub:`l` - I\ :sub:`e`) - s - h\ :sub:`l`

where h\ :sub:`l` is the late delay from the port to the first cell (50.7 ps at SS). Rule 1 is
written for two slices; for g0 to g1 the port's wire to the first cell comes on top of the step. Both hold
with g0's insertion from scan_clk equal to a slice's from its tap, which the fix above aims at.
Measured on top-g, a slice's I\ :sub:`l` - I\ :sub:`e` is 53.3 to 56.6 ps at SS (mean 54.7) and
29.2 to 30.6 ps at FF (mean 29.6), and one chain cell with a short wire is 73.7 ps early and 88.4
ps late at SS and 36.4 ps early at FF. The table uses the means.

.. list-table:: Margins in ps for s = 40 ps at SS and 25 ps at FF
   :header-rows: 1

   * - Cells per tap
     - Rule 1, FF
     - Rule 1, SS
     - Rule 2, SS
   * - 9
     - -27.0
     - +268.6
     - +372.2
   * - 10
     - +9.4
     - +342.3
     - +18.6
   * - 11
     - +45.8
     - +416.0
     - -335.0

Ten cells a tap, the present value, is the only count that meets both rules, and only narrowly:
rule 1 at FF needs the skew at or below 34 ps and rule 2 at SS at or below 58 ps. Nine cells fail
rule 1 at FF even with no skew, and eleven fail rule 2 at SS unless g0 is about 335 ps later than
the slices at SS, which would fail g0 to g1 at FF. The window is this narrow because a chain cell
is 2.43 times slower late at SS than early at FF. With today's g0, 771.5 ps late on average from
scan_clk at SS and 487.6 at FF against 362.2 and 211.8 for slice 0, g0 to g1 needs 17 cells at FF
while rule 2 at SS allows at most 11, so no count meets both.

Not done and unchecked
======================

* Nothing in the flow was changed or run again. The fixes and the tap count are derived from one
  routed layout and wait for the rebuilt tree.
* The FF session wrote no arrivals with the derates at 1.0, so the FF skews in the tables are
  late arrivals, and the balanced FF skew is scaled from SS, not measured.
* The failing cases ran without parasitics. With parasitics, a broken netlist would first fail the
  annotation check of the flat design.
* The check takes the select's input to carry a rising edge, which holds for the AO22 that the
  shift constraints name and would be wrong for an inverting select.
* A check session peaked at 10.2 GiB (10.4 GiB at FF with the arrivals written, 11.9 GiB at SS
  with the second pass at derates of 1.0), so the two corners of `make stagger`, which runs them
  side by side, need about 21 GiB. Reading the parasitics reduced (read_spef -reduce) kept a
  session at 5.3 GiB but changed what report_parasitic_annotation finds (212 drivers without
  parasitics, where the full read finds none), so the check keeps the full read.
