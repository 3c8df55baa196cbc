=============================
Mayapple-NRE test document
=============================

Mayapple-NRE has full scan. Every flop but the four reset synchronizer flops is a scan flop
(SDFHx1), and the flops are stitched into 40 chains in five shift groups: group g0 is the top
level and group g1 + k is slice k. In shift, each group is clocked by scan_clk through its own tap
of a delay chain, so that the five groups shift at different times. In capture, every group is
clocked by clk with no delay. The ports and modes are defined in *Mayapple-NRE interface*, section
Test protocol, and the stagger rules in *Mayapple-NRE specification*, section Stagger.

The figures below are taken from the routed layouts slice-f and top-g (*Runs*), and each names
the run that gave it.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clock at the ports
     - Group clocks
   * - func
     - 0
     - 0
     - clk at 1.176 ns
     - clk
   * - shift
     - 1
     - 1
     - scan_clk at 4.0 ns, clk held low
     - scan_clk through tap g of the delay chain
   * - capture
     - 1
     - 0 or 1
     - clk at 4.0 ns, scan_clk held low
     - clk, not staggered

While test_mode is 1 the SRAM wrappers hold their outputs at zero and block writes, so the 24
macros are neither loaded nor observed by scan. In capture, axi_clk_en is held high in every
second cycle of clk, so that axi_clk runs at 8.0 ns and the AXI registers capture on every second
clk edge.


Shift
=====

A chain shifts one bit for each rising edge of scan_clk. The longest chain holds 1,937 registers
(*Mayapple-NRE specification*, section Chains), so a full load or unload takes 1,937 cycles,
7.7 us at 4.0 ns.

Each group's clock is scan_clk delayed by its tap and its own clock tree. A tester drives the
scan_in bits of group g and strobes its scan_out bits (column Bits) against the clock of group g,
not against scan_clk at the port. The shift constraints give every scan port 40% of the period
(1.6 ns) outside, counted from a reference clock arrival of its group: the register nearest the
mean arrival for g0, and the slice's clock pin for g1 to g4. The table gives these arrivals after
the scan_clk edge at the port, early and late, from the standalone shift constraints of ``make
handoff`` on top-g (*Hand-off of slice-f and top-g*).

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 13 13 13 13

   * - Group
     - Bits
     - Counted from
     - SS early (ps)
     - SS late (ps)
     - FF early (ps)
     - FF late (ps)
   * - g0
     - [15:0]
     - register nearest the mean
     - 642.1
     - 736.6
     - 407.5
     - 464.7
   * - g1
     - [21:16]
     - u_slice0/clk
     - 1,093.0
     - 1,280.4
     - 501.3
     - 582.9
   * - g2
     - [27:22]
     - u_slice1/clk
     - 1,898.9
     - 2,233.8
     - 896.9
     - 1,045.1
   * - g3
     - [33:28]
     - u_slice2/clk
     - 2,586.0
     - 3,059.7
     - 1,250.1
     - 1,461.9
   * - g4
     - [39:34]
     - u_slice3/clk
     - 3,385.8
     - 4,009.1
     - 1,671.3
     - 1,953.2

After a scan_clk edge, the scan_in bits of a group may change from the early arrival and must be
stable 1.6 ns after the late one. Its scan_out bits are valid from 2.4 ns after the late arrival
until the early arrival after the next edge. For g4 at SS, for example, scan_in changes between
3.39 and 5.61 ns after an edge and is therefore taken at the group's edge of the next cycle.

SDFHx1 has only an inverting output, so every register inverts the bit that it passes on, and a
chain's scan_out shows the bit that entered at scan_in inverted when the chain has an odd number
of inversions (column Inverted in section Chains). A register holds the bit that entered at
scan_in inverted once for each register and inverter ahead of it on the chain.


Capture
=======

In capture, every clock select passes clk, and the delay chain is not in the path. The five groups
therefore capture on the same edge of clk, each with its own tree latency, and capture is not
staggered. Capture pulses are given at 4.0 ns. scan_en may be 0 for the whole
capture or change between pulses within the protocol below.


Changing modes
==============

scan_en and test_mode change only while scan_clk and clk are both held low at the ports, for the
windows given in *Mayapple-NRE interface*, section Test protocol. The window before a change is
one shift period plus t\ :sub:`L`, the latest clock arrival of any group at SS in shift, which
lets the last staggered pulse of a shift pass. t\ :sub:`L` is 4,281.9 ps, at the partial-sum
SRAMs of slice 3 (g4), from the stagger script on top-g, so on that layout both clocks must be low
for at least 8.3 ns before a change. The specification's estimate of about 7.5 ns does not hold.
The clock selects switch on test_mode AND scan_en, so both windows are needed around every change
of either.

