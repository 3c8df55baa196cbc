=======================================
Top grid rebuilt to a current budget
=======================================

Cause
=====

Sign-off on top-g (Sixth pass, section The top's sign-off on top-g) found a static drop of 7.57%
on VDD and 6.29% on VSS against the top's 1.6% on the functional workload (228.88 mW at TT), and
6.75% and 5.98% on the shift workload. Its drop maps show three causes.

- Sign-off's solver joins a macro to the grid at the centre of each of its supply pin shapes. A
  slice's 20 VDD pins all span its width, so its 59.1 mA enter on its centre line, about 3 mA a
  row, and the nearest M7 strap (10.8 um pitch) stood 3.6 um away along the M6 pin.
- The M8 and M9 mesh had one strap of each net every 25 um (1.6 um wide, 0.401 ohm a square),
  6.3 ohm a square for each net and direction, and each pad fed only one strap.
- The tables (6.0 mA each) hung on one or two M5 straps whose stacks to M8 lay up to 12 um away.
  A row of cells beside a staging SRAM had no M5 strap over its rails and drew its current along
  35 um of M1 and M2 (5.7% at place11670).

The old grid also broke the kit's deck, which sign-off saw as M5.W.2 (M5 straps of 0.504 um) and
M6.W.2 (the 1.6 um tall M6 landings of the M5 to M8 stacks). The shift workload's figure counted
each slice at its functional power (see below).

Budget and grid
===============

The specification (section Power grid and IR drop, Current budget) now splits the top's 1.6% by
part along the worst path, from the bumps to the pins of slice 3, and gives the grid layer by
layer. flow/pdn.tcl builds it from queries of the floorplan: the slices and SRAMs by master and
the bumps from the die. In short:

- M8 and M9 straps of 1.6 um with a VDD and VSS pair every 5.4 um over the whole core, 1.35 ohm a
  square for each net; every pad now feeds the three or four M9 straps of its net under it (850
  feed points in place of 241), and M9 has a pair either side of the slices' centre line.
- Over each slice, M7 straps every 5.4 um with a VDD and VSS pair on its centre line.
- Over the staging SRAMs and tables, M5 straps of 0.408 um every 2.4 um, with a pair on each
  macro's centre line, and stacks of four cut rows to M8 (0.27 um landings on M6). Macro grids
  have a halo of 1 um, so the core's M5 straps reach the first row beside each macro.
- V6 and V7 arrays at a cut pitch of 0.078 um, V8 at 0.114 um, as the kit traps advise.

Channel repair failed (PDN-0179) unless a VDD strap on M8 crosses the 3 um strip between the
north staging SRAM and the core edge, so the core's M8 pattern has an offset of 2.2 um.

A first version put each slice's own M8 straps on its pin rows, 1.16 um from the rows of both
nets. It gave 1.35% and 1.33% in the functional workload, but cut the core's M8 east of the slices
off from the rest: the result column's VSS strap on M9, which no pad covers, then hung on M9 alone,
and the shift workload read 2.24% on VSS there. The committed grid has one M8 for the whole core.

Evaluation without routing
==========================

scripts/ir_estimate.tcl runs OpenROAD's analyze_power_grid as sign-off sets it up: the kit's
resistances (M7's 0.401 ohm a square for M8 and M9 too), every instance at the power of a
sign-off power report plus the workload's macro powers, each slice at its own run's power, and the
feed points of signoff/mayapple.bumps.toml turned into pins. On top-g's final database it gives
sign-off's figures to the digit::

   ir_estimate: 228.88 mW on 659549 instances, 659545 of 659549 report rows matched
   ir_estimate: VDD tables   7.570% 53.0 mV at u_ingress0.u_table.u_macro (5.8000, 386.6400)
   ir_estimate: VSS tables   6.289% 44.0 mV at u_ingress3.u_table.u_macro (5.8000, 20.4960)

The new grid was then built with flow/pdn.tcl on a copy of top-g's final database with its
special nets removed, so that every routed cell keeps its sign-off power, and the feed points
came from scripts/bump_sources.tcl on that grid. They are the same as those from the grid stage of
this branch's own flow (make signoff/mayapple.bumps.toml). The shift workload takes the powers of
sign-off's shift run on top-g and each slice at 0.857 mW::

   ir_estimate: VDD slices   1.393% 9.8 mV at u_slice3 (147.8820, 56.1120)
   ir_estimate: VSS slices   1.315% 9.2 mV at u_slice1 (147.8820, 299.7600)
   ir_estimate: 41.53 mW on 659549 instances, 659545 of 659549 report rows matched
   ir_estimate: VSS cells    0.925% 6.5 mV at u_ingress1.cell2669 (70.4970, 254.3400)

.. list-table::
   :header-rows: 1

   * - Worst drop, VDD / VSS
     - top-g's grid (sign-off)
     - new grid on top-g's cells (estimate)
   * - functional, slices
     - 6.75% / 5.98%
     - 1.39% / 1.32%
   * - functional, tables
     - 7.57% / 6.29%
     - 1.00% / 0.99%
   * - functional, staging SRAMs
     - 2.31% / 1.97%
     - 0.26% / 0.26%
   * - functional, standard cells
     - 5.73% / 3.68%
     - 1.15% / 0.90%
   * - functional, worst, against 1.6%
     - 7.57% / 6.29%
     - 1.39% / 1.32%
   * - shift, worst, against 1.6%
     - 6.75% / 5.98%, slices at 41.36 mW
     - 0.83% / 0.93%, slices at 0.857 mW

The estimate equals sign-off's solver on the same database and powers, so its error on a new
layout is that of the powers and the cells, which will move. It rests on sign-off's model, in
which a slice's current enters on its centre line, and on the macro powers of section Memories.

The shift workload
==================

The top's shift run counted each slice at the 41.36 mW of the slice's functional run, because a
hardened block's power defaults to its own main run's. The Makefile's step signoff-top-shift now
writes power.macro_mw of mayapple_slice with scripts/macro_power.py from the slice's shift run
(build/signoff/mayapple_slice-shift/report.json) and passes the file as slice_power; without it
the configuration includes signoff/workload/none.toml, which sets nothing. The step waits for the
slice's shift run. On slice-f::

   mayapple_slice: 0.8570 mW from build/signoff/mayapple_slice-shift/report.json

The generator stops on a missing report, on a report whose power check did not pass and on one
without power_mw (each tried once). `signoff validate` reads the configuration, and `signoff run
--only lock` read it with the generated file and without it.

Flow through placement
======================

`make place LEVEL=mayapple THREADS=2 -o build/mayapple_slice/views/mayapple_slice.lef` ran on
5d249b2 with top-g's synthesis and floorplan and the slice's views copied into this branch's build
folder, two threads beside the sign-off run below. The -o keeps make from rebuilding the slice,
whose stages all depend on flow/pdn.tcl. The grid stage took 180 s with no warning but twelve
PDN-0195 (the M4 to M5 vias on the top VDD pin of each table, under its three VDD straps), and
detailed placement passed check_placement. The global route estimate after placement, against
top-g's:

.. list-table::
   :header-rows: 1

   * - Layer
     - top-g, resource / overflow
     - this branch, resource / overflow
   * - M5
     - 1,051,162 / 49
     - 1,002,354 / 0
   * - M6
     - 865,829 / 398
     - 865,456 / 189
   * - M7
     - 1,993,435 / 50
     - 1,860,475 / 4
   * - total
     - 7,009,429 / 536
     - 6,827,178 / 199

The grid costs 5% of the M5 and 7% of the M7 resources. scripts/grid_check.tcl counts the M6
tracks that the grid takes over each staging SRAM. It passes on this grid stage, and it fails on a
copy to which an M6 strap over half of one staging SRAM was added::

   grid_check: pass u_ingress1.u_buffer.u_staging.u_macro: the grid takes 198 of the 1312 M6 tracks (15.1%)
   grid_check: all passed

   grid_check: fail u_ingress0.u_buffer.u_staging.u_macro: the grid takes 755 of the 1313 M6 tracks (57.5%), more than 25%
   Error: grid_check.tcl, 106 grid_check: 1 failures

A first version of the script also measured the deck's widths and the cut spacing between the
grid's via arrays. Those parts were taken out, because they repeat rules of the deck that sign-off
runs.

`make signoff/mayapple.bumps.toml` on this grid stage gives the committed feed points unchanged.
`make ci-flow` passes (ci-flow: all checks passed). The slice's part of flow/pdn.tcl is as on
main: the slice's grid stage ran again on 5d249b2 and wrote a database equal to the one before,
so make kept its scan and placement stages.

Sign-off on the new grid
========================

`signoff run signoff/mayapple.toml --only power,ir -j 2 --out build/signoff-ir` ran on the grid of
5d249b2 built on a copy of top-g's final database (special nets removed, as above), so its
routed cells are top-g's and its signal wires do not respect the new grid. The drop is therefore
an estimate of the new grid's, with top-g's cells::

   PASS  power        3 of 3 items passed, 679 s
   pass drop/VDD: 1.393 % (at most 1.6), 9.75 mV at u_slice3 (147.882, 56.112)
   pass drop/VSS: 1.3156 % (at most 1.6), 9.21 mV at u_slice1 (147.882, 299.76)
   fail pending/*: nothing fails under the pending row mayapple:ir: remove the row

It equals the solver's estimate above. The row mayapple:ir is removed from signoff/pending. The
shift-workload step was not run, since it needs the slice's shift run and a routed top with this
grid.

Not run
=======

- No layout with the new grid was routed, so routing, DRC and LVS of the grid are not known.
  grid_check covers only the staging M6 tracks; the deck's rules are left to sign-off's DRC.
- The top's timing after placement was not compared with top-g's.
- The figures rest on top-g's cells and powers. A new layout moves them.
- The grid follows sign-off's solver, which puts a macro's current at the centres of its pin
  shapes. The slices' centre line, where that model puts 72% of the block's current, sets the
  mesh.
- The M8 offset (2.2 um) suits this floorplan's strip above the north staging SRAM; a new
  floorplan can need another for channel repair.
- Every stage of both levels runs again at the next `make`, since flow/pdn.tcl is an input of
  both grid stages.
