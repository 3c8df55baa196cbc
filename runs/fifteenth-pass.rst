================
Fifteenth pass
================

This pass traces the top's gate-level failure, completes sign-off of top-p with its routing, drc,
lvs and crossings checks, lays out the slice again with its partial-sum SRAMs on the power grid's
strap pitch (slice-m), and changes the top's flow from the causes that top-p's sign-off showed.

Gate-level breach run
=====================

Sign-off's gate-level run of the breach test failed on top-p's final netlist at every seed (70
errors, the first a line on slice 2 that never came back) and passed on the synthesized netlist
and on the RTL. The equivalence check passes on the same netlist. Traced signal by signal against
the synthesized netlist's run, the two runs part at cycle 19,280: the last beat of a FREE case on
stream 0 was not taken into u_ingress0's input register. The bench offers that beat 0.1 period
after a falling edge, between edges, and in Verilator's schedule of the flat final netlist the
register's D input read 0 at the next rising edge and 1 in the same time step after it:

::

   C 19279 t=22672692 D=0 v=1 n17=1 rstQN=0 rdyQN=0 pinQN=1
   D 19280 t=22672692 D=1 clk=1

The bench now drives such a beat at the falling edge itself, as every other input (commit
c8cd1c6). The breach run then passes on top-p's final and synthesized netlists at seeds 1 to 3
(53,075 cycles each), and sign-off's gatesim check passes on top-p (24 of 24, `signoff run
signoff/mayapple.toml --only gatesim` on c8cd1c6).

Top-p's remaining checks
========================

Each ran alone on top-p's layout and slice-l's views and GDS, with its own --out, on commit
c8cd1c6 (`signoff run signoff/mayapple.toml --only CHECK`):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - crossings
     - passes, with scan_in into the slices listed as static in func
   * - gatesim
     - passes, 24 of 24 runs
   * - lvs
     - 3 shorts: VDD to VSS to in_data[413] to in_data[573], and two pairs of result bus bits
   * - routing
     - 368 violations of 12 rules: 272 M6 shorts over slices 1 and 2, 34 M5 shorts and 25 M5
       spacing where the top's M5 straps end above the slices' north edges, and 14 shorts of one
       scan net across slice 1
   * - drc
     - 31 markers of 4 rules in 260 of the die's 1,300 windows, at the places of the routing row

Causes in top-p's sign-off
==========================

The misses were traced on top-p's databases, with the flow's views and wire settings, which
repeat sign-off's shift hold to 0.1 ps on the final database with its extraction.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Miss
     - Cause
     - Change in the flow (merged in 8d12aa5)
   * - shift hold, AXI inputs into u_control (49 of 59 endpoints, -50.5 ps at SS)
     - The kit's sequential views give the clock gate's falling arc a condition on ENA and SE. With
       SE held by case analysis, the flow's timer passed no edge through the AXI gate and left
       these registers untimed in shift, and the shift pass left their data pins to func, where
       the inputs count from the AXI clock's later mean.
     - A run-time copy of the views without the condition, as sign-off reads them. The shift
       hold pass owns the endpoints that the AXI inputs reach (their func setup slack is 760 ps or
       more at SS).
   * - shift hold, scan inputs into slices 0 and 1 (-71.1 ps at SS)
     - The placement estimate gave the long wires to the slices' pins 65 to 124 ps more delay at
       SS than extraction. The repair stage read +23.7 ps.
     - The shift hold pass judges scan_group1 to scan_group4 with 125 ps more hold uncertainty.
   * - func and capture hold at FF, result2_ready into u_result2.count[1] (-19.1 ps)
     - Behind the guard's dont_touch nets only the global route stage's delay cells help, and its
       second round withheld one for want of 160 ps of setup room (the register has 118 ps).
     - 100 ps of setup room (an HB4xp67 takes 85 ps at SS), and the rounds run again after the
       second hold repair.
   * - capture hold at FF, test_mode into a table SRAM's write enable (-14.2 ps)
     - func holds test_mode at 0, and the capture pass left the SRAM pins to func.
     - The capture hold pass owns the endpoints that test_mode reaches.
   * - port skew (117.0 ps at SS)
     - Result-unit port registers on far east-edge leaves, behind repeaters that the clock net
       repair added after the tree, and u_result3's gated branch early after routing.
     - The second clock tree session feeds late port leaves from nets nearer the root and pads
       the result units' early gated branches. On top-p's placement this took the port registers
       from -24.7 to 146.0 ps about the mean (279 outside 30 ps) to -19.2 to 34.7 ps (34 outside,
       AXI-clock registers of u_control). It stops the session beyond 45 ps.
   * - clock slew (126.0 ps at TT, 20 pins)
     - 19 of the 20 pins read over 55 ps at SS on the estimate after the clock tree, and the ECO
       stage's clock pass, which splits slow leaves, does not run at the top.
     - Leaves over 55 ps at SS are split after the top's clock tree (21 on top-p's placement).
   * - signal slew (18 pins) and clk without a port buffer
     - Nets of about 170 um across the crossbar channel passed the estimate and read 12% slower
       after extraction, and the global route stage had no slew repair. buffer_ports skips clock
       ports.
     - repair_design with a 15% slew margin after the top's first global route, and a BUFx12f at
       the clk pin.
   * - routing, lvs and drc
     - 625 repeaters of the request buses stood in the crossbar column beside the slices, whose
       vertical tracks were then full, so the buses turned onto M6 over slices 1 and 2 (874
       overflowed gcells). The top's M5 straps ended 0.1 um above three slices' north edges,
       over their M5 request pins.
     - The global route stage moves request repeaters from the column into the nearest channel
       and routes with 30 congestion iterations: on top-p's repair database the overflow fell
       from 979 gcells to none. The top's grid keeps its M5 straps 1 um clear of each slice.

Twelve east-edge markers come from the slice's abstract, whose M4 to M6 blockage reaches its east
edge with no band as on the west; they need a slice run and are left open. The die area is set by
the four slices (66,845 um2) and the columns beside them; the goal of 115,100 um2 would need
about 88% utilization at the floorplan.

Slice-m
=======

Slice-l's static drop on VSS (0.823% against 0.8%) stood at the end of a rail row that the
halo of a partial-sum SRAM cuts, 3.2 um from the nearest strap pair, so the rail was fed from one
side only. Each partial-sum SRAM now stands on the M5 strap pitch, so that the rail ends on both
its sides lie 1.9 um from a strap pair (flow/grid.tcl, shared by the floorplan and the power
grid), and the slice ran again from its floorplan with the RTL and the rest of the flow of
slice-l. Its synthesized netlist is the same file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Note
   * - placement
     - -45.0
     -
   * - clock tree and repair stage
     - -82.5
     - hold +11.1 at SS and +8.2 at FF after the repair stage, mode check passes
   * - global route
     - -36.8
     - 68 gcells over capacity
   * - detailed route
     -
     - 0 violations (3,213 s, 8 threads)
   * - ECO stage, setup pass
     - +5.7
     - 327 cells changed flavour
   * - ECO stage, delay pass
     - +5.7
     - ten delay cells, 3,417 violations after the incremental route

The ECO stage's delay pass stopped twice in its incremental route on a scan enable pin that no
added cell touched (DRT-1231). The stage now unroutes the signal nets of every cell within a micron
of an added cell, and after such a stop unroutes the pin's net as well and routes again, up to four
times. On slice-m the third try ran, but with two scan enable nets unrouted the route ended its
iterations with 3,417 violations, so slice-m's final database is not clean and is not used: its
views were written, and the top's next run (top-q) was not taken past its placement (setup -0.4
ps at SS, 1,104 gcells over capacity in the placement stage's estimate, which routes without the
request repeaters' move). Slice-m's timing after the ECO stage on the flow's extraction: setup
+5.7 ps at SS, hold +1.1 ps at FF, ten scan inputs with a delay cell.

Not run in this pass: slice-m's and top-q's later stages and sign-off, flat timing, stagger, the
shift workload at the top, the top's scan shift simulation, the chain map and hand-off.
