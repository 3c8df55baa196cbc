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
     - The entry is held closed after a flush, or the request carries the mark of a FREE (section
       Tracker).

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
     - Port of the next contribution to be issued, or none once the transfer of the last member
       has been issued (6 bits)
   * - Streams seen
     - One bit per stream that has a contribution added, issued or parked
   * - Parked records
     - Per stream, a valid bit and the port of the contribution parked in that stream's slot
   * - Unresolved
     - Number of issued transfers whose admission result is not yet known (0 to 2)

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
port becomes the next port. The next port advances when a transfer is issued, as if the transfer
were admitted, and is set back to the transfer's port when the transfer lapses. The result of a
void transfer never changes the next port, whether or not the void transfer was admitted (section
Transfers and admission).

Pipeline
--------

Requests are decided in three stages, one request per stage. A request whose queue is empty
reaches the pick stage in the cycle in which it is in the slice's edge register.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Stage
     - Cycle
     - Work
   * - Pick
     - c
     - Picks one of the four queue heads, round robin, passing over a head when another head names
       the same entry with a lower port, and removes it from its queue. A head that waited in its
       queue goes before a head that is in the slice's edge register in this cycle. Decodes the entry to a
       one-hot select and finds, in the forwarded mask, whether a member lies below the port, the
       lowest member and the member after the port.
   * - Read
     - c + 1
     - Reads the entry through the one-hot select, merged with the write-back and resolution
       registers and with a flush at the slice edge. Finds, in the captured mask, the member
       after the port and whether the request is the last member, and checks membership. When
       the decide stage writes the line fields of the same entry in this cycle, the mask, format,
       line and group are taken from the request in the decide stage instead of the table.
   * - Decide
     - c + 2
     - Merges the write-back and resolution registers and a flush at the slice edge into the read
       copy, applies the drop checks, decides GRANT, PARK or DROP, and loads the transfer,
       decision and write-back registers.

Every write of the entry table comes from a register, so no decision drives the 32 entries
directly. The write-back register holds the decision's new state of its entry for one cycle
(state, next port, streams seen, parked records and unresolved count), a second write-back
register holds the next port of an issued release, the resolution register holds the admission
result of one cycle, and a flush acts from the slice's edge register. A flush overrides the
write-back and resolution registers at the same edge, so the entry is FLUSHED after it whatever
they held. Line address,
group, mask and format are written in the decide cycle into the selected entry when it is FREE
and the write-back register is not opening it, whatever the outcome, because those fields are
never read while the entry is free. The read stage merges the registers whose writes
land at the end of its cycle, and the decide stage merges the ones written at the end of the
read cycle, so a decision sees every decision and admission result up to the cycle before it.
A flush in the decide cycle acts before the decision. A request that stays in the read stage
reads the table again in every cycle, and one that stays in the decide stage merges the
write-back, resolution and flush inputs into its copy in every cycle, so a held request never
decides on a stale entry.

The decide stage sees the admission result of the transfer issued two cycles earlier one cycle
late. This never changes a grant, because transfers are issued only on even cycles and a grant
decided in that cycle would be issued three cycles after the other transfer. It never changes a
park or a drop either, because no member lies between a lapsed port and the next port after it.

An in-turn request that finds no transfer slot in the next cycle stays in the decide stage, and
the read and pick stages keep their requests, until a slot is free. A slot is free in an even
cycle once the spacing of the slice's previous transfer has passed, unless a release takes it,
and for the last member only while the result queue has space. When a release candidate and an
in-turn grant want one slot, they take turns. The hold is formed from the grant conditions alone,
beside the drop checks, because it drives the pick and read registers and the queue pops. A last
member that waits for result space holds the pipeline, so back-pressure on the result stream stops
the slice's decisions until a line leaves. Results leave whatever the tracker does, so the hold
always ends. A PARK or DROP whose entry takes an issued release in the same cycle waits one cycle,
because both would write that entry at the same edge.

Releases have stages of their own. The release select stage picks, round robin, an OPEN entry
with a parked record whose port is the next port, with the write-back and resolution registers
merged. The release prepare stage reads the entry and forms the release with its stream, the port
after it and the first and last flags. In the decide cycle the candidate competes for the slot.
It keeps a copy of its entry's state and next port, merged in every cycle with the write-back,
resolution and flush inputs, and it is issued only if that copy shows the entry OPEN and its
port still the next port. A flush at the slice edge in the decide cycle therefore stops the
release. While the candidate waits for a slot, the prepare and select stages keep their entries. A release is therefore issued at least
four cycles after the previous transfer to its entry.

Timing
------

The stages are cut from the routed slice of run slice-f, in which the tracker misses setup at SS
by 307.1 ps (1,581 endpoints). Its failing paths, with their logic taken from the timing report,
split as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part of the failing path
     - Cells
     - Delay
     - Stage in this pipeline
   * - 32-to-1 pick of the entry, from a flop behind a clock gate
     - 6
     - 244 ps
     - Read
   * - Merge, line compare, rank and outcome
     - 10
     - 413 ps
     - Decide
   * - Outcome to the enables of 32 entries (640 line-field and 528 mask, port and parked
       endpoints)
     - 11
     - 479 ps
     - Removed, since every table write comes from a register
   * - Summary pick of four heads before the round robin (summary and choose endpoints)
     - 6
     - about 480 ps
     - Removed, the pick stage uses no table read
   * - Guess of the next release from the resolving transfer (worst path, 22 cells, 1.27 ns)
     - 22
     - 1,270 ps
     - Removed, releases wait for the table

A flop behind a clock gate launches about 75 ps late, and clock uncertainty, setup and
clock-to-output take about 160 ps more, so a stage has about 940 ps for logic, or about 16 cells
at the 58 ps per cell of the worst path. The decision loop of one entry at two-cycle spacing runs
from the write-back register through the decide stage's merge into the next decision two cycles
later, so it has a whole stage and closes with the decide stage.

The synthesized slice of this RTL, timed at SS with the flow's constraints, ideal clocks, no wires
and LVT cells only, gives the worst slack per stage below (WNS -158.4 ps, 495 failing endpoints,
TNS -33.8 ns). Every tracker path starts at the write-back register.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Path
     - Slack
     - Endpoint
   * - Hold to the queue pops (decide stage merge, grant conditions, hold, pop, queue count)
     - -154.5 ps
     - g_queue[1].u_queue.count[2]
   * - Release select (merged ready of 32 entries, round robin, pointer)
     - -141.3 ps
     - u_tracker.release_pointer[3]
   * - Release prepare (32-to-1 pick of the merged status, member search)
     - -83.2 ps
     - u_tracker.candidate_after[1]
   * - Hold to the read stage registers
     - -58.3 ps
     - u_tracker.read_valid
   * - Decide stage copy on a hold
     - -55.2 ps
     - u_tracker.decide_status[3]
   * - Decide stage write-back
     - -50.0 ps
     - u_tracker.writeback_status[14]
   * - Decide stage to the transfer register
     - +68.7 ps
     - u_tracker.transfer[0]
   * - Table write
     - +387.2 ps
     - u_tracker.status_q[1]