The window after a change covers the settling of both ports before the first capture edge and of
the clock selects before the first shift edge. The capture constraints of both levels time it,
with the 1.6 ns input delay of the interface, against the next clk edge. The last top that sign-off
judged (top-g) missed capture setup from scan_en by 2,993.7 ps at SS, so the window is shown to
hold only once a layout passes capture setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Loads
     - Check in capture
   * - Scan flops and clock gates (scan_en)
     - Setup of SE
   * - SRAM wrappers, staging, table and partial-sum (test_mode)
     - At the top, setup of the macros' enables and of the registers behind the read masks. In the
       slice, a maximum delay of 2.4 ns from the pin, with no hold check
   * - Clock selects (both)
     - Data check from clk's rising edge at each select's AO22 (B1) to the gates that drive its
       A2 and B2, moved to the next edge by a multicycle of 1

The selects are held to clk alone. The first shift edge is not checked on its own: tap 0 is the
scan_clk pin itself, so g0's select can see scan_clk before clk reaches B1, and only the window's
1.6 ns of spare time covers that difference. The top's own sign-off sees each
slice through its timing view, which is written in func with both ports constant, so the top's
wire to a slice's pin is timed only by the flat timing check in capture. The slice's own capture
constraints time scan_en from its pin with the same 1.6 ns budget. They bound test_mode instead as
a static input, at 2.4 ns from the pin to every load (the 4.0 ns window less the 1.6 ns of the
top), and check no hold from it, since it changes only inside the window before a change, which
sign-off does not accept for a port timed against a clock. The window before a change is in no
constraints, and the stagger script measures t\ :sub:`L` instead. The protocol monitor of the
scan shift bench fails on a clock edge less than 4.0 ns after a change.

``make mode-ports LEVEL=...`` shows on a netlist, by default the synthesized one, that every load
of test_mode and scan_en lies on a path that the capture constraints time, with the worst slack of
each kind of load. ``make mode-ports-mutants`` must fail it with test_mode held by case analysis,
and at the top without the data checks at the selects.


Group clock offsets
===================

The arrival of each group's clock at its registers, measured from the scan_clk port, is given by
the stagger script on top-g in ``make signoff`` on commit 193d936 (the fifth pass gave the same
figures). Arrivals are the earliest and latest over the group's registers and macros, with the
shift constraints' 5% derate. The delay chain still has the planned ten HB4xp67 cells a tap, and
every figure here will change when the taps are set again.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers and macros
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - g0 (top)
     - 17,553
     - 611.1
     - 845.1
     - 384.5
     - 555.0
   * - g1 (slice 0)
     - 9,501
     - 1,247.2
     - 1,588.6
     - 596.4
     - 794.8
   * - g2 (slice 1)
     - 9,501
     - 1,998.5
     - 2,484.8
     - 971.1
     - 1,234.8
   * - g3 (slice 2)
     - 9,501
     - 2,740.5
     - 3,368.3
     - 1,345.4
     - 1,674.1
   * - g4 (slice 3)
     - 9,501
     - 3,510.2
     - 4,281.9
     - 1,723.2
     - 2,116.3

The offset between two groups is the earliest arrival of the later group less the latest arrival
of the earlier one. The specification asks for at least 300 ps at SS and at FF, and for g4 to end
at least 300 ps before the next edge of g0 at SS.

.. list-table::
   :header-rows: 1

   * - Groups
     - Offset at SS (ps)
     - Offset at FF (ps)
   * - g0 to g1
     - 402.1
     - 41.4, missed
   * - g1 to g2
     - 409.9
     - 176.3, missed
   * - g2 to g3
     - 255.7, missed
     - 110.6, missed
   * - g3 to g4
     - 141.9, missed
     - 49.1, missed
   * - g4 to the next g0 edge
     - 329.2
     - 2,268.2

The groups therefore shift closer together than planned, down to 41.4 ps apart at FF, and their
current peaks overlap. The stagger is an open item (signoff/pending, row stagger).


Chains
======

Group g0 has 16 chains and each slice 6, numbered by their scan ports, and no chain crosses a
group boundary. A slice's chain j is its own chain j, reached through the top's bit 16 + 6k + j
of scan_in and scan_out. The split and the rule for balance across the groups are given in
*Mayapple-NRE specification*, section Chains.

The table below is generated by doc/chain_map.tcl (``make chain-map``), which traces every chain
from its scan input through the scan inputs of the registers, and through buffers, inverters and
the slices, to its scan output in the final databases. It fails on a chain that breaks, branches,
loops, leaves its group or ends on another port, on a scan flop that is on no chain, and on
chains of one group that differ by more than one register, and it gives the longest chain against
the balanced length. The table was generated on slice-f and top-g, which were stitched with eight
chains in every group, and no layout with the present split has been mapped yet. On those layouts
the map found the chains balanced to one register in every group (g0 2,192 to 2,193, each slice
1,187 to 1,188), and every flop on a chain but four.

