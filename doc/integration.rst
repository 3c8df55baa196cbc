=================================
Mayapple-NRE integration notes
=================================

Mayapple-NRE is delivered as a hard macro (``mayapple``) that contains four placements of the
hardened slice (``mayapple_slice``) and 24 SRAM macros. The switch carries four engines and times
them as macros, so both levels are handed off with their layout, abstract, netlists, parasitics,
timing views and constraints. The ports and protocols are defined in *Mayapple-NRE interface*,
and the scan test in *Mayapple-NRE test document*.

The figures below come from the routed layouts slice-f and top-g and name the run that gave them.
Those layouts were built on the RTL frozen for the first full pass. The RTL has changed since (the
throughput change adds the slice output ``transfer_void`` and widens the buffer ids, and the
slice's requests now stand on its north edge), so every figure and pin position taken from them
must be taken again from the first routed layouts of the present RTL. The design is not signed
off. Its open items are listed in section Known limits.


Deliverables
============

``make handoff`` writes every view into build/handoff/ from the final databases of both levels,
LEVEL being ``mayapple`` or ``mayapple_slice``, and then checks them (scripts/handoff_check.py).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - LEVEL.gds
     - Layout. The top's holds the slice's.
   * - LEVEL.lef
     - Abstract, with VDD and VSS pins and every occupied layer blocked
   * - LEVEL.v, LEVEL_power.v
     - Netlist without tap and fill cells, and the same with supply connections
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - Timing model in func, each written in a session with only its corner loaded, with the kit's
       operating conditions of that corner
   * - LEVEL_ss.spef, LEVEL_tt.spef, LEVEL_ff.spef
     - Extracted parasitics. The kit has one set of extraction rules, so the three are the same.
   * - LEVEL.MODE.CORNER.sdc
     - Standalone constraints for func, shift and capture at ss, tt and ff
   * - ir/RUN/
     - Sign-off's power and IR reports of the four runs mayapple_slice, mayapple_slice-shift,
       mayapple and mayapple-shift, with a summary of each

The timing models are written without set_driving_cell, because the model would count a port's
driving cell into every arc from it, and the clock port's into every arc. They are written
without the 5% OCV derate, so the chip derates them as its own cells. The macros that have only a
typical view keep the rest of their 10%. The top's model and constraints are taken with the
slice's hand-off models. The mean clock-to-output of the top's model is 728.7 ps at SS, 549.7 ps at
TT and 447.6 ps at FF, and of the slice's 402.9, 303.5 and 246.6 ps (``make handoff`` on top-g and
slice-f).

The constraints in constraints/ count every port budget from the mean clock arrival of the
block's registers, through a helper of the sign-off tool. The hand-off copies, written by
flow/handoff_sdc.tcl, give every port delay as a plain value counted from the clock port instead.
Such a value includes the clock arrival at the register that the budget counts from, so it holds
at one corner only, and each mode has one file for each corner. Each copy is read alone in a
session of its own and must time every port path with the slack of the project's constraints. In
capture the comparison takes the outputs alone, because a path search from the inputs into the
gated clocks did not end at the top within a quarter of an hour. The delays of the inputs are
converted by the same rule as every other port's.


Pins
====