The hold, formed from the grant conditions alone, still reaches the queue pops through the
decide stage's merge, and the release select still reads the merged status of all 32 entries.
Both are open items of the tracker's timing. The worst path of the slice is the lanes' addend
format select (u_accumulator.addend_wide, one flop driving 256 bits) into stage A at -158.4 ps.

Lines and flushes
-----------------

When the transfer of the last member is admitted, the entry becomes FREE at once. The line's data
is then in flight to the lanes, and its space in the result queue was reserved when the transfer
was issued. The slice sends the line once on its result stream. A request decided in the cycle in
which that admission becomes usable is decided against the entry before it, and a member's second
request is then dropped as DUPLICATE.

A flush from software makes the entry FLUSHED in the cycle in which it reaches the slice. Its line,
if any, its parked records, its next port and its unresolved count are discarded, and the engine
sends no result for it. A transfer of the line that was issued before the flush is not recalled. If it is admitted
and not void, its beats pass the lanes into a partial sum that is never sent, except for the
transfer of the last member, whose line then sends its result. A transfer that lapses or is void
after the flush is not recorded, and a grant among them stays parked in its slot and is never
released. A lapse or void of a last member's transfer always returns its reserved place in the
result queue, whatever the state of its entry. A flush of a free entry also makes it FLUSHED. FREE on an entry that is not FLUSHED does
nothing.

FREE on a FLUSHED entry makes it FREE in the cycle in which it reaches the slice, and it marks
every request for the entry whose contribution's last beat was accepted no later than one edge
after the FREE's write (edge A + 1 in *Mayapple-NRE interface*, section Where requests meet),
wherever that request waits. A marked request is dropped with cause FLUSHED when it is decided,
whatever the entry's state is by then, so a late contribution of the flushed line can neither
reopen it nor join the entry's next line. The drop is counted and frees the contribution's buffer
entry like any other drop. The decide stage reads the mark before the entry. A request that is not
marked is decided against the entry as usual. Software therefore writes FREE once the switch will
send no more contributions of the flushed line, and then tells the switch that the entry is free.

The edges are counted from A, the edge at which the write completes its handshakes. The command
reaches the core clock in the cycle that ends at A + 2 and is registered there by the control unit.
It is in the slice's edge register from A + 3 and acts in the cycle that ends at A + 4. A
contribution whose last beat is accepted at edge P has its request formed in the cycle that ends at
P + 1. At that edge the request is loaded into the ingress's request register, or it joins the
ingress's wait queue when its slice has no request credit or older requests wait. From the request
register it is in the slice's edge register at the next edge, because the crossbar only routes the
request valid and adds no register. The marks are made as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Place of the request
     - Mark in the cycle that ends at
     - Requests marked
   * - Slice edge register, request queue, pick, read and decide stages
     - A + 4, by the slice
     - Every request there. The latest one was loaded into the edge register at A + 3 from the
       ingress's request register, so its last beat came at A + 1 or earlier.
   * - Ingress wait queue
     - A + 3, by the ingress
     - Every waiting request. The latest one joined at A + 2, so its last beat came at A + 1 or
       earlier. A request that joins at A + 3 (last beat at A + 2) is not marked.
   * - Ingress request register
     - A + 3, by the ingress, on the head that leaves the wait queue
     - A request sent from the wait queue at A + 3 carries its mark to the slice (req_stale). A
       request in the register in the cycle that ends at A + 3 is in the slice's edge register
       when the FREE acts there.

Every request with a last beat at A + 1 or earlier is therefore either in the wait queue in the
cycle that ends at A + 3 or in the slice by A + 3. The bound is met with no cycle to spare in two
places: a request loaded into the request register at A + 2 reaches the slice's edge register at
A + 3, in the cycle in which the FREE acts, and a request that joins the wait queue at A + 2 is
marked in its first cycle there. The ingress marks one cycle before the slice, because the wait
queue then holds no request with a later last beat.

A FREE of an entry that is not FLUSHED marks nothing, so the ingress must know the entry's state
before the slice sees the command. The control unit keeps a copy of the FLUSHED state of all 128
entries in 128 flops, set by ENTRY_FLUSH and cleared by ENTRY_FREE at the edge at which it registers
the command. The copy follows the slices' own states, because both change only on these commands, in
the same order, and on core reset. The ingresses receive the FREE of a FLUSHED entry together with
the flush command of the control unit (free_valid, one bit per slice).

The open count of a slice is the number of its OPEN entries (0 to 32). Software can read it to
see whether a slice is idle.


Transfers and admission
=======================

Each slice issues at most one transfer per cycle. A transfer is a GRANT of an in-turn request,
naming the stream, the ingress buffer id and the entry, or a RELEASE of a parked slot, naming the
stream and the entry. The slice issues transfers only on even cycles, counted from the release of
core reset, which all slices leave in the same cycle, and spaces them by two cycles after an FP32
transfer and four after a BF16 transfer, so admitted beats never overlap at its input.

Every stream has an admission arbiter in the top. It admits at most one transfer per two cycles,
because a transfer occupies the stream's path through the crossbar for two beats, and it chooses
round-robin among the slices. The result goes back to the issuing slice and is usable there two
cycles after issue. A transfer that the arbiter does not admit in cycle T, in which the
transfer stands at the slice's output, lapses.

Issue is speculative. When a transfer is issued, its entry's next port moves to the member after
the transfer's port (none after the last member), and its unresolved count rises by one. The
next transfer to the same entry can then be decided in the cycle after issue and issued two cycles
after the first, before the first one's result is known. In FP32 transfers to one entry are
therefore two cycles apart, which is the slice's own spacing, and in BF16 four.

When the result comes back, the unresolved count falls by one, and:

* An admitted GRANT or RELEASE changes nothing else, except that an admitted RELEASE clears its
  parked record and an admitted last member frees the entry.
* A lapsed GRANT makes the ingress park the contribution at its slot {slice, entry}. The slice
  records it as parked and sets the next port back to its port.
* A lapsed RELEASE stays parked, and the slice sets the next port back to its port.

A transfer is void when it is issued in the cycle in which the result of an earlier transfer to
the same entry shows a lapse, that is two cycles after it. The slice raises transfer_void one
cycle after issuing it. The slice does not start its lanes on the beats of a void transfer,
records a void GRANT as parked (a void RELEASE stays parked), and returns the reserved place in
the result queue of a void last member. The result of a void transfer never changes the next
port, whether the void transfer was admitted or not, because the lapse that made it void has
already set the next port back to the lapsed port. In the top, a void
transfer that was admitted from the ingress buffer is parked at its slot instead of being freed,
and one read from staging stays parked. A void transfer that was not admitted is a lapse in the
top as well. The transfer after a void one is decided with the lapse known, so a lapse voids at
most one transfer, and a void transfer voids none. Requests of the entry decided after the lapse
are out of turn and are parked, so a lapse in the middle of a back-to-back run sends the rest of
the run through staging in rank order.

