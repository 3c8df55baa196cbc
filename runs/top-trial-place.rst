===========================
Top placement, first trial
===========================

top-a placed the top level with four copies of the slice read from an abstract and a Liberty view
of an earlier slice placement (the same ports), the four staging SRAMs and four table SRAMs in the
west column, and the crossbar between the ingress column and the slice column (picture
mayapple_place.png). Setup is met at placement, and the worst paths are the AXI ready outputs,
whose budget is 40% of the AXI clock period::

   worst slack max 43.5
   tns max 0.0
   slack depth endpoints  start -> end (worst)
    43.5     3         1  u_control.core_ready_reg/QN -> axi_awready
   139.1    19       256  u_crossbar.g_stream[0].u_arbiter.admit_slice[1]_reg/QN -> u_ingress0.u_buffer.u_staging.u_macro/wd_in[207]

Each ingress unit was meant to stay in its quarter of the west column. The placer kept 66% to
100% of each unit's cells there::

   ingress 0: 7013 of 8029 cells in its quarter (87.3%)
   ingress 3: 5151 of 7861 cells in its quarter (65.5%)

The global route estimate gives an overflow of 1,330, all on M3, which carries the crossbar north
to south. The result output stages sit in the narrow strip east of the slices and in the channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-a
   * - WNS, TNS (ps)
     - +43.5, 0
   * - Instances
     - 62,663 (17,625 flops, 60 clock gates, 8,439 taps, 12 macros)
   * - Cell area
     - 10,219 um2 without the SRAMs and slices
   * - SLVT share
     - 0.0%
   * - Overflow (estimate)
     - 1,330 on M3

Not run: scan stitching, the clock tree, hold, routing and DRC. Timing into and out of the slices
rests on the slice's Liberty view, which is an estimate until the slice is routed.
