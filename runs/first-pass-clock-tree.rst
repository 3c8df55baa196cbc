==========================
First pass, clock tree
==========================

The first full pass took the placed slice into clock tree synthesis with the tool's own
balancing (``clock_tree_synthesis -sink_clustering_enable -balance_levels``). The tree builder
puts the 58 clock gates on a tree of their own, clocked early by its estimate of each gated
branch, and pads the ungated branch to match. On the slice the padding overshot::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 12 delay buffers
   Clock clk
     292.3 source latency u_tracker.decide_entry[4]_reg/CLK ^
    -123.5 target latency _84495_/CLK ^
   ...
     203.8 setup skew

Ungated registers sat behind three padding buffers at about 300 ps at SS, and gated registers
between 127 and 240 ps. The port budgets count from the mean arrival, so every input register of
the slice missed hold by up to 74 ps, and the shift paths between gated and ungated neighbours
missed too (595 at SS and 1,655 at FF). Hold repair stopped at its buffer budget::

   [INFO RSZ-0032] Inserted 5627 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

with -47.9 ps of hold left. Leaving out ``-balance_levels`` gave the same tree, and
``-no_insertion_delay`` stopped with EST-0104.

Fix
===

Three changes went into the next run.

- The padding buffers are removed after the tree, and each gated branch whose mean arrival is
  early gets buffers between its gate and its tree (none were needed on the slice).
- Scan chains visit one clock domain after another inside their strip, so that shift paths cross
  between domains about 20 to 50 times per chain instead of at random.
- The top repairs hold in a session with the fast corner alone (below).

.. list-table::
   :header-rows: 1

   * - Slice, after the clock tree
     - stock balancing
     - padding removed
   * - Register arrivals at SS
     - 127 to 301 ps
     - 210.6 to 262.9 ps (mean of ungated 220.7 ps)
   * - Setup and hold before repair
     - -45.7 ps, -74.1 ps
     - -67.6 ps, -88.3 ps
   * - Hold endpoints before repair
     - 5,628
     - 2,126
   * - After repair
     - stopped at the buffer budget, -47.9 ps hold
     - +0.8 ps setup, +6.3 ps hold, 3,460 hold buffers

The domain-by-domain chains cost wire: the placement's global-route estimate rose from 938 to
2,508 overflow (demand 802,270 to 879,184).

The top
=======

The first top trial read slice views written from the placed slice, whose clock pin carried the
whole unbuffered tree (2,889 fF). The top's tree then drove it through 12 ns, and placement had
cloned a clock select. Views written from the slice's clock tree have a 14.5 fF clock pin.

On the next trial the top's ungated registers arrived at 536 ps at SS, the AXI gate's branch and
two result-stage branches were 40 to 65 ps later, and the slice clock pins reached 259 to 436 ps.
With both corners loaded the AXI clock, generated behind its gate, took the slow latency up to the
gate at the fast corner as well (682 ps), and hold repair chased misses of 360 ps on AXI paths
until it stopped at 6,510 buffers. With the fast corner alone the same database showed the AXI
registers 127 ps after the core registers, a real imbalance.

The top's balancing therefore moves late gated branches to the root net, delays the root until its
registers are as late as the latest slice's registers (pin arrival plus the slice's own mean
arrival of 236.6 ps at SS), brings early branches and slice pins up to that, and repairs hold in
a fast-corner session of its own.

Top-b, the run with that balancing, ended the clock tree stage as follows (SS for setup and FF
alone for hold, placement parasitics)::

   root core_clk at 549.5 ps, latest slice at 680.6 ps, 7 buffers added
   root core_clk at 630.7 ps, latest slice at 680.6 ps, 4 buffers added
   clock balance round 0: ungated mean 685.4 ps, registers 550.5 to 767.8 ps, 19 buffers added
   u_slice1/clk: pin at 254.1 ps, target 448.8 ps, 10 buffers added
   worst slack max -199.7
   worst slack min -153.6
   tns min -72703.7
   [INFO RSZ-0032] Inserted 6496 hold buffers.
   hold repair stopped: RSZ-0060

The 6,496 hold buffers take 4.35% of the top's cell area (final-shares on the clock-tree
database); repair stopped at its limit of 10% of the instances, not at the area target.

Two faults of the top's clock structure remain, and both are for the next run.

- Placement repair had cloned the core clock's select (``clonenet_1_core_clk``), so part of the
  top hung on a second root that the root delay did not reach. Three result-stage gates moved to
  that root were then early. Placement now keeps the selects and the delay chain untouched
  (commit e178a68).
- The AXI registers sit behind two gates, the AXI clock gate and a gate that synthesis put on
  their enable. Balancing treats each gate's branch alone, so it delayed the AXI clock gate for
  the registers directly below it and made those below the inner gate later still. At FF the AXI
  registers then arrived 154 ps after the core registers, and the scan inputs and slice outputs
  that they capture missed hold by up to 154 ps. Nested gates need to be balanced from the root
  downward.

The worst setup paths are the AXI ready outputs (``u_control.core_ready_reg/QN -> axi_awready``,
-199.7 ps) and three result_ready inputs into the gates of the result stages (-97 to -150 ps).
They have not been analysed yet.

Slice global route
==================

Global routing of slice-c did not converge. Under congestion the router drops the clock tree's
non-default rule from one net at a time and starts its extra rounds again::

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__45333_
   [INFO GRT-0102] Start extra iteration 1/50

With 122 such nets this went on for over an hour. The flow now takes the rule off every net before
routing and allows the remaining congestion (commit 007f957), which gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              312528        182762           58.48%             3 /  0 / 565
   M4              412712        232137           56.25%             6 /  1 / 3300
   M6              271649        119685           44.06%             3 /  0 / 371
   Total          1944337        940955           48.39%            14 /  7 / 4513

Of the 4,444 units of overflow in the congestion report, 95% are horizontal and nearly all lie in
the band from x = 50 to 100 um, around the two columns of partial-sum SRAMs. Each SRAM blocks M1
to M3 over its 8.4 x 33.6 um and takes its 210 signal pins on M4 at its west edge, so the lanes'
wires to the SRAMs and the west-to-east wires past them meet in that band. On global-route
parasitics, before repair, setup was -139.7 ps (TNS -64,763 ps) and hold -65.0 ps, against +0.8
and +6.3 ps after the clock tree on placement estimates.

The next slice floorplan needs the SRAMs out of the middle of the west-to-east flow, for example
in one column against the east side of the lanes with a wider halo, or a lower placement density
around them. Detailed routing was started on this database but did not finish in the session.