A release is issued at least four cycles after the previous transfer to its entry (section
Tracker), so only a grant can be void in practice. The rule covers both kinds.

The beats of an admitted transfer reach the slice at a fixed latency after issue. The cycle
offsets between the slice and the top are given in *Mayapple-NRE interface*, section Slice ports.

Because every slice issues on the same even cycles, two slices never ask for one stream one cycle
apart, which would make the second lapse while the first holds the stream. This costs up to one
cycle of latency for a line. It also keeps the passes of one chunk an even number of cycles apart
(section Units and pipeline), and it keeps an admission result out of the cycle in which a grant
to the same entry is decided (section Tracker).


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
     - Pin registers, beat pairing, hash, table read, buffer of eight contributions with one
       read port, request credits per slice, request to the slice, park engine, staging SRAM
       and table copy of its stream
   * - top
     - crossbar (``mayapple_crossbar``)
     - Admission arbiter per stream, request routing, decision routing, void register per slice,
       4-to-1 data select per slice with the crossbar register at the slice edge
   * - top
     - control (``mayapple_control``)
     - AXI4-Lite slave, table writes, status, drop counters, open-line counts, flush and free
       commands
   * - top
     - clock and test (``mayapple_clock_test``)
     - AXI clock gate, five clock selects, tapped delay chain, reset synchronizers
   * - top
     - result output stage (4)
     - Output register and beat queue per result stream, credits to the slice
   * - slice
     - tracker
     - Request queues (four deep per stream), 32 entries, pick, read and decide stages, release
       select and prepare stages, transfer issue, spacing and void
   * - slice
     - accumulator
     - 8 adder lanes in 4 lane pairs, partial-sum SRAMs, forwarding from the sum register and the
       history
   * - slice
     - result
     - BF16 rounding, result queue with a bypass when empty, result credits, result stream

The ingress registers each beat at the pins. On beat 0 it computes the hash, reads the table
entry of the group and holds the beat in its contribution buffer. When beat 1 has arrived and the
pairing is good, it registers a request toward the hashed slice, carrying the buffer id, entry,
line address, port, group, the forwarded mask, format and enable, and the mark of a FREE that
found the request waiting (section Lines and flushes). A stream sends at most one request every
two cycles. The ingress keeps four request credits for each slice, one per place in that slice's
request queue for its stream. A request takes a credit, and the credit comes back when the request's
decision reaches the ingress, or for a grant its admission or lapse. A contribution whose slice has
no credit waits in the buffer, and the contributions completed after it wait behind it, so requests
leave in the order in which their contributions completed. The slice's request queue of four per
stream therefore cannot overflow, although a stream has up to eight contributions outstanding. Ready
falls when the buffer cannot take the beats that may still arrive.

A PARK decision makes the ingress write the contribution's two beats to its staging slot, one per
cycle, yielding the single SRAM port to release reads. A DROP decision frees the buffer entry. A
release whose slot is still in the buffer, because its park write is not complete, takes the
beats from the buffer and cancels the write. Its beats leave the buffer in T+2 and T+3, the cycles
in which a staging read would deliver them. A void transfer that was admitted from the buffer is
parked at its slot in T+2, the cycle in which its entry would otherwise be freed.

The buffer has one read port, a one-hot AND-OR select over its sixteen beats, shared by the
stream and the park writes. The stream takes it in T+2 and T+3 to send the beats of an admitted
grant, or of an admitted release whose slot is still in the buffer, toward the crossbar. Its
select is registered at the end of T+1, from the buffer id of a grant or from the buffer hit of a
release, which is compared in T+1, and moves to beat 1 for T+3. The select is kept in four
copies, one for each 64-bit quarter of the beat, so that no flop drives more than 64 bits of the
read. A park write needs both the read port and the staging port, so it waits in T+2 and T+3 of
a transfer from the buffer and in T+1 and T+2 of a release. The read port's data reaches the
stream only while the stream holds the port.

In run top-g the path from the arbiter's admission register through the slot compare, the read
index and its fanout to the staging SRAM's write data missed setup by 520.5 ps, of which 483 ps
were four hold buffers (HB4xp67) that the flow placed on it, 340 ps the compare and index and
457 ps the fanout tree. The hold buffers are a flow cause and are removed there first. The
admission now reaches the write data only through the park write's enable, because the compare
and the grant's index feed the registered stream select.

A read port of its own for the park writes would let them go on under the stream, but it
costs a second 16-way select for each of the 256 bits, about 2,400 cells per stream in
synthesis. It would shorten only the stay of a contribution that is parked while its stream
is busy, which the sizing below covers.

The accumulator processes one chunk of 8 FP32 elements per pass. An FP32 line has two chunks
(beat 0, beat 1). A BF16 line has four (the low and high halves of beat 0, then of beat 1), and
the slice holds beat 1 while the second half of beat 0 passes. The adder has two stages. Results
with their {entry, chunk} stay in the sum register and a history until the partial-sum SRAM read
issued for a later pass would return them, and every operand takes the youngest matching result
ahead of the SRAM data. A pass starts in T+2 of its transfer with the SRAM read, selects its
operand in T+3, and enters adder stage A in T+4. Since transfers are issued only on even cycles,
the passes of one chunk are an even number of cycles apart, and the lanes cover the return
distances below.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Distance
     - Source of the operand
     - Case
   * - 2
     - Sum register (stage B output)
     - FP32 contributions back to back
   * - 4
     - History, two cycles after the sum register
     - BF16 contributions back to back, FP32 with one free slot between them
   * - 6 and more
     - Partial-sum SRAM
     - Any later pass

A distance of 3 or 5 cannot occur, so the lanes have no select for them, and the SRAM, which is
written at the end of the sum-register cycle, returns a result to every read issued one cycle or
more after that write. The operand selects are registered one-hot and kept in four copies per
lane, one for each byte of the operand, because a single select flop per lane drove 32 bits and
missed setup in slice-f (-25.3 ps from the distance-two select, -47.2 ps from a history select).
Each copy stands in its own always_ff block with the keep attribute, because synthesis otherwise
merges the copies back into one flop per lane.

The synthesized slice of this RTL, timed at SS without wires and with LVT cells only, misses on
the lanes as follows. The distance-two loop, from the sum register through the operand select
into stage A, misses by 17.4 ps, a path from a select copy into stage A by 47.4 ps, and stage B,
from the stage A register to the sum register, by 56.3 ps. Each of these paths is a ripple carry
of MAJx2 cells (14 on the loop, 18 in stage B) in the significand adders. The fix is the flow's
setup repair, which swaps the MAJx2, AO21x1 and OA21x2 cells of these chains to their SLVT
variants (MAJx2_ASAP7_75t_SL and so on), within the 25% share of SLVT instances (4.5% in slice-f).
Where the placed slice still misses after that, the significand sums are written as
parallel-prefix adders. Either must be shown by sign-off timing of the placed slice.

The last rank's results go to the result unit. A result beat goes straight to the slice's output
register when the result queue is empty and is held in the queue otherwise.

Contribution buffer
-------------------

