============
Eighth pass
============

The build folder was empty at the start of this pass, so both levels ran again from synthesis on
commit 69355de's RTL, with three flow changes.

Flow changes
============

- The clock tree stage moves the late clock gates of one depth together, by the buffer count
  that their lateness gives, and times the registers once a round instead of once a move. The
  slice's stage took 1,976 s against 5,886 s in slice-g, and ended at the same figures (-146.9 ps
  setup, -83.0 ps hold on placement parasitics, gated branches 344.2 to 421.3 ps against an
  ungated mean of 369.8 ps).
- The router's incremental mode ended with GRT-0229 (an edge usage of 65535) after the repair
  of the global route stage on slice-h, so the second route of that stage starts afresh.
- The slice's abstract is written from its power grid stage, with every slice routing layer
  blocked over its whole area, so that the top can be placed while the slice routes.

Runs
====

Run slice-h (`make global-route LEVEL=mayapple_slice THREADS=8`) reproduced slice-g's placement
(-93.5 ps, TNS -21,560.1 ps) and reached global route with no overflow on any layer, -38.7 ps of
setup (TNS -363.9 ps) and +0.7 ps of hold on global-route parasitics after the stage's repair,
in 1,061 s. Detailed routing was not started.

Run top-j (`make cts LEVEL=mayapple SLICE_VIEW_STAGE=6_cts`, slice views from slice-h's clock
tree, placement from views of slice-h's placement) placed at -80.1 ps, as top-i did. The
placement stage's global route overflowed by 1,233 (M4 767, M6 423) with the abstract that
blocks every slice layer, so the overflow at the slices' west edge is not the unrouted abstract
that runs/seventh-pass.rst took it for. Its cause is still open.

The clock tree stage legalized this time (1,704 s, 331 delay buffers from the tree builder
against 6,328 in top-i), but ended at -719.3 ps of setup and -347.5 ps of hold, with the
registers' clock latency 1,470.5 to 1,945.3 ps. The tree builder put 18 delay buffers on the
clock port's net ahead of the clock selects, the script then delayed the top's root by 17 more
to reach the latest slice (slice 3, whose clock pin is fed 160 um down the channel), and the
gated branches took 547 buffers in their first round. The top's tree must be built from the
slices' pins backward, with each select's feed balanced on its own, before it is run again.

What was not run
================

Detailed routing, the ECO stage, fill, GDS and sign-off at both levels on this RTL.
