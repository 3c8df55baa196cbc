===============
Thirteenth pass
===============

This pass lays out the RTL after four changes: the slice's result queue holds five lines and the
slice five result credits, with the top's result stage holding five beats; a FREE of a FLUSHED
entry marks the requests that wait in an ingress for a request credit; the 40 scan chains are split
16 in the top's group and 6 in each slice; and test_mode is timed in capture. The build folder of
the earlier passes was lost with the machine, so both levels ran from synthesis. The slice
(slice-l) ran with `make final LEVEL=mayapple_slice` and `make gds`, eight threads, on the flow of
commit 8f40d98, and its sign-off with `signoff run signoff/mayapple_slice.toml -j 8 --record` on
the constraints of commit 913e962. The top (top-o) ran with make, seven threads, with the slice
views of slice-l's final database held as they were (`make -o` on the view files).

RTL and bench
=============

The bench's new small-lines run and the breach run's FREE cases failed on the RTL before the
change and pass after it (`make bench`, 15 runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - One-member FP32 lines, cycles a line
     - 4.970
     - 2.000
     - 2.0
   * - Two-member FP32 lines, cycles a line
     - 4.990
     - 3.980
     - 4.0
   * - One-member BF16 lines, cycles a line
     - 5.980
     - 4.000
     - 4.0
   * - Breach run
     - 50 errors (L's line sent, no FLUSHED drop)
     - pass
     - pass

Latency is unchanged (18 cycles uncontended, 30 in the worst order, 29 for members arriving
together). The resets run read its drop counters after a fixed 100 cycles and failed once the
deeper queue moved the random traffic, so it now waits for the counters with a bound of 600
cycles. Two mutant survivors of sign-off's mutant check got cases of their own (the order run
holds a slice's results behind twelve one-member lines, and the latency run holds every line of
falling port order to 27 or 28 cycles on every entry). Of the survivors left, one is equivalent at
the ports (the top's result output register loads while valid is low; proved by a Yosys induction
miter) and two change only the order of competing releases, which the documents do not fix.

After the top's first clock tree, result3_ready reached the clock gates of the result stage's
queue slots at -131.1 ps, since a slot's enable waited for the output register's pop. Each slot now
takes every arriving beat at the tail and only an enqueue moves the tail (commit 084a171), and the
slot gates left the worst paths.

Slice-l
=======

The slice keeps its frozen outline. Its cells and macros take 60.0% of the core at the floorplan
(54.0% with the frozen RTL's cells), 66% after placement and 70% after global route. Its six
chains hold 1,936 to 1,937 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - -22.5 (TNS -1,861.1)
     -
     - overflow 0 in the placement's global route
   * - clock tree, before its repair
     - -121.4
     - -69.8
     -
   * - repair stage, func at SS
     - -81.5
     - +12.2 at SS, +7.4 at FF
     - mode check passes
   * - global route, after its repair
     - +4.2
     - -6.5
     - overflow 63
   * - detailed route
     -
     -
     - 0 violations, 3,105 s
   * - ECO on the flow's extraction
     - +20.9 at SS
     - +16.4 at SS, -8.0 at FF
     - 116 cells in a slower flavour, one slew driver in SLVT

Two faults that the first sign-off run showed were mended in the ECO stage and the constraints:

* Seven pins on one net, a single-size scan flop's output, were over the slew limit after
  extraction (336 ps against 320). The ECO stage now gives the driver of such a net the SLVT
  flavour (commit bad633b), and none is left.
* test_mode into a partial-sum SRAM's write enable missed hold by 14.0 ps at FF in capture. It is
  held for the whole of capture, so the slice's capture constraints now bound it as a static input
  (2.4 ns to every load, no hold check, commit 913e962), and signoff/mayapple_slice.toml lists it
  as a static crossing in capture. Sign-off refuses a hold cut on a port that is timed against a
  clock, so a plain false path was not enough.

The first sign-off run on that layout (SIGNOFF FAIL, 25 checks passed) failed slack, ir and
crossings:

::

   fail hold/func/FF: -0.008049 ns (at least 0), u_result.beat_slot[1][208]_reg/QN to
     u_result.beat_slot[1][131]_reg/SI; 6 of 23625 endpoints miss, by 0.02208 ns in all
   fail drop/VSS: 0.823 % (at most 0.8), 5.76 mV at clkbuf_macro_0 (43.092, 27)
   fail unlisted/capture: 260 crossings with no [[crossing]] entry: test_mode (asynchronous) to
     u_accumulator.g_memory[3].u_ram.u_macro.wen_in (clk)

Six scan inputs between registers of one result slot missed hold at FF by up to 8.0 ps, in every
mode. The launching register's clock arrives at 184.9 ps and the capturing register's at 240.2 ps
at FF, with the scan input wired straight to the output. The global route's hold repair saw them
above its 10 ps margin. A second hold pass at global route on the scan inputs alone, at a 30 ps
margin, found 9,901 endpoints and had not finished its first iteration after 15 minutes, so it
was stopped and left out. The ECO stage's hold pass, with scan_en freed at the slice, tried the
capturing registers in RVT (-8.4 to -8.1 ps at the worst) but could not slow the launching ones,
whose outputs lack setup room. The ECO stage now puts a delay cell (HB1xp67) in front of each scan
input still under 5 ps at FF, beside its register, and routes the changed nets incrementally
(commit 1644fa8, run on slice-l's detailed route with `make gds -o
build/mayapple_slice/7_2_detail_route.odb`): nine scan inputs, 36 router violations after the
first iteration and 0 after the fourth, and the flow's FF report went from -8.0 to +5.1 ps.

The crossing is listed in signoff/mayapple_slice.toml as static in capture. The drop on VSS is
0.023 points over the slice's share, at the clock twin of a partial-sum SRAM in the south row, on
44.8 mW at TT (44.0 mW on slice-k2, which passed). No fix was tried in this pass; a change to the
grid reruns the slice from its power grid stage.

Sign-off of the layout with the delay cells (SIGNOFF FAIL, 26 checks passed): setup +20.9 ps at
SS, hold +16.4 ps at SS and +5.1 ps at FF in every mode, crossings 5 of 5 with the listing. ir
fails as before (0.823% on VSS), and slack failed only on its pending row, under which nothing
failed, so that row is removed. The run wrote runs/signoff.csv.

Its views (`make views`, one corner a session) read the SPEF extracted from the routed slice, so
the pending row on views without wire parasitics is removed. The shares on that layout: SLVT 8.1% of cells, hold buffers 2.89% of cell area (2,830 cells).
The scan shift simulation passes on its netlist (6 chains, 11,618 flops). On the shift workload (`signoff run
signoff/mayapple_slice.toml -D workload=shift --only power,ir`) the slice draws 31.8 mW and drops
0.289%, within its share; that run's ir check fails only on the pending row of the functional
workload's drop, under which nothing fails at the shift workload.

Top-o
=====

The top synthesized to 73,050 cells (size check passes, the slices not counted). With slice
views from the slice's clock tree its placement read -198.5 ps (TNS -111,577), because those views
carry the slice's latency while the top's clock is ideal at placement. With views of the routed
slice it placed at +0.2 ps and TNS 0, with 844 overflow in the placement's global route (M4 523,
M6 321, at most one track a gcell, in rows across the slice column).

After the clock tree and the rebuilt trunks (95 buffers out, 25 repeaters), the mean register
arrival at SS went from 955.1 to 780.5 ps and setup stood at -11.8 ps, on the AXI ready outputs
from the core-clock register u_control.core_ready_reg (-62.2 ps before the trunks) and on
result3_ready into the output register's gate of its result stage (-57.9 ps).

The repair stage stopped on its mode check:

::

   before func ss setup -11.8 -33.6 hold -168.5 -147930.7
   capture_setup_before capture ss setup 302.8 0.0 hold -168.5 -147101.5
   func_hold_before func ss setup -262.0 -803.7 hold -168.5 -147104.2
   after func ss setup -139.0 -3549.0 hold -102.9 -200.9

The pass sessions load both corners, and there the AXI clock's mixed latencies give func -262.0
ps at SS before any pass; the capture setup pass changed nothing that func sees. The loss from
-11.8 to -139.0 ps came from the functional hold pass, as runs/fourteenth-pass.rst traces. Global and detailed routing, views, sign-off, flat timing, stagger and the shift
workload were not run on this RTL.

Not run
=======

The four-state simulation on slice-l's netlist, the chain map, and everything at the top after
its repair stage.