Each ingress buffer holds eight contributions of two beats. The size follows from the residence
of a contribution, counted from the cycle in which its beat 0 is in the pin register, when its
entry is allocated, to the cycle at whose end the entry is freed, both included. An in-turn
contribution with no other traffic stays as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - 0
     - Beat 0 in the pin register, entry allocated
   * - 2
     - Request register, credit taken
   * - 3, 4, 5
     - Pick, read and decide stages in the slice
   * - T = 6 or 7
     - Grant at the slice output, in 7 when 6 is not an issue cycle
   * - T+1
     - Admission at the ingress, beat 0 read
   * - T+2
     - Beat 1 read, entry freed at the end of the cycle

The residence S is T + 3, which is 9 or 10 cycles. An entry freed at the end of cycle f raises
ready in f + 1, takes the next beat 0 at the end of f + 1 and is allocated again in f + 2, so one
entry serves a contribution every S + 1 cycles. A stream delivers one contribution every two
cycles, which needs (S + 1) / 2 entries, rounded up.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Case
     - S
     - S + 1
     - Entries
   * - In turn, grant in an issue cycle
     - 9
     - 10
     - 5
   * - In turn, grant one cycle late
     - 10
     - 11
     - 6
   * - Parked on a PARK decision (writes in 7 and 8 when the port is free)
     - 9
     - 10
     - 5
   * - Lapsed grant, T = 7, losing the stream to a grant from the buffer (marked in T+1, written
       in T+4 and T+5)
     - 13
     - 14
     - 7
   * - Void grant, T = 7 (marked in T+2, written in T+4 and T+5)
     - 13
     - 14
     - 7
   * - In turn, waiting n slots of two cycles in the slice
     - 10 + 2n
     - 11 + 2n
     - 6 + n

Eight entries carry a stream at full rate while its contributions stay up to 15 cycles, which
covers an in-turn contribution that waits two slots in its slice, or a void grant with one slot of
waiting, without falling ready. Six entries would cover only the in-turn case with no waiting.
A contribution can stay longer, for example when a transfer late in a back-to-back run lapses and
the rest of the run is parked, or when its request waits for a credit. The buffer then fills and
ready falls, and the stream stalls until an entry is freed. No contribution is lost, and the
slice's rate is not reduced, because the contributions already held keep it busy.

The residence was measured on the frozen RTL (commit 2f58de2), whose decision takes one stage
less, with a probe bound to the contribution buffer in the bench's workload run. In the FP32 phase,
627 of the 638 grants on stream 0 stayed 9 cycles, with their grants one cycle late (T = 6 in that
pipeline), which is the table above with one stage less. Streams 1 and 2 gave the same. Stream 3,
which carries the last member of every line, lagged behind the others and waited in its slice.
Its grants stayed 13 cycles (354 of 461) and its parked contributions 11 or 17 cycles (179 in
all), and ready was low in 897 of its 2,180 cycles with valid high. Four entries at 13 cycles take
one contribution every 3.5 cycles, close to the 3.43 of that run.

A buffer entry is 512 flops. The four added entries per stream add 8,192 flops to the top, where
one ingress of run top-g holds 2,875 flops. A contribution that waits for a credit also needs its
request fields (slice, buffer id, entry, line address, port, group, mask, format and enable, 89
bits) and a mark for a FREE, which the ingress keeps in a wait queue of four places in completion
order. A completed request joins the queue without another leaving only when the oldest waiting
request's slice has no credit. That slice then holds four requests of the stream, and each of them
keeps its contribution in the buffer, because a credit comes back no later than its entry is freed.
With the completing contribution, at most three entries are left for requests already waiting, so
the queue never holds more than four. It adds 360 flops per stream and 1,440 to the top, beside 12
flops of credit counters per stream.

Result queue and credits
------------------------

The slice's result queue holds five lines. A place is reserved when the transfer of a line's last
member is issued, and a last member is issued only while a place is free. The place is returned
when the line's beat 1 is sent, or when the transfer lapses or is void. Each place has storage for
both beats, ten beats in all, so a reserved line always finds storage however long result_ready
stays low. The slice sends a beat only with a credit and holds five credits after reset. The top's
result output stage returns a credit for every beat that leaves its output register, and it holds
the five beats that the credits allow in flight, one in its output register and four in its queue.

Both sizes follow from the length of a loop. For the places, an uncontended line whose last member
is issued in cycle D runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - FP32
     - BF16
   * - D
     - Last member issued, place reserved
     - As FP32
   * - D+3
     - Admission at the slice edge, line address written into the queue
     - As FP32
   * - D+7
     - Beat 0 sent
     -
   * - D+8
     - Beat 1 sent, place returned at the end of the cycle
     - Beat 0 sent
   * - D+10
     -
     - Beat 1 sent, place returned at the end of the cycle

The tracker sees the place free again in D+9 in FP32 and in D+11 in BF16. A place is therefore
held for 9 or 11 cycles, counting cycle D, and because transfers are issued in even cycles it is
reserved again no earlier than D+10 or D+12. A slice fed lines of one member issues a last member
every 2 cycles in FP32 and every 4 in BF16, so it needs 10 / 2 = 5 places in FP32 and 12 / 4 = 3
in BF16. Lines of more members issue their last members less often.

For the credits, a beat sent in cycle t is in the slice's output register in t+1 and in the output
register of the top's result stage in t+2, where it transfers at the end of the cycle with
result{k}_ready high. slice_credit is high in t+3 and the slice's edge register result_credit_q in
t+4, so the credit can be spent again in t+5. A credit therefore carries one beat every five
cycles. Lines of one member in FP32 send one beat per cycle, which needs five credits.

The result unit with its queue of five lines takes 3,217 flops in generic synthesis, and each of
the top's result stages 1,499. The slice keeps its frozen outline (section RTL freeze), where the
synthesized cells and macros take 60.0% of the core and the placed ones, with scan flops and
repair buffers, 66% (run slice-l).

Latency
-------