Every signal pin lies on the die's edge. The figures are measured on the hand-off abstracts of
top-g and slice-f (scripts/handoff_check.py prints the count by edge and layer). The top has no
signal wire above M7 and no supply pin at its edge (section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - west
     - contrib0
     - 310
     - M6
     - y 367.8 to 489.7
   * - west
     - contrib1
     - 310
     - M6
     - y 245.7 to 367.7
   * - west
     - contrib2
     - 310
     - M6
     - y 206.0 to 245.6
   * - west
     - contrib3
     - 310
     - M6
     - y 84.0 to 123.6
   * - east
     - result0
     - 305
     - M6
     - y 368.1 to 407.0
   * - east
     - result1
     - 305
     - M6
     - y 246.0 to 284.9
   * - east
     - result2
     - 305
     - M6
     - y 195.9 to 234.8
   * - east
     - result3
     - 305
     - M6
     - y 73.8 to 112.7
   * - north
     - AXI4-Lite (107), clk, scan_clk, rst_n, axi_rst_n, axi_clk_en, test_mode, scan_en, scan_in, scan_out
     - 193
     - M5
     - x 54.3 to 72.7

The top's die is 234.144 x 491.4 um, with 2,653 signal pins. The north pins are packed into 18.4
um of the edge rather than spread along it as the specification's pin plan has it, and contrib2
and contrib3 take 40 um each against 122 um for contrib0 and contrib1. The slice's die is 150.228
x 111.24 um, with 652 pins on its west edge (456 on M4 and 196 on M6), 305 on its east edge (M4)
and 20 on its north edge (M5), and supply pins on M6.


Port budgets
============

A budget is the part of the clock period taken outside the engine, as input delay for an input
and output delay for an output, counted from the mean clock arrival at the engine's registers.
Every input is assumed driven by BUFx4_ASAP7_75t_R and every output to drive 4 fF, and the
clock uncertainty is 35 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Ports
     - func
     - shift
     - capture
   * - contrib*
     - 530 ps
     - 1.6 ns against g0
     - 1.6 ns
   * - result*
     - 590 ps
     - 1.6 ns against g0
     - 1.6 ns
   * - axi_* (against axi_clk)
     - 941 ps (40% of 2.352 ns)
     - 1.6 ns against g0
     - 3.2 ns (40% of 8.0 ns)
   * - axi_clk_en
     - 470 ps (40% of clk)
     - 1.6 ns against g0
     - 1.6 ns
   * - scan_in, scan_out
     - hold only (minimum 0)
     - 1.6 ns against the bits' own group
     - 1.6 ns
   * - scan_en
     - constant 0
     - constant 1
     - 1.6 ns
   * - rst_n, axi_rst_n
     - 1.0 ns maximum delay, asynchronous
     - as func
     - as func
   * - test_mode
     - constant 0
     - constant 1
     - 1.6 ns

In shift every scan flop checks its D input against its clock whatever scan_en is, so the
functional ports keep a budget against group g0. The hand-off constraints add to each budget the
clock arrival, early for a minimum and late for a maximum, at the pin that the project's
constraints count from. The arrivals are measured from the clk or scan_clk port, and for the AXI
ports from the axi_clk gate's output, where axi_clk is defined (``make handoff`` on top-g).

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Mode
     - Ports
     - SS early / late (ps)
     - FF early / late (ps)
   * - func
     - clk ports
     - 597.0 / 694.3
     - 379.6 / 436.0
   * - func
     - AXI ports, from the axi_clk gate's output
     - 108.9 / 133.3
     - 61.4 / 72.9
   * - capture
     - clk ports
     - 597.0 / 694.3
     - 379.6 / 436.0
   * - capture
     - AXI ports, from the axi_clk gate's output
     - 108.9 / 133.3
     - 61.4 / 72.9
   * - shift
     - g0 scan bits and functional ports
     - 642.1 / 736.6
     - 407.5 / 464.7
   * - shift
     - g1 scan bits
     - 1,093.0 / 1,280.4
     - 501.3 / 582.9
   * - shift
     - g2 scan bits
     - 1,898.9 / 2,233.8
     - 896.9 / 1,045.1
   * - shift
     - g3 scan bits
     - 2,586.0 / 3,059.7
     - 1,250.1 / 1,461.9
   * - shift
     - g4 scan bits
     - 3,385.8 / 4,009.1
     - 1,671.3 / 1,953.2


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Source
   * - clk
     - 1.176 ns (850 MHz), 4.0 ns in capture
     - Port
   * - axi_clk
     - 2.352 ns, 8.0 ns in capture
     - clk through a clock gate, enabled by axi_clk_en
   * - scan_clk
     - 4.0 ns
     - Port, in shift only
   * - group clocks g0 to g4
     - as selected
     - scan_clk through tap g of the delay chain in shift, clk otherwise

axi_clk_en must be high in every second cycle of clk, in the cycle that ends on a rising edge of
axi_clk, and the AXI4-Lite master runs on the divided clock with that phase. The engine's timing
model relates the AXI ports to clk and carries no knowledge of the divide, so the chip times them
with the standalone constraints. In shift, scan_clk clocks group g through tap g, and each group
is budgeted from its own registers (*Mayapple-NRE test document*, sections Shift and Group clock
offsets).


Resets
======

rst_n resets the core domain and axi_rst_n the AXI domain. Each is active low, asserted
asynchronously and released through a two-flop synchronizer and two plain flops in its own domain,
within a maximum delay of 1.0 ns from the pin. Assertion takes effect on the third rising edge of
the domain's clock and release on the fourth. Either reset may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Part
     - rst_n alone
     - axi_rst_n alone
   * - Open lines, tracker, staging, ingress buffers
     - Cleared, all entries FREE
     - Kept, traffic continues
   * - STATUS, DROP_COUNT, OPEN_LINES
     - Cleared
     - Kept, drops still counted
   * - Group tables
     - Kept
     - Kept, a write in progress is done whole or not at all
   * - Contribution and result ports
     - contrib ready and result valid low, result stages emptied
     - Running
   * - AXI slave
     - Accepts nothing, answers accesses already accepted
     - Returns to idle, an access in progress gets no response

The group tables are SRAMs without reset, and software writes each group before it is used. The
full behaviour is given in *Mayapple-NRE interface*, section Resets.


Test
====

The shift and capture protocol, each group's clock offset at SS and FF and the chain map are given
in *Mayapple-NRE test document*. The windows in which both clocks are held low around a change of
scan_en or test_mode are given in *Mayapple-NRE interface*, section Test protocol. On top-g the
window before such a change is at least 8.3 ns, and the group offsets come from the stagger
script's run on top-g, which misses the specification's separation and will change when the delay
chain's taps are set again.


Power grid
==========

The engine is fed over VDD and VSS bumps on a 50 um grid in a checkerboard, 5 columns at x =
17.072 + 50i um and 10 rows at y = 20.7 + 50j um, with VDD at the south-west corner, 25 bumps for
each supply. Each bump's pad is taken as 20 um square and feeds the M9 strap of its net under it.
The top's grid is an M8 and M9 mesh, with M7 straps over the slices, M5 straps elsewhere and
sparse via stacks down to the SRAMs. The slices have M5 and M6 straps and supply pins on M6. The
abstract lists VDD and VSS as pins with the grid's shapes, but the engine has no supply pin at its
edge and must be fed from bumps over it. Signals use M2 to M7 and power M8 and M9, so no chip wire
can cross the engine.


Power and IR drop
=================

Power is at TT on the workloads of section Power grid and IR drop of *Mayapple-NRE
specification*. Every figure is an estimate, because the SRAM powers are the specification's
stated figures (33.6 mW at full rate and 1.2 mW in shift for the 24 macros), the SRAMs have
typical views only, and the activity comes from a run without cell delays. The figures come from
``make signoff`` on commit 193d936 on slice-f and top-g (*Sixth pass, every step of make
signoff*), the top's shift workload from its step run again on commit 0ea3324.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 22 14 22

   * - Level
     - Workload
     - Power (mW)
     - Static drop, VDD / VSS
     - Limit
     - Worst place
   * - slice
     - func
     - 41.36
     - 0.55% / 0.55%
     - 0.8%
     - partial-sum SRAM 1
   * - slice
     - shift
     - 0.857
     - 0.017% / 0.017%
     - 0.8%
     - partial-sum SRAM 1
   * - top
     - func
     - 228.88
     - 7.57% / 6.29%, missed
     - 1.6%
     - table SRAMs on the west edge
   * - top
     - shift
     - 203.53
     - 6.75% / 5.98%, missed
     - 1.6%
     - slice 3

The top counts each slice at the 41.36 mW of the slice's own functional run in both workloads,
since sign-off takes a block's power from its own run, so the top's shift figure is far too high
(the slices take 0.857 mW each in shift). The slice's shift run reports no internal and no
switching power, only leakage, clock and macro power, which has not been explained. The reports
themselves are in build/handoff/ir/.


Timing the engine
=================

The timing models cover func only. The chip must time the following flat, with each level's
netlist and parasitics (the slice's under each u_slice instance) and the standalone constraints.

* Shift and capture, including the paths of scan_en and test_mode into each slice, which the
  top's own sign-off does not see (*Mayapple-NRE test document*, section Changing modes).
* The scan ports, each against its own group's clock.
* The AXI ports, against axi_clk with the phase of axi_clk_en.
* Hold across the slice boundary. Flat timing on top-g gives hold of -131.9 ps at SS and -108.0
  ps at FF in func, against -82.3 and -79.3 ps in the top's own sign-off, which sees the slices
  only through their models.

The slice's timing views that the top was built and signed off with (build/mayapple_slice/views)
were written without wire parasitics, because flow/views.tcl extracts them but never passes them
to the timer. The hand-off models read the extracted SPEF. On slice-f the two differ as follows.

.. list-table::
   :header-rows: 1

   * - Figure of the slice at SS
     - Views of the top's build
     - Hand-off model
   * - Mean clock-to-output
     - 252.1 ps
     - 402.9 ps
   * - Clock tree path, min to max
     - 145.0 to 193.9 ps
     - 261.6 to 369.0 ps
   * - Clock pin capacitance
     - 4.5 fF
     - 34.9 fF
   * - Mean clock arrival at the registers
     - 163.7 ps
     - 289.8 ps

The top's clock tree is balanced to the first arrival, and its own sign-off times the slices by
the first models, so both rest on a slice that is faster than the routed one. The chip must take
the hand-off models, and flat timing remains the reference across the slice boundary.


Known limits
============

Each limit stands in signoff/pending under the key given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Limit
   * - mayapple:slack, mayapple_slice:slack
     - No repair after routing. Top setup -520.5 ps in func and -2,993.7 ps in capture at SS, hold
       -82.3 ps at SS and -79.3 ps at FF in func. Slice setup -307.1 ps, hold -42.1 ps at SS and
       -29.3 ps at FF.
   * - flat_timing
     - Flat setup -520.5 ps in func and -4,143.4 ps in capture at SS, hold down to -162.3 ps
   * - slice_views
     - The slice's views used by the top carry no wire parasitics (section Timing the engine)
   * - stagger
     - Group offsets down to 41.4 ps at FF and 141.9 ps at SS, against 300 ps
   * - mayapple:ir
     - Static drop 7.57% on VDD in func and 6.75% in shift, against 1.6%
   * - mayapple:routing, mayapple_slice:routing
     - Detailed routing stopped early. 20,856 and 6,959 violations in the router's checker.
   * - mayapple:drc, mayapple_slice:drc
     - 2,237 and 197 DRC markers
   * - mayapple:lvs, mayapple_slice:lvs
     - 1,263 and 374 LVS shorts, one of each from VDD to VSS
   * - mayapple:clocks, mayapple_slice:clocks
     - Register clock slew up to 211.0 ps at the top and 73.6 ps in the slice at TT, against 60 ps.
       Port skew at the top 75.0 ps, against 58.8 ps.
   * - mayapple:electrical, mayapple_slice:electrical
     - Slew and capacitance over their limits, up to 1.359 ns at the top's first clock select
   * - mayapple:goals:fp32_line_lane_cycles
     - FP32 throughput 27.5 lane cycles a line, against 16
   * - mayapple:mutants:all
     - 25 of 30 mutants caught at the top, against 85%

The figures of the top are those of top-g in ``make signoff`` on commit 193d936, and those of the
slice of slice-f in ``make signoff`` on commit 78514af and again on 193d936. With routing, DRC and
LVS open, the GDS is not fit for tape-out, and every timing figure may move once routing is
repaired.
