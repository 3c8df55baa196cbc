=================
Eighteenth pass
=================

`make signoff` on a clean checkout of 098dbe2 stopped in the top's repair stage: the mode check
after its passes exited with 1, so build/mayapple/6_repair.odb was not written, and every step
that needs the top's GDS (the top's two sign-off runs, its scan shift simulation, the four-state
simulation and the own checks) was not run. The mode-check lines of that run, which name the
figure that got worse, were not available here.

The build folder was empty at the start of this pass. The slice was built again from committed
files (slice-o), and a top (top-s) was laid out to its repair stage on the slice's repair-stage
views, which are written about three hours before its final views.

Hold cells against func setup at SS
===================================

Top-s ran floorplan to repair stage with the flow of 098dbe2, every stage on views written from
slice-o's repair stage (`SLICE_VIEW_STAGE=6_repair`). Its mode check passed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func SS
     - -22.9
     - -22.9
     - -134.1
     - -46.4
   * - func FF
     - +82.9
     - +82.5
     - -86.0
     - -22.7
   * - shift SS
     - +875.9
     - +874.8
     - -138.4
     - -32.1
   * - shift FF
     - +997.3
     - +997.3
     - -108.7
     - -22.7
   * - capture SS
     - +565.7
     - +564.8
     - -134.1
     - -46.4
   * - capture FF
     - +647.7
     - +647.3
     - -86.0
     - -22.7

The worst func path at SS was the same before and after, but the stage took func TNS at SS from
-224.5 to -278.1 ps. A session at SS alone on the stage's database found four hold cells of the
functional hold pass (both corners, 5 ps of setup room) on paths that miss func setup at SS. The
worst carries three HB4xp67 into a write data pin of ingress 2's staging SRAM:

::

   u_ingress2.u_buffer.u_staging.u_macro/wd_in[169] (fakeram7_256x256) 1959.29 1978.95  -19.66 (VIOLATED)
    57.7 1495.1 v u_ingress2.u_buffer.cell27500/Y (OA222x2_ASAP7_75t_L)
   113.6 1608.8 v hold36050/Y (HB4xp67_ASAP7_75t_R)
    37.4 1646.3 ^ u_ingress2.u_buffer.cell27508/Y (NAND2x1_ASAP7_75t_L)
    92.0 1738.6 ^ hold36051/Y (HB4xp67_ASAP7_75t_R)
    39.2 1777.8 ^ place20276/Y (BUFx2_ASAP7_75t_L)
   187.1 1969.5 ^ hold36052/Y (HB4xp67_ASAP7_75t_R)

The other three stood on wd_in[153] (-17.9 ps), wd_in[164] (-11.9 ps) and wd_in[155] (-1.4 ps, one
HB4xp67 of 207.0 ps) of the same SRAM, all from u_ingress2.u_buffer.second_staging_reg. The stage's
passes judge setup on their own estimate as they insert, and the AXI pass loads the fast corner
alone. The mode check stops the stage when func setup at SS is negative after the passes and more
than 5 ps below its figure before them, so one such cell on a path within a few picoseconds of the
worst is enough to stop it. Which figure stopped the clean run was not read.

The top's repair stage now ends its passes with flow/repair_setup_room.tcl, after the AXI hold
pass and before the reports. It loads SS alone with the func constraints and takes out the
stage's hold cells, worst first, until none stands on a path with negative func setup slack. A
cell on a dont_touch net is kept and named. Its endpoint keeps its hold miss for the global route
stage's repair and the ECO stage's delay pass, which read setup at SS before they add delay. The
slice's stage is unchanged.

On top-s's repair database, in a scratch folder:

::

   before: 9740 hold cells, func setup at SS -22.9 ps
   round 1: hold36050 (HB4xp67_ASAP7_75t_R) at -19.7 ps removed
   round 1: hold36294 (HB4xp67_ASAP7_75t_R) at -17.9 ps removed
   round 1: hold36130 (HB4xp67_ASAP7_75t_R) at -11.9 ps removed
   round 1: hold39442 (HB4xp67_ASAP7_75t_R) at -1.4 ps removed
   after: 4 hold cells removed, 0 kept, func setup at SS -22.9 ps

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics, one corner a session)
     - After the repair stage of 098dbe2
     - After the new pass
   * - func setup at SS, WNS and TNS
     - -22.9 ps, -278.1 ps
     - -22.9 ps, -227.3 ps
   * - func hold at FF, WNS and TNS
     - -22.7 ps, -774.3 ps
     - -22.7 ps, -782.5 ps

On top-s's clock tree database, which holds no hold cell, the pass stops with an error ("no hold
cell found"), as it must.

Slice-o
=======

`make gds LEVEL=mayapple_slice` from an empty build folder, at eight threads, with the slice's
stages as in e8293e6, gave slice-n's figures at every stage read: setup -45.0 ps placed and -82.5
ps after the repair stage (TNS -3,081.4 ps), hold +11.1 ps at SS and +8.2 ps at FF, -36.8 ps and
68 gcells over capacity at global route, 0 violations after the detailed route (5,562 s, beside
top-s's stages), and the ECO stage's delay pass picked the same eleven endpoints and stopped its
route on the same pin (u_tracker.fields_flat[1983]_reg/SE, DRT-1231). Its reroute from the guides
ended with 0 violations (7,119 s, beside CI and top-s's stages), and the stage's last setup and hold
passes were running when this pass closed, so the slice's final views, and a top on them, were not
made.

Not run in this pass
====================

A top on the slice's final views, so that the figure which stopped the clean run is not known, and
the new pass has not run inside the stage; slice-o's ECO stage after its reroute; a clean `make signoff`
after the change; everything of the top after its repair stage; the top's sign-off, shift workload,
scan shift simulation, flat timing, stagger, chain map and hand-off.