Latency is counted from cycle 0, the cycle in which the last beat of the line's last contribution
is accepted at the west pins, to the cycle in which the last result beat is valid at the east
pins. The limit of 18 cycles applies to an uncontended line. A line is uncontended when its last
contribution meets no other work in the slice, of its own line or of another line: every other
member of the line has been added, its transfer admitted and its pass started, before the last
contribution's request reaches the slice, and no other request, transfer or result is in the
slice from then until the line's result has left. Members that arrive together are therefore
contended, because the last of them waits for the transfers of the others. The in-turn path with
8 lanes is budgeted as follows, with the grant in an issue cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - FP32
     - BF16
   * - 1
     - Beat 1 in the pin register, beat 0 in the buffer, table entry and hash ready
     - As FP32
   * - 2
     - Request register in the ingress, wire to the slice
     - As FP32
   * - 3
     - Slice request register, pick stage
     - As FP32
   * - 4
     - Read stage, entry read and mask search
     - As FP32
   * - 5
     - Decide stage, rank and decision
     - As FP32
   * - 6
     - Grant register at the slice output (T), stream arbiter in the top
     - As FP32
   * - 7
     - Admission register, admission toward the slice, stream select of the buffer
     - As FP32
   * - 8
     - Beat 0 read from the buffer, admission at the slice edge, partial-sum read
     - As FP32
   * - 9
     - Crossbar register at the slice edge, operand select
     - As FP32
   * - 10
     - Slice input register, adder stage A beat 0
     - Slice input register, stage A chunk 0 (beat 0 low)
   * - 11
     - Adder stage B beat 0, stage A beat 1
     - Stage B chunk 0, stage A chunk 1 (beat 0 high, held)
   * - 12
     - Adder stage B beat 1, beat 0 through the result unit
     - Stage A chunk 2, chunk 0 in the sum register, kept for rounding
   * - 13
     - Slice result output register, beat 0
     - Stage A chunk 3, chunk 1 in the sum register, beat 0 through the result unit
   * - 14
     - Top result register, beat 0 at the pins
     - Slice result output register, beat 0
   * - 15
     - Beat 1 at the pins
     - Beat 0 at the pins, chunk 3 in the sum register, beat 1 through the result unit
   * - 16
     -
     - Slice result output register, beat 1
   * - 17
     -
     - Beat 1 at the pins

A request that finds its queue empty is picked in the cycle in which it reaches the slice edge.
Cycles 6 to 10 follow the offsets between the slice and the top, with the grant in cycle T = 6.
An FP32 line takes 15 cycles and a BF16 line 17. A line whose grant would fall on a cycle in which
transfers are not issued waits one cycle in the decide stage and takes 16 cycles in FP32 and 18 in
BF16, which is the limit. The bench reports the larger in-turn figure as ``latency_cycles``.
These figures are derived from the table. The frozen RTL, with one stage less, measured 14 cycles
for FP32 and 16 for BF16 in the bench's latency run.

The bench also reports ``latency_worst_order_cycles`` beside it, for four members arriving in
falling port order with no other traffic. The last member to arrive is rank 0 and is granted. Each
member waiting in staging then needs its own release, and a release is issued four cycles after
the previous transfer to its entry, so each waiting member adds four cycles in both formats. This
gives 27 cycles for FP32 and 29 for BF16, and one more when the grant is one cycle late. This case
is contended by definition and is not held to the limit.

The bench reports a third figure, ``latency_simultaneous_cycles``, for the members of a line
arriving on their streams in the same cycle with no other traffic. They are decided in rank order
and issued back to back, so each member ahead of the last adds the transfer spacing, two cycles in
FP32 and four in BF16. Four members give 21 cycles in FP32 and 29 in BF16 (*Mayapple-NRE
throughput change*, cases 1 and 2), three FP32 members 19 and two BF16 members 21, each one more
when the first grant would fall on a cycle in which transfers are not issued. These lines are
contended and are not held to the limit.

Throughput
----------

With 8 lanes a slice adds one FP32 contribution every 2 cycles and one BF16 contribution every 4
cycles, which is 16/lanes and 32/lanes. A stream delivers one contribution every two cycles. In
FP32, four streams therefore keep four slices busy when the addresses spread evenly over the
slices. In BF16 the slices take half the stream rate, and the streams see back-pressure through
ready.

A slice keeps this rate for lines of a single member, each of which is one contribution. It then
sends one FP32 line every 2 cycles, which is one result beat per cycle, and one BF16 line every 4
cycles. The result queue and the credits are sized for this (section Result queue and credits).

Contributions to one line that arrive together are added back to back, one every two cycles in
FP32 and one every four in BF16. Rank r + 1 is issued two cycles after rank r, its pass starts two
cycles later and takes rank r's result from the sum register (distance 2). Worked cases are given
in *Mayapple-NRE throughput change*, section Worked cases.

The workload run of the bench keeps every slice busy with lines of four members in one format at a
time and prints ``fp32_line_cycles``, ``bf16_line_cycles`` and ``adder_lanes``. A line-cycle figure
is the number of cycles between two results of the slowest slice divided by the contributions
added in between, taken over the steady part of the phase (from the first quarter of its results
to the last eighth). Its traffic gives each slice one contribution per two-cycle slot, from a
different stream in each slot, and sends the ranks of a line ten cycles apart. In steady state
every contribution is then in turn, no two slices ask for one stream in one cycle, and each
contribution stays 9 or 10 cycles in its buffer, within the eight entries. The slices stay in step
only while each decides its requests in arrival order, which the pick stage keeps by serving a
waiting head first (section Decisions). The expected figures are
therefore ``fp32_line_cycles`` 2.0 (16 with 8 lanes, at the limit) and ``bf16_line_cycles`` 4.0
(32), and the workload run measures 2.000 and 4.000. Any back-pressure
on a stream in the steady part raises the FP32 figure above the limit, because the lanes leave no
spare rate to recover it.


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

Clock trees
-----------

In the slice the tree builder takes the whole clock. The clock gates' branches are then balanced
against the ungated registers by the flow's clock tree stage: a late gate moves up its tree past
buffers, and an early one gets buffers between its gate and its subtree.

The top's tree is built from the slices' clock pins backward. Each slice's registers sit behind
its clock pin by the slice's own tree, whose mean arrival at SS its timing view states (L\ :sub:`s`).
The tree builder gets only the top group's select output and the gated nets below it, so the
clock port's net to the five selects and each slice's feed carry none of its buffers. The stage
then works in this order.

1. Each slice's feed, which runs up to about 490 um from its select down the crossbar channel,
   gets a repeater every 60 um on the straight line to the slice's clock pin (step 6 replaces
   them).
2. The latest slice sets the first target. If a slice's pin arrival plus L\ :sub:`s` is later than
   the mean arrival of the top's ungated registers, the top's root, the select output, is delayed
   by BUFx4f stages of about 20 ps until the two meet.
3. The ungated registers, which the tree builder puts under a net of their own, are delayed by
   BUFx4f stages until they are as late as the latest gated branch outside the AXI clock. A gate
   at the top drives up to 298 registers spread over an ingress quarter or the result strip, and a
   gate moved up a tree buffer or two, as in the slice, hung on a long and weakly driven net and
   made its registers later instead of earlier.
4. Every earlier gated branch gets BUFx4f stages between its gate and its subtree until it meets
   the ungated registers' mean. A second session then moves each such chain ahead of its gate, so
   that the gate is clocked as late as its registers and its enable check gains the chain's delay.
   In run top-m this moved 97 gates (733 buffers) and took the worst enable slack at SS from
   -103.9 to -14.2 ps.
