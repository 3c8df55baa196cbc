==========================
Mayapple-NRE specification
==========================

Mayapple-NRE is the floating-point reduction engine of a scale-up accelerator switch. It takes
contributions to 64-byte lines from the member ports of a group on four 256-bit streams, adds
them in ascending port order and sends each finished line once on one of four 256-bit result
streams, which the switch multicasts. The engine is built in ASAP7 at 850 MHz as one top level
(``mayapple``) and four placements of one hardened slice (``mayapple_slice``), with 24 SRAM
macros. The switch carries four engines.

The ports, stream protocols and registers are specified in *Mayapple-NRE interface*.


Function
========

A contribution is one line from one port, sent as two 32-byte beats on one stream. A beat holds
8 FP32 or 16 BF16 elements together with its source port, group and address. The top hashes the
line address to one of four slices and to one of 32 tracker entries in that slice. The entry
keeps one open line and adds its contributions in rank order, where the rank of a port is its
position among the group's members in ascending port number. A contribution that arrives before
its turn is parked in the staging SRAM of its stream and released when its rank is next. After
the last member has been added, the slice rounds a BF16 line and sends the line once on its own
result stream.

The group table holds, for each of 64 groups, the member mask, the format and an enable bit.
Software writes it over AXI4-Lite. Each stream has its own copy of the table, and all four copies
are written together.


Number formats
==============

FP32 addition is IEEE 754 binary32 with round to nearest even, with the fixed choices below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operands or result
     - Result
   * - Subnormal input
     - Read as zero of the same sign
   * - Magnitude below 2\ :sup:`-126`
     - Zero of the same sign
   * - x + (-x), x finite
     - +0
   * - (-0) + (-0)
     - -0
   * - Overflow
     - Infinity of the sign of the result
   * - inf + (-inf)
     - NaN
   * - inf + finite
     - inf
   * - NaN + any value
     - NaN
   * - Any NaN result
     - 0x7FC00000

A sum of two normal numbers whose magnitude falls below 2\ :sup:`-126` is exact, so the order of
the flush and the rounding does not matter.

BF16 elements are widened exactly to FP32 (``bf16 << 16``) and accumulated in FP32. A subnormal
BF16 element therefore becomes a subnormal FP32 value and is read as zero. At the end of the line
each FP32 sum is rounded once to BF16, with round to nearest even on the upper 16 bits. A NaN
becomes 0x7FC0, and a value that rounds beyond the largest BF16 number becomes infinity.

The sum of a line is formed elementwise in rank order, as (((c0 + c1) + c2) + c3) for four
members, where cr is the contribution of rank r. The rank of the source port is computed from
the group's member mask.

::

   rank = popcount(mask & ((1 << port) - 1))

The lanes always add. The contribution of rank 0 passes the adder with an addend of -0.0, which
leaves it unchanged except that a subnormal becomes zero of its sign and a NaN becomes 0x7FC00000.
Every later rank is added to the partial sum.

Element i of an FP32 beat is ``data[32*i +: 32]`` (i = 0 to 7), and element i of a BF16 beat is
``data[16*i +: 16]`` (i = 0 to 15). Beat 0 holds the first half of the line's elements and beat 1
the second half. Result beats use the same layout.


Line address and hash
=====================

The line address L is ``addr[39:6]`` of a beat (34 bits). The hash is published because the
switch relies on it to keep the traffic contract.