.. include:: chain_map.rst

The four registers off the chains are the first two stages of the core and AXI reset
synchronizers. They have an asynchronous reset, which no ASAP7 scan flop has, so they stay plain
flops. Their outputs reach the logic only through two further flops that are on the chains
(*Mayapple-NRE specification*, section Resets), so scan sees every reset path from there on. The
clock gates (60 at the top, 58 in each slice) are not registers and take scan_en as their test
enable. The SRAM macros are outside scan (section Modes).

Before it simulates, the scan shift check traces each netlist and fails when a scan flop's SE is
driven otherwise than by scan_en through buffers and inverters of even count, or when the net of a
scan input (scan_in at either level, and a slice's scan_out at the top) reaches anything but
buffers, inverters, scan inputs and scan_out. The top's functional constraints rest on both, since
they time no setup from scan_in or to scan_out (*Mayapple-NRE specification*, section Test
protocol). ``make scan-shift-mutants`` breaks a copy of the netlist three ways (two scan inputs
swapped, one SE tied low, one gate's input taken from scan_in[0]) and fails unless the check
catches each.


Bench
=====

The bench (tb/mayapple_tb.sv) drives the top level's RTL under Verilator with clk at 1.176 ns. It
checks every result line against its own FP32 reference, whose arithmetic is first checked against
the model's vectors in tests/cases, and it reads the drop counters, STATUS and OPEN_LINES after
each case. A run is one set of plusargs and passes when BENCH PASS is the last line it prints.
``make bench`` runs all fifteen runs below. Sign-off runs the first twelve from design.json and the
back-to-back and small-lines runs as an extra bench. Measured figures are printed as FIGURE lines.
Inputs change at a falling edge of clk and never between edges, because sign-off runs the same
bench on the synthesized and final netlists, and Verilator did not carry a contribution's valid,
driven between edges, through the flat final netlist to its input register before the next rising
edge.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Checks
   * - +test=workload
     - Four-member lines on every slice, one format at a time, with ``fp32_line_cycles`` 2.0 and
       ``bf16_line_cycles`` 4.0 (*Mayapple-NRE specification*, section Throughput)
   * - +test=latency
     - ``latency_cycles`` at most 18, and each line at its derived latency (below), with the
       worst-order and simultaneous figures reported
   * - +test=order
     - Every arrival order of four members, all members in one cycle, parked members of several
       slices on one stream, results held back until the output stage is full, and more
       one-member lines than result places while a slice's results are held (below)
   * - +test=forward
     - Members of one line at fixed spacings, alone and among lines of the same slice
   * - +test=resets
     - Each reset alone in mid-traffic, with an access in the first cycle after it, and a drop of
       every cause counted before the core reset
   * - +test=table
     - Table rewrites while lines are open, and a read and write of one word at one edge
   * - +test=breach
     - Every drop cause, flush and free swept a cycle at a time, and the FREE against late
       requests (below)
   * - +test=axi
     - The register map
   * - +test=vectors
     - The model's vectors as lines
   * - +test=random +seed=1 and +seed=2
     - Random traffic under the contract, with back-pressure on the results, withdrawn beats and
       table reads
   * - +test=shift
     - The shift workload into all chains, then lines after core reset
   * - +test=back_to_back +format=fp32 and +format=bf16
     - Members 2 to 6 cycles apart, transfer spacing 2.0 cycles in FP32 and 4.0 in BF16, flushes
       in back-to-back runs and around lapses, and full buffers
   * - +test=small_lines
     - The line rate of one slice for lines of one or two members (below)

The small-lines run sends 160 lines to one slice in each of three phases, with lines of one FP32
member, of two FP32 members and of one BF16 member. Line i goes to entry i mod 32 on stream i mod
4, and its second member, if any, on stream (i + 1) mod 4. Every line is queued at once, except
that it waits for the result of the previous line on its entry. The slice needs at most one
contribution from a stream every eight cycles, so only ready holds the streams back. Over the
steady part of a phase, from the first quarter of its results to the last eighth, the run requires
at most 2.0 cycles a line for one-member FP32 lines, 4.0 for two-member FP32 lines and 4.0 for
one-member BF16 lines, which is the slice's rate of one FP32 contribution every two cycles and one
BF16 contribution every four. The window may span one cycle more than the limit times its lines,
which allows for its ends. The figures are ``small_lines_fp32_line_cycles``,
``small_lines_fp32_pair_line_cycles`` and ``small_lines_bf16_line_cycles``.

The latency run holds every line to the latency derived in *Mayapple-NRE specification*, section
Latency, with the grant in an issue cycle or one cycle late. A line whose earlier members were
added long before takes 15 or 16 cycles in FP32 and 17 or 18 in BF16. A four-member line sent in
falling port order takes 27 or 28 cycles in FP32 and 29 or 30 in BF16, because each of its three
releases is issued four cycles after the previous transfer to its entry. A release issued sooner
therefore fails the run as well as one issued later. The run then sends such an FP32 line four times
to every entry of every slice, with rank 0 on stream 0 or 1 and the waiting members four cycles
apart at either cycle parity, so that every entry holds a waiting member of every stream at both
parities against the issue cycles.

In the order run each slice in turn has its results held while twelve one-member FP32 lines to
twelve of its entries arrive, three on each stream. The slice must stop issuing last members once
its five result places are reserved, and every line must give its sum once the results are let
go. A last member issued without a free place overwrites a line that waits in the result queue,
which the run sees as a wrong sum, a beat pair of two lines or a line that never comes back.

A drop can be counted well after its last beat is accepted, because its request may wait in the
ingress for a request credit behind other traffic. Where the resets run checks its drops in
mid-traffic, and where the breach run sends one drop at a time, the drop counters are therefore
polled until they match, for at most 600 cycles after the streams have taken the beats, and the run
fails when a counter differs after that.

The breach run holds the FREE to the rules of *Mayapple-NRE interface*, section Where requests meet.
A contribution whose last beat is accepted at A + 1 or earlier is dropped with cause FLUSHED
wherever its request waits, one accepted at A + 2 or later is decided against the free entry, and a
FREE of an entry that is not FLUSHED changes nothing. A late request of the flushed line waits in
the slice's request queue behind a last member with no result space, or in its ingress for a request
credit long before the FREE. A member of the entry's next line whose last beat is accepted at A + 1
is dropped, and one accepted at A + 2 is decided against the free entry, on an idle slice and behind
a held last member. In a further case, the contribution of line L comes on its stream right behind
eight one-member BF16 contributions to other entries of its slice, so its request waits in the
ingress for a credit, and the FREE completes a few edges after L's last beat is accepted. The entry
is flushed while free, while a line is open on it, or with that line open and L its late member, and
each of these three variants must meet offsets of 1, 2 and 3 edges. L must be dropped with cause
FLUSHED and send no result, no line may stay open, and the entry's next line must open and give its
sum with no CONFLICT drop.

Two sweeps hold back the results of slice 1 until ingress 0 has no request credit for it, so that
the request of contribution L waits in ingress 0. In the first, L's last beat is accepted long
before A, and the results are let go at times that make L's request leave the wait queue at every
edge from A - 9 to A + 23. Credits come back with admissions, which keep the slice's issue parity,
so the request leaves at every second edge, and the sweep is repeated after a core reset that moves
the issue cycles against the AXI edges. L is the late member of the flushed line or a new line's
contribution, and it must be dropped with cause FLUSHED at every edge. In the second sweep, L's last
beat is accepted at every edge from A - 4 to A + 4 and the results are let go at A + 8. Against a
FLUSHED entry, L is a new line's contribution that must be dropped with cause FLUSHED up to A + 1
and must open its line and send its sum from A + 2. The FREE of an OPEN entry, with L the rank 1 of
its line, and the FREE of a FREE entry must change nothing, and the line must complete. After every
case no line may stay open, and the entry's next line must open with no CONFLICT drop. The second
sweep fails when it misses one of its last-beat edges. The run cannot see the edge at which L's
request leaves the wait queue, because it also runs on the top's flattened netlist. On the present
RTL a probe of ingress 0's wait queue, outside the bench, put that edge at every edge from A - 11
to A + 24 over the two halves of the first sweep, and found every L of both sweeps joining the
wait queue one edge after its last beat.

``make bench-misses`` runs the known misses, which are cases held out of ``make bench`` because the
RTL fails them, and fails once one of them passes. The list is empty.


Open items
==========

The stagger misses both of its rules at FF and one at SS (section Group clock offsets). Sign-off
finds hold misses on scan paths of up to 126.7 ps at SS in shift (from scan_in into the slices),
and flat timing 128.4 ps at SS and 100.8 ps at FF (top-g, ``make signoff`` on commit 193d936), so
shift at 4.0 ns is not yet safe on this layout (signoff/pending, rows mayapple:slack and
flat_timing). The scan shift simulation passed on the routed netlists of slice-f and top-g,
stitched with eight chains in every group, but it runs without delays.