5. Every slice's feed gets BUFx4f stages until its pin arrival plus L\ :sub:`s` meets that mean.
6. The second session then rebuilds the five trunks: the top group's, from its select at the north
   edge to the tree's root at mid-height, and each slice's, from its select to its clock pin. The
   clock tree stage leaves these long nets to the tree builder's repair, which strings BUFx6f
   along them (46 to 53 ps a buffer, 320 ps over slice 3's 480 um in top-m), and steps 2 and 5 then
   pad the root for the latest slice (19 BUFx4f, 297.5 ps in top-m). Every buffer of a trunk is
   taken out, and the trunk gets one BUFx12f every 60 um, down the crossbar channel below its
   select and then east along the channel above the slice's north edge (or the channel that holds
   the root). The later of the top's registers and the slices' registers (pin plus L\ :sub:`s`)
   then sets the target, and the earlier side is padded with BUFx4f stages on its trunk's last
   net. Port budgets count from the mean register arrival without credit for the common clock
   path, so a port path loses about a tenth of that latency to the 5% derates, in setup and in
   hold. In run top-n the rebuild took the mean register arrival at SS from 1,017.1 to 769.2 ps
   and the slices' registers to 768.3 to 773.5 ps.

When the tree builder was given the whole clock at the top (run top-j), it put 18 delay buffers on
the clock port's net ahead of every select and padded the slices' feeds, and the top's registers
ended 1.47 to 1.95 ns behind the port.

The SRAMs' clock pins are kept out of the tree builder at both levels, since it would put them on
a tree of their own, clocked well ahead of the registers. After the tree is built, each SRAM's
clock pins get a buffer of their own, a twin of the leaf buffer nearest to them among the leaves
of the same root. The twin stands beside that buffer on the same input net and drives only the
SRAM's pins, so the SRAM is clocked at the registers' level of the tree. Where the nearest leaf
buffer lies more than 30 um from the pins, as on the top's AXI tree, the twin stands at the pins.

Two earlier forms missed. In run slice-i the SRAM's pins joined the leaf of the nearest register,
whose buffer lay up to 35 um away: that leaf's clock slew reached 77.1 ps at TT against 60 ps, and
the SRAM was clocked 41 ps after the registers that write it, which cost 4.4 ps of hold at FF on
its write data. In run slice-j they joined the net of the nearest leaf buffer, which also drove 22
registers (64.5 fF): the slew reached 72.0 ps at TT, and the SRAM's clock pin came 23.5 ps after
that buffer at FF, which cost 3.1 ps of hold.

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
     - [15:0]
     - [15:0]
   * - g1
     - slice 0
     - 1
     - [21:16]
     - [21:16]
   * - g2
     - slice 1
     - 2
     - [27:22]
     - [27:22]
   * - g3
     - slice 2
     - 3
     - [33:28]
     - [33:28]
   * - g4
     - slice 3
     - 4
     - [39:34]
     - [39:34]

Chains
------

All 40 chains shift on scan_clk together, so the longest chain sets the length of every load and
unload. The chains are therefore split between the groups by their flops, 16 in group g0 and 6 in
each slice, and every chain stays within one group. The chains of one group differ by at most one
flop. The top connects scan_in[5:0] and scan_out[5:0] of slice k to bits 16 + 6k to 21 + 6k of its
own scan ports, and g0 takes bits 0 to 15. In RTL the scan outputs of the slice and of group g0
are tied to 0, and the flow stitches the chains. The split is a flow setting for each level
(top_scan_chains and slice_scan_chains).

The longest chain must be at most 10% longer than the balanced length, which is the number of
scan flops in all five groups divided by 40. The split can only move one chain in each slice
against four in g0, and the next splits (12 and 7, 20 and 5) leave the longest chain 26% and 24%
over. The table gives the split with the flop counts of synthesis.

.. list-table::
   :header-rows: 1

   * - Group
     - Scan flops
     - Chains
     - Chain length
   * - g0
     - 28,198
     - 16
     - 1,762 to 1,763
   * - each slice
     - 11,618
     - 6
     - 1,936 to 1,937
   * - all
     - 74,670
     - 40
     - 1,866.75 balanced

The longest chain is 3.8% over the balanced length, and a full load or unload takes 1,937 shifts
(7.7 us at 4.0 ns). The rule holds until each slice grows by about 2,000 flops or the top by about
8,300, and the split is revisited when it fails. The target check applies the rule from global
placement on, with the chains of its own level traced in the database and those of the other
level taken as its flops in synthesis over its share of the split.

Stagger
-------

In shift, the clock of group g is scan_clk delayed by tap g of one delay chain, so the groups'
edges are spread in time and the package sees five smaller current peaks. The taps must satisfy
two rules, where the earliest and latest arrivals are taken over the registers of a group.

* At SS and at FF, the earliest arrival of group g + 1 is at least 300 ps after the latest arrival
  of group g, for g = 0 to 3.
* At SS, the latest arrival of group g4 is at least 300 ps before the next shift edge reaches the
  earliest register of g0, so g4 lies at most 4.0 - 0.3 = 3.7 ns after g0.

Each rule is checked as a setup check between the two registers would be. The later group's
earliest register is taken early and the earlier group's latest register late, with the shift
constraints' 5% OCV (derates of 0.95 and 1.05) and the Liberty's smaller and larger pin
capacitances. The two clock paths share scan_clk up to tap g of the chain in the first rule and up
to the scan_clk port in the second, and a shared cell or wire cannot be early on one path and late
on the other. The late arrival less the early arrival at the last pin that the two paths share is
therefore added back to the offset, as common-path pessimism removal does in STA. OCV thus counts
on the late path of group g from tap g through its select and tree, and on the early path of group
g + 1 from tap g through the step of the chain, its select and its tree.

The taps are about 400 ps apart at FF. Of the 100 ps above the minimum, the step's early delay
takes about 36 ps and the late less early insertion of the two groups beyond the tap about 30 ps,
which leaves about 34 ps for the skew within a group at ten cells a tap. In the ASAP7 Liberty a buffer's
delay at SS is 1.75 to 2.0 times its delay at FF, so the step becomes about 700 to 800 ps at SS and
tap 4 lies 2.8 to 3.2 ns after tap 0. That leaves 0.5 to 0.9 ns of the 3.7 ns for the difference
between the clock trees of g0 and g4. The number of delay cells per tap is a parameter of the delay
chain, set after clock tree synthesis from the measured arrivals at both corners. The stagger script
checks both rules on the routed design, and the measured group offsets are given in *Mayapple-NRE
test document*, section Group clock offsets, for the chip's test logic.

Test protocol
-------------

scan_en and test_mode change only while scan_clk and clk are both held low. The window before a
change lets the last staggered pulse leave the delay chain and the slowest tree, and the window
after it lets both nets settle at every load before the next edge. Both windows are given once, at
the ports, in *Mayapple-NRE interface*, section Test protocol, and the capture constraints time
the window after a change (*Mayapple-NRE test document*, section Changing modes).

Scan ports are budgeted from the mean clock arrival of their own group's registers. No retiming
flop is added at the scan ports, because the chains stay within one group.

The test ports carry data only in shift and capture, where they get 40% of the 4.0 ns period. In
functional mode scan_en is held low, so no scan flop selects its scan input, and the tester reads
scan_out only in shift, which begins with both clocks held low for the window above. The top's
functional constraints therefore time no setup from scan_in or to scan_out; their hold checks
stay. Timed at 40% of the core clock, the scan outputs of slice 3 missed by 353.3 ps at the top
(top-m), since they cross about 430 um of the top to the north edge. The scan shift check proves
the exception on each netlist: every scan flop's SE follows scan_en through buffers alone, and
each scan input's net reaches nothing but buffers, scan inputs and scan_out. The slice keeps its
functional budget of 40% of the core clock on its scan ports, which it meets.