::

   h[6:0] = L[6:0] ^ L[13:7] ^ L[20:14] ^ L[27:21] ^ {1'b0, L[33:28]}
   slice  = h[1:0]
   entry  = h[6:2]

.. list-table::
   :header-rows: 1

   * - Beat 0 address
     - L
     - h
     - Slice
     - Entry
   * - 0x00_0000_0080
     - 0x2
     - 0x02
     - 2
     - 0
   * - 0x00_000F_C0C0
     - 0x3F03
     - 0x7D
     - 1
     - 31
   * - 0x23_4567_89C0
     - 0x8D15_9E27
     - 0x2D
     - 1
     - 11
   * - 0x80_0000_0000
     - 0x2_0000_0000
     - 0x20
     - 0
     - 8
   * - 0xFF_FFFF_FFC0
     - 0x3_FFFF_FFFF
     - 0x3F
     - 3
     - 15


Traffic contract
================

The engine relies on the switch to keep the rules below. Under them a staging slot holds at most
one contribution of a line, and no stream waits for the order of another.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Meaning
   * - One contribution per member
     - Each member of the group sends each line once.
   * - Distinct streams
     - The contributions to one line arrive on different streams, so a group has at most four
       members.
   * - One open line per entry
     - The switch starts a line only when no other open line maps to the same slice and entry. It
       learns that a line has closed from the result stream, and that a flushed entry is free from
       software.

A contribution that breaks the contract, that is malformed, or that comes from a port outside
the group or to a disabled group is dropped. It is discarded whole, the counter of its cause is
incremented and the sticky status bit of its cause is set. Nothing else changes, so one bad
contribution cannot stop a stream. The counters and status bits are described in
*Mayapple-NRE interface*, section Register map.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Cause
     - Condition
   * - 0
     - MALFORMED
     - The beats of the contribution are not paired correctly (checked in the ingress).
   * - 1
     - DISABLED
     - The entry is free and the forwarded table entry has enable = 0.
   * - 2
     - NOT_MEMBER
     - The port is not in the mask. The mask is the captured one for an open line and the forwarded
       table entry otherwise.
   * - 3
     - DUPLICATE
     - The line is open and the contribution's rank has already been added or is parked on some
       stream.
   * - 4
     - CONFLICT
     - The entry is open for a different line address or a different group.
   * - 5
     - SAME_STREAM
     - The open line already has a contribution, added or parked, from this stream.
   * - 6
     - FLUSHED
     - The entry is held closed after a flush.

The tracker applies the checks in the order 6, then 1 and 2 for a free entry, or 4, 2, 3 and 5
for an open entry. The first check that fails gives the cause. A line that can no longer finish
is cleared by a flush (section Tracker) or by core reset.


Tracker
=======

Each slice has 32 entries. An entry is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - FREE
     - No line is open. The next acceptable contribution opens a line.
   * - OPEN
     - A line is open and collects its contributions.
   * - FLUSHED
     - The entry is held closed after a flush. Every contribution to it is dropped with cause
       FLUSHED until software frees it.

An open entry holds the following.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Content
   * - Line address
     - L, 34 bits
   * - Group
     - 6 bits
   * - Format
     - FP32 or BF16
   * - Captured member mask
     - 32 bits, from the table entry forwarded with the opening contribution
   * - Next port
     - Port of the next contribution to be added
   * - Streams seen
     - One bit per stream that has a contribution added or parked
   * - Parked records
     - Per stream, a valid bit and the port of the contribution parked in that stream's slot
   * - Transfer pending
     - A transfer has been issued and its admission is not yet known

The entry keeps the port of the next member instead of a rank count. The two are equivalent,
because members are added in ascending port order.

The ingress reads the table entry of the contribution's group when beat 0 arrives and forwards
it with the request. A contribution to a free entry that passes the checks opens the line, and
the tracker captures the mask, format and group from the forwarded entry. All later contributions
to the line are ranked against the captured copy, so a table write applies only to lines opened
after it.

A contribution from the next port is in turn and is granted, which sends it to the lanes. A
contribution out of turn is parked in its stream's staging slot {slice, entry, beat}, and the
tracker records its port for that stream. A parked contribution is released from staging when its
port becomes the next port. The next port advances only when a transfer is admitted (section
Transfers and admission).

The tracker has two stages. In the first it picks the head of one stream's request queue, and in
the second it decides that request against the entry. Two kinds of request wait in the queue
instead of being decided. A request whose entry has a transfer pending waits until the admission
result is known. A request in turn waits while the lanes are busy.

When the transfer of the last member is admitted, the entry becomes FREE at once. The line's data
is then in flight to the lanes, and its space in the result queue was reserved when the transfer
was issued. The slice sends the line once on its result stream.

A flush from software makes the entry FLUSHED in the cycle in which it reaches the slice. Its line,
if any, and its parked records are discarded, and the engine sends no result for it. A transfer of
the line that was issued before the flush is not recalled. If it is admitted, its beats still pass
the lanes into a partial sum that is never sent, except for the transfer of the last member, whose
line then sends its result. A flush of a free entry also makes it FLUSHED. FREE on an entry that is
not FLUSHED does nothing.

Software writes FREE for a flushed entry only after the line's remaining contributions have been
dropped, which the FLUSHED drop count shows, and then tells the switch that the entry is free. The
slice does not hold back a FREE while a request for the entry still waits in its request queue.
Such a request is decided after the FREE and reopens the line, which then never finishes. This is an
open item of the slice, and until it is closed the drop count is the only guard.

The open count of a slice is the number of its OPEN entries (0 to 32). Software can read it to
see whether a slice is idle.


Transfers and admission
=======================

Each slice issues at most one transfer per cycle. A transfer is a GRANT of an in-turn request,
naming the stream, the ingress buffer id and the entry, or a RELEASE of a parked slot, naming the
stream and the entry.

Every stream has an admission arbiter in the top. It admits at most one transfer per two cycles,
because a transfer occupies the stream's path through the crossbar for two beats, and it chooses
round-robin among the slices. The result goes back to the issuing slice. A transfer that is not
admitted in the cycle after its issue lapses.

* A lapsed GRANT makes the ingress park the contribution at its slot {slice, entry}. The slice
  records it as parked and releases it later.
* A lapsed RELEASE stays parked and is issued again.

An entry with a transfer pending takes no other transfer until the result is known. The result is
usable in the slice two cycles after issue, so transfers to one entry are at least three cycles
apart. The beats of an admitted transfer reach the slice at a fixed latency after issue. The slice
spaces its own transfers by two cycles for FP32 and four for BF16, so admitted beats never overlap
at its input and its data select never sees two streams at once. The cycle offsets between the
slice and the top are given in *Mayapple-NRE interface*, section Slice ports.

Every slice issues transfers only on alternate cycles, counted from the release of core reset,
which all slices leave in the same cycle. Two slices therefore never ask for one stream one cycle
apart, which would make the second lapse while the first holds the stream. This cut the lapses under
load, at the cost of up to one cycle of latency for a line.


Ordering and reproducibility
============================

A line's contributions reach the lanes in rank order whatever their arrival order, stream,
staging or admission delay. Because the sum is formed in that fixed order with fixed rounding,
the result of a line depends only on its contributions, and the same contributions give the same
bits in every run.

Each slice sends its lines on its own result stream in the order in which their last transfers
were admitted. The result streams are independent of each other.

The rank order is model-checked (section Model checking).


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Level
     - Unit
     - Contents
   * - top
     - ingress (4, ``mayapple_ingress``)
     - Pin registers, beat pairing, hash, table read, buffer of four contributions, request to the
       slice, park engine, staging SRAM and table copy of its stream, data output register
   * - top
     - crossbar (``mayapple_crossbar``)
     - Admission arbiter per stream, request routing, decision routing, 4-to-1 data select per
       slice with the crossbar register at the slice edge
   * - top
     - control (``mayapple_control``)
     - AXI4-Lite slave, table writes, status, drop counters, open-line counts, flush and free
       commands
   * - top
     - clock and test (``mayapple_clock_test``)
     - AXI clock gate, five clock selects, tapped delay chain, reset synchronizers
   * - top
     - result output stage (4)
     - Four beats of storage per result stream, credits to the slice
   * - slice
     - tracker
     - Request queues (four deep per stream), 32 entries, pick and decide stages, transfer issue
       and spacing
   * - slice
     - accumulator
     - 8 adder lanes in 4 lane pairs, partial-sum SRAMs, forwarding history
   * - slice
     - result
     - BF16 rounding, result queue of two lines with a bypass when empty, result stream

The ingress registers each beat at the pins. On beat 0 it computes the hash, reads the table
entry of the group and holds the beat in its contribution buffer. When beat 1 has arrived and the
pairing is good, it registers a request toward the hashed slice, carrying the buffer id, entry,
line address, port, group and the forwarded mask, format and enable. A stream sends at most one
request every two cycles and has at most four outstanding, so the slice's request queue of four
per stream cannot overflow. Ready falls when the buffer cannot take the beats that may still
arrive.

A PARK decision makes the ingress write the contribution's two beats to its staging slot, one per
cycle, yielding the single SRAM port to release reads. A DROP decision frees the buffer entry. A
release whose slot is still in the buffer, because its park write is not complete, takes the
beats from the buffer and cancels the write.

The accumulator processes one chunk of 8 FP32 elements per pass. An FP32 line has two chunks
(beat 0, beat 1). A BF16 line has four (the low and high halves of beat 0, then of beat 1), and
the slice holds beat 1 while the second half of beat 0 passes. The adder has two stages. Results
with their {entry, chunk} stay in a history until the partial-sum SRAM read issued for a later
pass would return them, and every operand takes the youngest matching result ahead of the SRAM
data. The history covers return distances of 2 to 4 cycles and the SRAM 5 cycles and more. The
last rank's results go to the result unit. A result beat goes straight to the slice's output
register when the result queue is empty and is held in the queue otherwise.

Latency
-------

Latency is counted from cycle 0, the cycle in which the last beat of the line's last contribution
is accepted at the west pins, to the cycle in which the last result beat is valid at the east
pins. The limit of 18 cycles applies to an uncontended line, for which no other line is in flight
and no contribution of the line waits in staging when the last one arrives. The in-turn path for
FP32 with 8 lanes is budgeted as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Beat 1 in the pin register, beat 0 in the buffer, table entry and hash ready
   * - 2
     - Request register in the ingress, wire to the slice
   * - 3
     - Slice request register, pick of a queue head
   * - 4
     - Register of the picked request, tracker lookup, rank and decision
   * - 5
     - Grant register at the slice output, stream arbiter in the top
   * - 6
     - Admission register, admission toward the slice, beat 0 leaves the buffer
   * - 7
     - Data output register of the ingress, admission at the slice edge, partial-sum read
   * - 8
     - Crossbar register at the slice edge
   * - 9
     - Slice input register, adder stage A beat 0
   * - 10
     - Adder stage B beat 0, stage A beat 1
   * - 11
     - Adder stage B beat 1, beat 0 through the result unit
   * - 12
     - Slice result output register, beat 0
   * - 13
     - Top result register, beat 0 at the pins
   * - 14
     - Beat 1 at the pins

A request that finds its queue empty is picked in the cycle in which it reaches the slice edge.
Cycles 5 to 9 follow the offsets between the slice and the top, with the grant in cycle T = 5. An
FP32 line takes 14 cycles. A BF16 line takes 16, because its last contribution needs two more passes
through the lanes. A line whose grant would fall on a cycle in which transfers are not issued
(section Transfers and admission) takes one cycle more, 15 for FP32 and 17 for BF16. The bench
reports the larger in-turn figure as ``latency_cycles``, and its latency run measured 14 cycles for
FP32 and 16 for BF16.

The bench also reports ``latency_worst_order_cycles`` beside it, for four members arriving in
falling port order with no other traffic. Each member waiting in staging needs its own release to
the entry, and releases to one entry are at least three cycles apart and fall on alternate cycles,
so each waiting member adds four cycles in both formats. The latency run measured 26 cycles for
FP32 and 28 for BF16. This case is contended by definition and is not held to the limit.

Throughput
----------

With 8 lanes a slice adds one FP32 contribution every 2 cycles and one BF16 contribution every 4
cycles, which is 16/lanes and 32/lanes. A stream delivers one contribution every two cycles. In
FP32, four streams therefore keep four slices busy when the addresses spread evenly over the
slices. In BF16 the slices take half the stream rate, and the streams see back-pressure through
ready.

The workload run of the bench keeps every slice busy with lines of four members in one format at a
time and prints ``fp32_line_cycles``, ``bf16_line_cycles`` and ``adder_lanes``. A line-cycle figure
is the number of cycles between two results of the slowest slice divided by the contributions
added in between, taken over the steady part of the phase (from the first quarter of its results
to the last eighth).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 8 22 15 15

   * - Use
     - Macro
     - Count
     - Level
     - Organization
     - Size (um)
     - Power, full rate / shift (mW)
   * - staging
     - fakeram7_256x256 (1RW)
     - 4, one per stream
     - top
     - 256 words of one beat, address {slice, entry, beat}
     - 33.25 x 84.0
     - 3 / 0.05
   * - group table
     - fakeregfile_64x64 (1R1W)
     - 4, one per stream
     - top
     - 64 words, one per group, write port on axi_clk, read port on clk
     - 8.36 x 28.0
     - 0.6 / 0.05
   * - partial sums
     - fakeregfile_128x64 (1R1W)
     - 16, four per slice
     - slice
     - 128 words, address {entry, chunk}, SRAM j holds lanes 2j and 2j + 1
     - 8.36 x 33.6
     - 1.2 / 0.05

The group table word of a group is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [31:0]
     - Members (bit p set means that port p is a member)
   * - [32]
     - Format (0 FP32, 1 BF16)
   * - [33]
     - Enable
   * - [63:34]
     - Reserved, stored as written

In a partial-sum word, bits [31:0] hold lane 2j and bits [63:32] lane 2j + 1. The staging SRAM
has a single port, and a release read takes it ahead of a park write, which then waits a cycle. A
1R1W read at the same edge as a write to the same word returns the old word.

Every macro sits behind a wrapper that holds its outputs at zero and blocks its writes while
test_mode is 1. The kit provides no usable simulation model for these macros, so the project
keeps behavioural models of them for simulation only. The macros have only a typical timing view
(218 ps clock to output for the register files), so timing through them is an estimate.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 40 20 25

   * - Clock
     - Source
     - Period
     - Domain
   * - clk
     - Port
     - 1.176 ns (850 MHz), 4.0 ns in capture
     - Core logic
   * - axi_clk
     - Clock gate (ICGx1 in a wrapper) on clk after the top group's clock select, enabled by the
       axi_clk_en port, test enable scan_en
     - 2.352 ns, 8.0 ns in capture
     - AXI4-Lite slave, table write ports
   * - scan_clk
     - Port, from the tester
     - 4.0 ns
     - Every scan flop in shift
   * - Group clocks g0 to g4
     - Clock select per group, scan_clk through a tap of the delay chain in shift, clk otherwise
     - As selected
     - Top (g0) and slices 0 to 3 (g1 to g4)

axi_clk is synchronous to clk. The AXI4-Lite master runs on the divided clock, and the engine
receives its phase as axi_clk_en, which is high in the core cycle that ends on a rising edge of
axi_clk. The clock uncertainty is 35 ps for setup and 8 ps for hold in every mode.

The axi_clk gate is the only clock gate instantiated in the RTL. The register enables of the
contribution buffers, the result output stages and the slices become clock gates in synthesis
(Yosys clockgate with ICGx1).


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Domain
     - Path
   * - rst_n
     - clk
     - Two-flop synchronizer with asynchronous assertion, then two plain flops. The second plain
       flop drives every synchronous reset of the core domain in the top. The slices receive it
       registered in the top and again at the slice edge.
   * - axi_rst_n
     - axi_clk
     - Two-flop synchronizer with asynchronous assertion, then two plain flops. The second plain
       flop drives every synchronous reset of the AXI domain.

Both reset pins are active low and bounded by a 1 ns maximum delay. The two plain flops time the
assertion to the clock in the same way as the release, so an assertion can never reach the data
input of a synchronous-reset flop inside its setup window. The synchronizer flops are the only
flops with an asynchronous reset. Every other flop has a synchronous reset or none, because the
ASAP7 scan flops have no asynchronous reset. What each reset does at the ports is given in
*Mayapple-NRE interface*, section Resets.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Stagger
   * - func
     - 0
     - 0
     - clk 1.176 ns, axi_clk 2.352 ns
     - off
   * - shift
     - 1
     - 1
     - scan_clk 4.0 ns
     - on
   * - capture
     - 1
     - free (timed)
     - clk 4.0 ns, axi_clk 8.0 ns
     - off

The select of each clock is test_mode AND scan_en. In shift, each group's clock is a generated
clock at its select, and the paths between groups are false. This exception holds because scan_en
high makes every scan flop take its scan input and the chains stay within one group. Without it,
the stagger would need about a nanosecond of hold delay on every top-to-slice bit, because the
kit's scan flops check D against the clock whatever scan_en is.


Scan
====

The design has full scan with five shift groups. The clock gates take scan_en as their test
enable.

.. list-table::
   :header-rows: 1

   * - Group
     - Contents
     - Delay chain tap
     - scan_in
     - scan_out
   * - g0
     - top
     - 0
     - [7:0]
     - [7:0]
   * - g1
     - slice 0
     - 1
     - [15:8]
     - [15:8]
   * - g2
     - slice 1
     - 2
     - [23:16]
     - [23:16]
   * - g3
     - slice 2
     - 3
     - [31:24]
     - [31:24]
   * - g4
     - slice 3
     - 4
     - [39:32]
     - [39:32]

Chains
------

Each group has eight chains, 40 in all, balanced within the group and never crossing a group
boundary. The top connects scan_in[7:0] and scan_out[7:0] of slice k to bits 8 + 8k to 15 + 8k
of its own scan ports. In RTL the scan outputs of the slice and of group g0 are tied to 0, and
the flow stitches the chains.

A slice holds 9,496 flops (section Floorplan), so its chains are about 1,190 flops long. The top
holds about 17,600, so its chains are about 2,200 long and set the shift length of a pattern at
about 9 us at 4.0 ns per shift.

Stagger
-------

In shift, the clock of group g is scan_clk delayed by tap g of one delay chain, so the groups'
edges are spread in time and the package sees five smaller current peaks. The taps must satisfy
two rules, where the earliest and latest arrivals are taken over the registers of a group.

* At SS and at FF, the earliest arrival of group g + 1 is at least 300 ps after the latest arrival
  of group g, for g = 0 to 3.
* At SS, the latest arrival of group g4 is at least 300 ps before the next shift edge reaches the
  earliest register of g0, so g4 lies at most 4.0 - 0.3 = 3.7 ns after g0.

The taps are about 400 ps apart at FF. The 100 ps above the minimum covers 5% OCV on the step (20
ps), the skew within a group and the granularity of one delay cell. In the ASAP7 Liberty a buffer's
delay at SS is 1.75 to 2.0 times its delay at FF, so the step becomes about 700 to 800 ps at SS and
tap 4 lies 2.8 to 3.2 ns after tap 0. That leaves 0.5 to 0.9 ns of the 3.7 ns for the difference
between the clock trees of g0 and g4. The number of delay cells per tap is a parameter of the delay
chain, set after clock tree synthesis from the measured arrivals at both corners. The stagger script
checks both rules on the routed design, and the measured group offsets are given in the integration
notes for the chip's test logic.

Test protocol
-------------

scan_en and test_mode change only while scan_clk and clk are both held low. The window before a
change is 4.0 ns plus the latest group's clock arrival at SS, which lets the last staggered pulse
leave the delay chain and the slowest tree with one shift period to spare. The window after the
change is 4.0 ns, which lets scan_en and test_mode settle at every clock select and scan flop
before the next edge. With the planned taps the latest arrival is at most about 3.5 ns, so the
clocks are held low for about 7.5 ns before the change. The rule is given at the ports in
*Mayapple-NRE interface*, section Test protocol.

Scan ports are budgeted from the mean clock arrival of their own group's registers. No retiming
flop is added at the scan ports, because the chains stay within one group.


Floorplan
=========

The block is a rectangle of about 2:1 with its long sides west and east. The four slices stand in
one column along the east edge, slice 0 in the north, so that each result stream leaves its
slice's east edge straight to the pins. The west edge holds the four ingress regions, each about a
quarter of the height, with its contribution pins, its staging SRAM and its table. The crossbar
runs north to south between the ingress column and the slice column. The AXI4-Lite slave, the
clock selects, the delay chain and the reset synchronizers sit along the north edge. The slices
keep the same orientation, with requests and data on their west edge, results on their east edge
and clock, reset and test on their north edge.

Outline
-------

The outline is fixed at RTL freeze (section RTL freeze) and is derived from the frozen RTL by the
floorplan stage of the flow, in the steps below. Slice utilization of 54% sets the slice area,
with every flop counted at its scan size, because scan flops replace the plain ones before
placement.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - At RTL freeze
   * - Slice, synthesized
     - 48,654 cells
   * - Slice cells at scan size, and its four partial-sum SRAMs
     - 7,449 um\ :sup:`2` and 1,124 um\ :sup:`2`
   * - Slice core area A at 54%
     - (7,449 + 1,124) / 0.54 = 15,876 um\ :sup:`2`
   * - Top without the slices, synthesized
     - 52,330 cells, 47,418 without buffers and ties

The plan estimated 28,000 instances per slice and 17,000 in the top. Both were too low, because
the contribution buffers, the result stages and the tracker state take more cells than planned.

The four slices stand in a column with a channel c of 10.8 um above each, and beside them the
top's own logic takes a width b of about 90 um. For a 2:1 block, 2(b + w) = 4(h + c) with the
slice width w = A / h, which gives a quadratic in the slice height h.

::

   4h^2 + (4c - 2b) h - 2A = 0
   h = (136.8 + sqrt(136.8^2 + 32 x 15,876)) / 8 = 107.8 um
   h = 108.0 um (whole rows), w = A / h = 147.0 um

With a margin of 1.62 um on each side the slice die is 150.2 x 111.2 um. The top's height is four
slices and four channels, and its width is the sum of its columns, each sized from the cell area
of its units at 55% utilization.

::

   H = 4 x (111.24 + 10.8)                          = 488.2 um core, 491.4 um die
   W = 56.2 (ingress) + 15.0 (crossbar) + 150.2 (slices) + 9.5 (results)
                                                    = 230.9 um core, 234.1 um die

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - At RTL freeze
   * - Slice die
     - 150.2 x 111.2 um
   * - Top die, W x H
     - 234.1 x 491.4 um (aspect 2.10, long sides west and east)
   * - Channels above the slices
     - 10.7 to 10.9 um (limit 12 um)
   * - Ingress region height
     - 122.0 um, for a staging SRAM and a table stacked in the west column

The top's area is set by the slice column and the crossbar wires, not by its cells.


Slice macros
------------

The partial-sum SRAMs block M1 to M4 over their whole area, so only M5 and M6 cross them, and M6
is the only horizontal layer there. A column of them would cut the slice's west-to-east data flow
down to M6. The four SRAMs therefore stand against the north and south edges, alternately, at 30,
42, 54 and 66% of the core width, so that at any x at most a third of the height is blocked and
the middle third runs straight through. Their pins face west, and a soft placement blockage 5 um wide in
front of the pins leaves room for the wires into them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 15 33

   * - Edge
     - Ports
     - Pins
     - Length per group of pins
   * - west
     - Contribution streams, 310 pins each
     - 1,240
     - 121 um per stream, 0.39 um per pin
   * - east
     - Result streams, 305 pins each
     - 1,220
     - 111.5 um per slice, 0.37 um per pin
   * - north
     - AXI4-Lite (107), clocks and resets (4), test (82)
     - 193
     - 261 um

The slice has 652 pins on its west edge (requests, decisions, transfers, data and control), 305 on
its east edge and 20 on its north edge.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Level
     - Signal layers
     - Power
   * - slice
     - M2 to M6
     - M1 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M2 to M7
     - M8 and M9 mesh fed from bumps, M7 straps over the slices only

Because the slices use every horizontal layer up to M6, no top wire crosses a slice west to east.
The crossbar runs on M3, M5 and M7. The macros block M1 to M4, so the stream wires cross the
staging SRAMs on M6, the only horizontal layer free above them. An 84 um macro has 84 / 0.064 =
1,312 M6 tracks over it, and a stream's 310 pin wires use less than a quarter of them. The top
grid therefore keeps M6 and M7 off the staging column and reaches the macros' M4 supply pins
through sparse via stacks.


Power grid and IR drop
======================

VDD and VSS bumps lie on a 50 um grid over the block in a checkerboard. Over the 234.1 x 491.4 um
die this gives 5 columns and 10 rows, 50 bumps in all, 25 for each supply. Each bump feeds the
M9 straps of its own net under its pad, taken as 20 um square.

The static IR limit is 3% per rail at 1.25 times the power of each workload. Static drop scales
with current, so this is 3 / 1.25 = 2.4% at the measured power. The drops of the two levels add
at a slice cell, so the 2.4% is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at measured power
     - At 1.25 times
   * - slice (slice supply pins to cells)
     - 0.8%
     - 1.0%
   * - top (bumps to slice supply pins and top cells)
     - 1.6%
     - 2.0%
   * - total
     - 2.4%
     - 3.0%

There are two workloads. The functional workload keeps every slice accumulating each cycle, and
its activity comes from the workload run of the bench. The shift workload shifts alternating data
through every chain. The macro powers of section Memories total 33.6 mW at full rate and 1.2 mW
in shift. They are the requirements' figures rather than models, so every IR result that rests on
them is an estimate. The top counts each slice at the power of the slice's own run of the same
workload.

Grid
----

.. list-table::
   :header-rows: 1
   :widths: 10 10 25 55

   * - Layer
     - Level
     - Width, pair pitch (um)
     - Use
   * - M1, M2
     - both
     - 0.018, every row
     - cell rails
   * - M5
     - both
     - 0.12, 5.4
     - straps over the standard cells
   * - M6
     - slice
     - 0.288, 5.4
     - straps, which are the slice's supply pins
   * - M5
     - top
     - 0.408, 2.4
     - straps over the staging SRAMs and tables, on their M4 pins
   * - M7
     - top
     - 0.544, 5.4
     - straps over the slices, down to their M6 pins
   * - M8
     - top
     - 1.6, 5.4
     - mesh over the whole core
   * - M9
     - top
     - 1.6, 5.4
     - mesh, fed by the bumps

Sign-off's solver joins a macro to the grid at the centre of each of its supply pin shapes and
puts the macro's whole current there. Every VDD pin of a slice spans the slice's width, so the
slice's current enters on its centre line, and the four slices share one. The top's grid is laid
out for that. Every macro grid has a VDD and VSS pair of straps on the macro's centre line, and M9
has a pair either side of the slices' centre line. A pin row reaches M8 through a V6 array, an M7
stub to the nearest M8 strap of its net and a V7 array. The M8 straps do not follow the slices'
pin rows, because straps of a slice's own would leave the core's M8 beside the slices in pieces
that only M9 joins to the rest (2.2% on VSS in the result column in the shift workload).

Over the staging column M6 carries the stream wires, and M6 and M7 have no straps there. The M5
straps over the staging SRAMs and tables reach M8 through via stacks of four cut rows, whose M6
landings are 0.27 um tall. They take 186 to 198 of the 1,312 M6 tracks over a staging SRAM (15%),
and the grid may take at most a quarter of them.

The kit's deck allows shapes at most 0.48 um wide on M5, 0.64 um on M6 and M7 and 2.0 um on M8
and M9, and long M8 and M9 straps must stand 1.0 um apart. V6 and V7 arrays use a cut pitch of
0.078 um and V8 arrays 0.114 um.

Current budget
--------------

The worst path runs from the bumps to the supply pins of slice 3. At the functional workload's
228.9 mW (top-g, TT) each rail carries 327 mA, 13.1 mA a bump on average and 16.3 mA at 1.25
times. The four slices draw 236 mA of it, 59.1 mA each, and a slice's 20 VDD pin rows take
3.0 mA each on average. Resistances are the kit's: 0.401 ohm a square on M7, M8 and M9 (the kit
gives M8 and M9 none, and sign-off takes M7's figure for them too), 8.2 ohm a V6 or V7 cut and
6.3 ohm a V8 cut. The mesh figure is OpenROAD's solver's, set up as sign-off's and run on
top-g's cells with this grid, read at the top cells beside the slices' centre line. The others are
computed at the average row current.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 12 12

   * - Part
     - Resistance
     - Current
     - Drop
     - Share of 0.7 V
   * - M9 and M8 mesh, bumps to the slices' centre line
     - 1.35 ohm a square each way
     - 236 mA
     - 5.8 mV
     - 0.83%
   * - M8 stub to the M9 pair (1.04 um), V8 array (196 cuts)
     - 0.29 ohm
     - 3.0 mA
     - 0.9 mV
     - 0.13%
   * - V7 array (147 cuts), M7 stub to the M8 strap (0.91 um)
     - 0.73 ohm
     - 3.0 mA
     - 2.2 mV
     - 0.31%
   * - V6 array into the M6 pin (28 cuts)
     - 0.29 ohm
     - 3.0 mA
     - 0.9 mV
     - 0.13%
   * - top, bumps to the slice's pins
     -
     -
     - 9.8 mV
     - 1.39% of 1.6%

The M7 stub depends on how a slice's pin rows fall against the M8 straps, and is longest in slice 0
(1.84 um), where the mesh drops least. The solver gives 1.39% on VDD and 1.32% on VSS at the slices,
as does sign-off's own ir check on the same database, 1.74% and 1.64% at 1.25 times the power
against 2.0%. In the shift workload, with each slice at its own 0.857 mW, the worst drop is 0.83% on
VDD and 0.93% on VSS, at top cells.

A table draws 6.0 mA (4.2 mW with its macro power), which enters its 19 VDD pins at the table's
centre. The M5 strap there (1.13 ohm/um) takes it to a via stack every 5.4 um, each 1.4 ohm with
20 cuts on V5, V6 and V7, and the solver gives 1.00%. A staging SRAM (7.7 mA) drops 0.26%. The
top's standard cells reach M8 through stacks of four cuts a level (7.0 ohm) on every M5 strap,
and drop at most 1.15%, at a clock buffer beside a staging SRAM.

The slice's own grid gives 0.55% on each rail at 41.36 mW (slice-f), at a partial-sum SRAM, and
0.017% in the shift workload at 0.857 mW, against 0.8%.


Model checking
==============

Two Murphi models are checked with Rumur on four threads by ``make model``,
outside CI. Each checks ownership (a buffer entry, staging slot or partial sum holds one
contribution or line at a time), data, rank order and deadlock, as the liveness property that
every line finishes.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Model
     - Scope
     - Left out
     - Run
   * - Ordering model (``formal/ordering.m``)
     - The message level of the ordering protocol. Two slices and three streams, lines of three
       and two members that share stream 1, a flush of line 0 at any time, lapse to park and the
       release bypass.
     - Cycle timing, lane spacing, credits, buffer ids, ready, malformed beats, table writes and
       every drop cause but FLUSHED
     - 2,439,794 states, about 60 s
   * - Tracker model (``formal/tracker.m``)
     - The cycle level of one slice with two entries and three streams. FP32 and BF16 lines, the
       accumulator with the partial-sum SRAM, the two-stage adder and the forwarding history.
     - Drops, flush, the group table, the result unit and the ingress. Each stream sends its
       requests in one fixed order.
     - 88,372 states, about 35 s

The decisions that the models forced are given in section Decisions.


RTL freeze
==========

The RTL is frozen at commit fda02d6, whose rtl/ and sim/ folders are those of the first full pass
of the flow. The outline (section Outline) follows from it. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, and the commit names it.

Three known defects stand at freeze, each a reason for a later change. A FREE while a request of
the flushed line waits in the slice's request queue reopens the line (section Tracker, and the
bench's known miss ``+known_miss=m2``). FP32 throughput misses its target (section Throughput).
The lanes' forwarding select for a return distance of two cycles is never used, because transfers
to one entry are at least three cycles apart, so the logic behind it can only be removed or
reached by a shorter spacing.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Limit
   * - Setup and hold
     - All modes at SS, 0.63 V, 100 C with 5% OCV. Hold also at FF.
   * - Shift group separation
     - At least 300 ps at SS and FF (section Stagger)
   * - Hold buffers
     - Under 10% of cell area
   * - SLVT cells
     - At most 25% of instances
   * - Static IR drop
     - 3% per rail at 1.25 times functional and shift power (section Power grid and IR drop)
   * - Latency, uncontended
     - At most 18 cycles (``latency_cycles``)
   * - Adder lanes
     - 4 to 8 (8 planned)
   * - Throughput
     - ``fp32_line_cycles`` x lanes at most 16, ``bf16_line_cycles`` x lanes at most 32
   * - Cells
     - At most 1.5 times the planned 56,000 for the slice and 34,000 for the top without the
       slices

The FP32 throughput is a known miss, since the workload run measured ``fp32_line_cycles`` = 3.43
and ``bf16_line_cycles`` = 4.0 against 2 and 4, limited in FP32 by the spacing of three cycles
between transfers to one entry and by the ingress buffer of four contributions, each of which is
held for about 9 to 10 cycles.


Decisions
=========

The following points were left open by the first version of the plan and are settled here.

Request after both beats
   The ingress sends a request only when beat 1 is in and the pairing is good, and the two beats
   stay together from there. A release can then never read a staging slot whose second beat has
   not arrived. This costs no cycle on the in-turn path, because the hash and the table read are
   done on beat 0.

Lapse and admission
   A transfer not admitted in the cycle after issue lapses. A lapsed grant is parked and a lapsed
   release is retried. Admitted beats therefore reach the lanes at a fixed distance from the
   decision, within the reach of the forwarding history, and the slice spaces its transfers so
   that they never meet at its input.

Table entry forwarded with the request
   The ingress reads the table but does not check membership. The tracker checks enable and
   membership against the forwarded entry when it opens a line and against its captured mask
   afterwards, so a table write cannot drop a member of an open line.

Reset assertion through two plain flops
   Each reset synchronizer is followed by two plain flops in its own domain, and every
   synchronous reset comes from the second. A reset asserted alone therefore cannot leave a
   partial table write behind.

Flush holds the entry closed
   A flushed entry stays FLUSHED and drops arrivals until software frees it. This stops a late
   contribution from reopening a flushed line, and software tells the switch when the entry is
   free, since a flushed line sends no result.

Test-protocol timing
   The windows in which both clocks are held low around a change of scan_en or test_mode are
   derived from the latest group's slow-corner arrival (section Test protocol), so no clock select
   switches while a staggered pulse is in flight.

Result credit stage
   The top's result output stage holds four beats, drives valid from a flop and takes
   result_ready from the pin. It returns one credit per beat that leaves, and the slice sends a
   beat only with a credit, starting from four. result_ready then never reaches the slice, and
   four credits cover the round trip of about four cycles, so a stream with ready high runs at
   one beat per cycle.

The model checks (section Model checking) forced the following decisions.

A park cancels an older park to its slot
   A park into a staging slot cancels an older park write to the same slot that is still pending
   in the contribution buffer. Such a write can only belong to a flushed line, because an open
   line has at most one contribution per slot. Without the cancel, the park engine could write
   the stale beats after the new ones. The contribution buffer of the ingress does the cancel.

Free after the drops
   Software frees a flushed entry only after the FLUSHED drop count shows that the line's
   remaining contributions have been dropped. A contribution decided after the FREE would reopen
   the line, which then never finishes. A request that still waits in the slice's request queue
   at the FREE is the open item of section Tracker.

Park before release
   The ingress applies a PARK decision before the earliest release of that slot can reach it.
   The release then always finds the contribution parked or waiting to be written, and in the
   second case takes its beats from the buffer.

Return distance
   One chunk returns to the adder at least 3 cycles after its previous pass in FP32 and 4 cycles
   in BF16, because transfers to one entry are at least three cycles apart and BF16 transfers at
   least four (section Transfers and admission). This sets the reach of the forwarding history
   (section Units and pipeline).

Flushed beats pass the lanes
   Beats of a flushed line that were admitted before the flush still pass the lanes, and unless they
   complete the line no result is sent. They need no cancel path, because the partial sum that they
   leave is never read. The next line of the entry starts with its rank 0, which does not read the
   partial sum.
