===========================================
Second pass, slice floorplan and clock trees
===========================================

Slice floorplan
===============

In run slice-c the four partial-sum SRAMs stood in two staggered columns at 45% of the slice
width. The SRAMs block M1 to M4 over their whole area, so the columns left M6 as the only
horizontal layer across about two thirds of the height, and the west-to-east data flow had to
squeeze through the gaps. Global routing ended with 4,513 overflow, 95% of it horizontal and in
the band of the columns::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              312528        182762           58.48%             3 /  0 / 565
   M4              412712        232137           56.25%             6 /  1 / 3300
   Total          1944337        940955           48.39%            14 /  7 / 4513

The SRAMs now stand against the north and south edges, alternately, at 30, 42, 54 and 66% of the
core width, so that no x has more than a third of its height blocked, with a soft placement
blockage of 5 um in front of their pins. Two other arrangements were tried and dropped:

- SRAMs turned by 90 degrees along the north and south edges, which would block only 8.4 um of
  height. Their M4 pins then lie along a horizontal edge, and the router finds no way into them::

     [ERROR DRT-0073] No access point for u_accumulator.g_memory\[0\].u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).

- Two SRAMs against the east edge, with the result pins in the middle third of that edge. The
  pin placer could not fit the ordered result data group there (PPL-0107).

.. list-table::
   :header-rows: 1

   * - Slice, placed
     - two columns (slice-c)
     - north and south edges
   * - Overflow of the placement's global-route estimate
     - 2,508
     - 1,896
   * - Setup slack after placement
     - -6.1 ps
     - -5.4 ps

The overflow that is left lies over the third SRAM (x 81 to 89 um, north edge). Of the 281 cells
joined to its pins, 119 were placed east of it, together with tracker state in the north-east
corner, so their wires cross the SRAM on M6 alone. A region adjustment of zero for M6 over the
macros was tried in global routing and taken out again: it raised M6's resource from 271,649 to
794,023, more than the layer has.

After the clock tree, global routing on the new floorplan ended with 3,153 overflow, against
4,513 in slice-c::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              314510        182378           57.99%             3 /  0 / 546
   M4              414651        226599           54.65%             5 /  1 / 2236
   M6              271649        124873           45.97%             3 /  0 / 219
   Total          1950110        969718           49.73%            13 /  9 / 3153

Clock trees
===========

Three faults in the flow's own clock balancing were found on this pass.

- The balancing looked up each register's arrival by its database name, which escapes the
  brackets of bus bits (``parked_flat\[9\]_reg``), while the timer's names do not. Every register
  of a bus was left out, so the earlier balancing saw only a few hundred of the slice's 9,497
  registers. The names are now matched without the escapes, and the stage prints how many
  registers it read.
- The tree builder pads the ungated registers with delay buffers, which the first pass removed
  because the gated registers then looked early. With every register counted, removing the
  padding left the slice's gated branches up to 57 ps late (registers 211 to 279 ps, ungated mean
  222 ps). Keeping it gave 260 to 300 ps around a mean of 273 ps after the early branches were
  padded. At the top, though, the padding put 21 delay buffers in a row before the AXI clock
  gate, and its registers ended 780 ps after the rest. Padding that serves only a late branch is
  now taken out again, and the rest is kept.
- Nested gates (the AXI clock gate, then a synthesis gate) are balanced from the root down, one
  depth at a time, since buffers after the outer gate delay the inner ones too.

Placement repair had been kept off the clock selects by setting the cells dont_touch, which
stopped repair_design from buffering test_mode in front of them::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode

The clock nets out of the selects and the delay chain are dont_touch instead, and only during
placement repair. The net named clonenet_1_core_clk in the top's tree is the tree builder's own
split of the root into a register tree and a macro tree, not a clone made by repair. Each part
is now delayed to the target on its own.

The top's AXI branch
--------------------

The balancing measures arrivals in the clock-tree stage's session, which holds the slow and the
fast corner together. There, the AXI clock, generated at its gate, takes a mixed latency, and its
registers looked 26.8 ps after the ungated mean once their gate had moved up one buffer. Timed
with one corner loaded, the same database gives::

   corner  ungated registers  AXI gate's registers  behind the synthesis gates
   SS      726.4 ps           876.5 ps              861.9 ps
   FF      446.9 ps           523.6 ps              510.7 ps

So the AXI registers were still 150 ps late at SS and 77 ps at FF (run top-c). The same mixing
made the AXI ready outputs look 243.8 ps short in that session, while the slow corner alone gives
them +87.7 ps.

In run top-d the top's tree is built, balanced and repaired for setup with the slow corner alone.
The AXI gate then moved up nine buffers to the root net and stayed 111.5 ps late, because the
root's delay buffers, added after the move, delayed it with everything else::

   u_clock_test.u_axi_clock_gate.u_icg: moved up 9 buffers, 111.5 ps from the ungated mean
   root core_clk at 782.4 ps, target 781.9 ps, 0 buffers added

Detailed routing
================

Global routing no longer repairs (repair_design inside an incremental route had not left its
first iteration after 35 minutes), so the slice went to detailed routing with the clock-tree
stage's timing. Pin access took 8 minutes 45 seconds, and the first iteration 25 minutes on six
threads::

   [INFO DRT-0199]   Number of violations = 34413.

At that rate the 24 iterations of the first pass would take hours, so the pass stops after three
and keeps what is left. The second run of the stage, with three iterations, gave::

   iteration  violations  minutes
   0          34,413      about 30
   1           7,955      about 30
   2           7,323      about 28

The router then began a fourth iteration, because -droute_end_iter names the last iteration
and counts from 0, so the stage was stopped with no database written. The script now passes
one less than the number of iterations it means.

The top (run top-d) was routed globally from its tree with the slice views of slice-d's clock
tree. It ended with 4,374 overflow, 98% of it vertical (M3 3,663, M5 601) and over the slice
column, where a few nets run north to south through gcells with no capacity left, each adding
one per gcell over a long span (net12156: 176 gcells at x 107.7 um). The timing figures of that
stage come from a session with both corners loaded and are not read, for the reason given
under the AXI branch. Its detailed routing was stopped halfway through the first iteration, 26
minutes in, with 11,745 violations, because it could not have ended within the pass.

A trial from top-d's placement took the next step: the root's delay first, then the late gates
moved up, so that a gate can pass the root's delay buffers. The AXI gate moved up ten buffers and
ended 6.5 ps from the ungated mean at SS, and its two inner gates within 8 ps. Hold at FF after
repair did not improve (-153.9 ps against -148.7 ps, repair again stopped at its budget of 6,517
buffers), because the worst misses are scan inputs into registers that are still 66 ps late at
FF, and most of the budget goes elsewhere. Which endpoints take the hold buffers has not been
read yet.