Floorplan
=========

The block is a rectangle of about 2:1 with its long sides west and east. The four slices stand in
one column along the east edge, slice 0 in the north, so that each result stream leaves its
slice's east edge straight to the pins. The west edge holds the four ingress regions, each about a
quarter of the height, with its contribution pins, its staging SRAM and its table. The crossbar
runs north to south between the ingress column and the slice column. The AXI4-Lite slave, the
clock selects, the delay chain and the reset synchronizers sit along the north edge. The slices
keep the same orientation, with decisions, transfers and data on their west edge, results on their
east edge, and requests, clock, reset and test on their north edge.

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
is the only horizontal layer there. The four SRAMs stand in one row against the south edge, at 30,
48, 66 and 84% of the core width, beside the lanes that use them. The request queues and the
tracker, which fill the north two thirds and reach across the whole width, then route west to
east with no macro in their way. Neighbouring SRAMs stand 18 um apart, and each SRAM's pins face
west, where a soft placement blockage 5 um wide leaves room for the wires into them.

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
     - 108 um per slice, 0.35 um per pin
   * - north
     - AXI4-Lite (107), clocks and resets (4), test (82)
     - 193
     - 261 um

The top's pins are spaced evenly, each stream's over its quarter on M6, and each result stream's
straight across from its slice's own result pins and in the same order, 0.35 um apart.

Every request bus of the slice carries the four streams side by side and reaches all four slices.
Its 356 wires stand on the slice's north edge, so that the top can run them on M7 over the slice
column and bring them down in the channel above each slice (section Routing layers). The other
pins are spaced evenly as well, because the pin placer would pack them at one end of their range
while no cell is placed yet.

.. list-table::
   :header-rows: 1
   :widths: 10 45 10 35

   * - Edge
     - Slice ports
     - Pins
     - Placement
   * - north
     - Requests of streams 0 to 3 from west to east, each stream's quarter of every request bus
     - 356
     - West two thirds of the core width, 0.28 um apart, on M5
   * - north
     - Clock, reset, test and scan
     - 16
     - By the pin placer, east of the requests, on M5
   * - west
     - Decisions, transfers, void and control (``req_ack_*``, ``grant_*``, ``release_*``,
       ``transfer_void``, ``ctl_*``)
     - 50
     - North end of the core height, 0.36 um apart, alternately on M4 and M6
   * - west
     - Transfer data (``in_valid``, ``in_data``)
     - 257
     - Rest of the core height down to the lanes, likewise
   * - east
     - Result stream
     - 305
     - Core height, 0.35 um apart, alternately on M4 and M6

A band 1.4 um wide along the slice's west edge is left to the top's wires. Without it the
abstract blocked M4 to M6 up to the slice's edge, and the top's global router gives no capacity to
a gcell that an obstruction touches, so every top wire to a west pin ended in a gcell without
capacity: 1,220 of run top-k's 1,233 overflow lay in the one column of gcells at the slices' edge.
With the band the same placement routed globally with 13.

The slice's own router is kept out of the band on M4 to M6 by obstructions over M5 and between the
pins on M4 and M6, one track clear of each pin. The west pins are 1.4 um long, so they reach across
the band and the slice's router takes them at its edge, and the slice's abstract blocks M4 to M6
only east of it. The pins must end before the core edge at 1.62 um, where the M6 straps begin.
At 2.0 um, in run slice-j, the detailed router found 48 to 54 spacing and end-of-line markers
between them and the straps for ten iterations before it cleared them.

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
The crossbar runs on M3, M5 and M7 in its column, which is 15.0 um wide and has 416 vertical
tracks on M3, about 290 on M5 beside the core grid's straps and 234 on M7, some 940 in all and
about 700 at the global router's derating of a quarter. A horizontal cut through the middle of the
column meets the following wires.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Wires
     - Count
     - Where they run
   * - Stream data: each stream's 256 bits go to the data selects of all four slices, and the two
       slices on either side of the cut need the two streams on the other, so at least four wires
       a bit cross it
     - 1,024
     - crossbar and ingress columns
   * - Requests, which each stream broadcasts to every slice
     - 344
     - M7 over the slice column
   * - Decisions, transfers, admissions and control, to and from the slices
     - about 100
     - crossbar column

With the requests in the column too, the cut would meet about 1,470 wires, twice what the column
holds, and the rest would spread over the ingress column, whose own wiring leaves it little, and
onto M7 over the slices. A wire there cannot come down to a slice's west pins, since the slice
blocks M1 to M6 over its whole area, but it can come down in a channel. The requests therefore
enter the slices at their north edges. A stream's 88 request wires turn east in a channel, whose
M4 and M6 hold about 290 tracks after derating, and each comes down from M7 above its own pin.
The macros block M1 to M4, so the stream wires cross the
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
every line finishes. The tracker model also checks that an entry never has more than two
unresolved transfers, that the passes of one chunk are never three cycles apart, and that every
operand is the latest sum of its entry and chunk, and it covers a void transfer that was admitted
and one that lapsed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Model
     - Scope
     - Left out
     - Run
   * - Ordering model (``formal/ordering.m``)
     - The message level of the ordering protocol. Two slices and three streams, lines of three
       and two members that share stream 1, a flush of line 0 at any time and its FREE once the
       line's other contributions have been requested, lapse to park and the release bypass.
     - Cycle timing, lane spacing, void transfers, request credits, buffer ids, ready, malformed
       beats, table writes and every drop cause but FLUSHED
     - 3,083,633 states, about 70 s
   * - Tracker model (``formal/tracker.m``)
     - The cycle level of one slice with two entries and three streams. FP32 and BF16 lines,
       transfers on even cycles two and four cycles apart, the next port advanced at issue,
       admission results two cycles after issue with any lapse, the void of the transfer issued
       in the cycle of a lapse of its entry, admitted or lapsed, releases four cycles after the
       previous transfer to their entry, the accumulator with the partial-sum SRAM, the two-stage
       adder, the sum register and the history.
     - The pick, read and decide stages, which it takes as one decision in the cycle of issue,
       with their hold and merges. Drops, flush, the group table and its writes, the result unit
       with its reserved space, and the ingress. Each stream sends its requests in one fixed
       order.
     - 53,944 states, about 21 s

The decisions that the models forced are given in section Decisions.


RTL freeze
==========

The RTL is frozen at commit fda02d6, whose rtl/ and sim/ folders are those of the first full pass
of the flow. The outline (section Outline) follows from it. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, and the commit names it.

Two known defects stood at freeze, each a reason for a later change. FP32 throughput missed its
target, with ``fp32_line_cycles`` at 3.43 in the workload run, and the lanes' forwarding select for
a return distance of two cycles was never used, because transfers to one entry were at least three
cycles apart. The speculative issue and void (section Transfers and admission), the tracker's three
stages (section Tracker), the lanes' distances (section Units and pipeline) and the buffer of eight
contributions with request credits are the RTL change for both, and the tracker's stages and the
buffer's registered read select also answer the setup misses of runs slice-f (-307.1 ps, tracker)
and top-g (-520.5 ps, admission to staging write data). The change adds 8,192 flops to the top's
ingress column and seven pins to the slice's west edge.

The slice keeps its frozen outline. The floorplan stage sizes it from the frozen core area of
15,876 um\ :sup:`2` rather than from the present cells, so the changed RTL is placed inside it at
60.0% of the core at the floorplan (run slice-l), where a slice sized from its own cells would be
17,645 um\ :sup:`2`. The target check holds the outline to the frozen RTL's 8,573 um\ :sup:`2` of
cells and macros at 54% and reports the present utilization beside it. The top is still sized from its units' cells. Its ingress column holds the added flops
and is 72.9 um wide against 56.2 um at freeze, so its die is 250.8 x 491.4 um (123,258
um\ :sup:`2`, run top-l) against the frozen 234.1 x 491.4 um. Beside its 33.25 um column of
SRAMs the ingress logic takes 39.7 um at 55% utilization. At the frozen width it would have 23.0
um, or 95% utilization, which cannot be placed and routed, so the top's die-area goal stays open.

The slice's request queues and decide stage changed after freeze for a case of the breach run
in which a request of a flushed line that waited in a queue across the FREE reopened the line. The
FREE now marks such requests (section Tracker).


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
     - At most 1.5 times the planned count in synthesis, buffers and ties aside: 56,000 for the
       slice and 64,000 for the top without the slices, the top's figure planned from its synthesis
       at RTL freeze (section Outline)

The workload run on the frozen RTL measured ``fp32_line_cycles`` = 3.43 and ``bf16_line_cycles``
= 4.0 against 2 and 4. In FP32 the spacing of three cycles between transfers to one entry and the
ingress buffer of four contributions, each held for 9 to 13 cycles, limited it. The changed design
is expected at 2.0 and 4.0 (section Throughput), which meets the FP32 limit with no margin.


Decisions
=========

The following points were left open by the first version of the plan and are settled here.

Request after both beats
   The ingress sends a request only when beat 1 is in and the pairing is good, and the two beats
   stay together from there. A release can then never read a staging slot whose second beat has
   not arrived. This costs no cycle on the in-turn path, because the hash and the table read are
   done on beat 0.

Lapse and admission
   A transfer not admitted in the cycle in which it stands at the slice's output lapses. A lapsed grant is parked and a lapsed
   release is retried. Admitted beats therefore reach the lanes at a fixed distance from the
   decision, within the reach of the forwarding history, and the slice spaces its transfers so
   that they never meet at its input.

Speculative issue and void
   The admission result is usable in the slice two cycles after issue, one cycle too late for a
   second transfer to the same entry two cycles after the first. The slice advances the next port
   at issue and voids the one transfer that can follow a lapse, and the top parks a void grant as
   it parks a lapsed one. Returning the admission in time would need the arbiter's result to enter
   the decision in the cycle in which it crosses the slice edge, on top of a decide stage that
   already missed setup. A fixed admission schedule per stream would make a slice wait for the
   stream of the next rank. Both were left.

Pick in rank order
   The pick stage passes over a head when another head names the same entry with a lower port,
   so contributions of one line that arrive together are decided in rank order and none is parked.
   This compares the four heads' entries and ports, which are in registers, and needs no read of
   the table.

Waiting heads first
   The pick stage serves a head that waited in its queue before one that arrived in this cycle.
   With round robin alone a new head could overtake one held back by a decide-stage hold, the
   slice then asked for the stream of another slice's transfer, the loser lapsed, and the
   releases that followed kept the slices out of step. The workload run measured
   ``fp32_line_cycles`` at 3.242 with round robin alone and 2.000 with this rule, with
   ``bf16_line_cycles`` at 4.000 in both. Serving the oldest head by an arrival stamp instead
   reached 2.000 in FP32 but 5.776 in BF16, where every slice has heads on all streams and round
   robin keeps the slices on different streams.

Writes from registers
   Every write of the entry table comes from the write-back register, the resolution register or
   the flush command, and the line fields are written into a free entry whatever the outcome. The
   decision's outcome then drives a few registers instead of the enables of 32 entries, which was
   the larger part of the setup miss of slice-f.

Buffer of eight with request credits
   Eight entries carry a stream at full rate with up to two slots of waiting in the slice (section
   Contribution buffer). A credit of four requests per slice keeps the slice's request queue at
   four per stream, so the slice does not grow.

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
   The top's result output stage drives valid from a flop and takes result_ready from the pin. It
   returns one credit per beat that leaves, and the slice sends a beat only with a credit.
   result_ready then never reaches the slice. The credits cover the five-cycle round trip and the
   stage holds every beat they allow in flight (section Result queue and credits), so a stream with
   ready high runs at one beat per cycle.

Result places counted one cycle late
   The tracker checks a registered count of reserved places, so a place returned in a cycle is
   seen free only in the next one. Counting the return of that cycle would save one of the five
   places, but it would put the result unit's send logic, which depends on the credits and the
   queue count, into the hold. The hold drives the pick and read registers and the queue pops,
   and the decide stage already holds failing setup paths of the slice.

The model checks (section Model checking) forced the following decisions.

A park cancels an older park to its slot
   A park into a staging slot cancels an older park write to the same slot that is still pending
   in the contribution buffer. Such a write can only belong to a flushed line, because an open
   line has at most one contribution per slot. Without the cancel, the park engine could write
   the stale beats after the new ones. The contribution buffer of the ingress does the cancel.

A FREE marks the requests already in the slice
   Without the mark, a request of the flushed line that waits in a request queue across the FREE
   reopens the line, which then never finishes, or meets the entry's next line. Holding the FREE
   until no such request waits would drop the next line's contributions, because the switch may
   start that line on another stream while an old request still waits behind a stalled head. A
   line epoch per entry would add a compare to the decide stage, which already holds failing setup
   paths of the slice. The mark is one register per queue slot and decision, read before the entry
   (section Tracker), and software's only condition for the FREE is that the switch sends no more
   contributions of the flushed line.

Park before release
   The ingress applies a PARK decision before the earliest release of that slot can reach it.
   The release then always finds the contribution parked or waiting to be written, and in the
   second case takes its beats from the buffer.

Return distance
   One chunk returns to the adder 2 cycles after its previous pass at the least in FP32 and 4
   cycles in BF16, and always an even number of cycles after it, because transfers are issued on
   even cycles (section Transfers and admission). This sets the sources of the operand: the sum
   register for 2, the history for 4 and the SRAM for 6 and more (section Units and pipeline).

Flushed beats pass the lanes
   Beats of a flushed line that were admitted before the flush still pass the lanes, and unless they
   complete the line no result is sent. They need no cancel path, because the partial sum that they
   leave is never read. The next line of the entry starts with its rank 0, which does not read the
   partial sum.
