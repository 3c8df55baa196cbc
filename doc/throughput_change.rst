==============================
Mayapple-NRE throughput change
==============================

A slice takes the contributions of one line back to back, one every two cycles in FP32 and one
every four in BF16. Its tracker issues a transfer before the admission result of the previous
transfer to the same entry is known, advancing the entry's next port at issue, and voids the one
transfer that can follow a lapse. The lanes take the previous rank's result from the sum register
when the passes are two cycles apart and from the history when they are four apart. The rules are
given in *Mayapple-NRE specification*, sections Tracker, Transfers and admission, and Units and
pipeline, and the ports in *Mayapple-NRE interface*, section Slice ports. The cases below follow
them cycle by cycle.


Worked cases
============

Every case uses the group of ports 2, 6, 9 and 13 (ranks 0 to 3) and the line at address
0x23_4567_89C0, which hashes to slice 1 and entry 11, unless it says otherwise. Contribution cr
has rank r and arrives on stream r with buffer id 0. Beat 0 of every contribution is accepted at
the pins in cycle -1 and beat 1 in cycle 0, and cycle 6 is an issue cycle, so transfers are issued
in even cycles. No other traffic is present unless the case says so.

The columns give the state at the end of the cycle.

* Buffers lists the busy buffer entries of the streams named, and what happens to them.
* Tracker gives the request in the pick (P), read (R) and decide (D) stages. A hold is an
  in-turn request waiting for a slot.
* Entry gives the entry as the next decision sees it: state, next port n, streams seen, unresolved
  count u and parked records (stream:port).
* Lanes gives stage A with the source of its operand, stage B, the sum register S and the two
  history registers H0 and H1 (one and two cycles after S). cr.k is chunk k of cr, and cr' is cr
  sent again by a release. An operand comes from -0.0 for rank 0 (first), from S (distance 2),
  from H1 (distance 4) or from the partial-sum SRAM (mem).

Cycles 0 to 4 are the same in cases 1, 2, 3 and 5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Cycle
     - Buffers
     - Tracker
     - Entry 11
   * - 0
     - c0 to c3 allocated, beat 0 in the pin registers
     -
     - FREE
   * - 1
     - Beat 0 in the buffers, beat 1 in the pin registers, table read
     -
     - FREE
   * - 2
     - Request registers of streams 0 to 3, one credit of slice 1 taken on each
     -
     - FREE
   * - 3
     - c0 to c3 busy
     - Heads c0 to c3, all for entry 11. P c0, the head with the lowest port
     - FREE
   * - 4
     - c0 to c3 busy
     - P c1, R c0
     - FREE


Case 1: four FP32 contributions back to back
--------------------------------------------

The four contributions are in turn one after the other. Each is decided against the next port
that its predecessor set at issue, two cycles before that predecessor's admission result is
known, and each pass takes its predecessor's result from the sum register.

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 19 20 22

   * - Cycle
     - Buffers
     - Tracker
     - Transfer and admission
     - Entry 11
     - Lanes
   * - 5
     - c0 to c3 busy
     - P c2, R c1, D c0: FREE, enabled, no member below port 2, GRANT. Line fields written
     -
     - OPEN, n 6, seen 0, u 1
     -
   * - 6
     - c0 to c3 busy
     - R c2, D c1 in turn, hold (7 is not an issue cycle). P waits
     - GRANT c0 (stream 0), admitted
     - OPEN, n 6, seen 0, u 1
     -
   * - 7
     - c0: beat 0 read, credit back
     - P c3, R c2, D c1: GRANT
     - Admission at ingress 0
     - n 9, seen 0 1, u 2
     -
   * - 8
     - c0: beat 1 read, freed at the end (9 cycles)
     - R c3, D c2 in turn, hold
     - GRANT c1 (stream 1), admitted. c0 admitted, usable in slice 1, pass c0 starts
     - n 9, seen 0 1, u 1
     -
   * - 9
     - c1: beat 0 read, credit back
     - R c3, D c2: GRANT
     - c0 beat 0 in the crossbar register
     - n 13, seen 0 1 2, u 2
     -
   * - 10
     - c1 freed at the end (11 cycles)
     - D c3 in turn, last member, result space, hold
     - GRANT c2 (stream 2), admitted. c1 usable, pass c1 starts
     - n 13, seen 0 1 2, u 1
     - A c0.0 first
   * - 11
     - c2: beat 0 read, credit back
     - D c3: GRANT, result place reserved
     -
     - n none, seen 0 to 3, u 2
     - A c0.1 first, B c0.0
   * - 12
     - c2 freed at the end (13 cycles)
     -
     - GRANT c3 (stream 3), admitted. c2 usable, pass c2 starts
     - n none, u 1
     - A c1.0 from S, B c0.1, S c0.0 (to SRAM)
   * - 13
     - c3: beat 0 read, credit back
     -
     -
     - n none, u 1
     - A c1.1 from S, B c1.0, S c0.1, H0 c0.0
   * - 14
     - c3 freed at the end (15 cycles)
     -
     - c3 usable, last member admitted, pass c3 starts
     - FREE
     - A c2.0 from S, B c1.1, S c1.0, H0 c0.1, H1 c0.0
   * - 15
     -
     -
     -
     - FREE
     - A c2.1 from S, B c2.0, S c1.1, H0 c1.0, H1 c0.1
   * - 16
     -
     -
     -
     - FREE
     - A c3.0 from S, B c2.1, S c2.0, H0 c1.1, H1 c1.0
   * - 17
     -
     -
     -
     - FREE
     - A c3.1 from S, B c3.0, S c2.1, H0 c2.0, H1 c1.1
   * - 18
     -
     -
     -
     - FREE
     - B c3.1, S c3.0 to the result unit, H0 c2.1, H1 c2.0
   * - 19
     -
     -
     - Result beat 0 in the slice output register
     - FREE
     - S c3.1 to the result unit, H0 c3.0, H1 c2.1
   * - 20
     -
     -
     - Beat 0 at the east pins
     -
     -
   * - 21
     -
     -
     - Beat 1 at the east pins
     -
     -

The transfers go out in cycles 6, 8, 10 and 12, two cycles apart. Each pass selects its operand
in the cycle after it starts, when its predecessor's same chunk is in stage B, and takes it from
the sum register one cycle later. The line leaves in cycle 21. Stream 3's contribution stays 15
cycles in its buffer, within the eight entries.


Case 2: four BF16 contributions back to back
--------------------------------------------

The slice spaces BF16 transfers by four cycles, so each decision holds three cycles and every
pass is four cycles after its predecessor's, which takes the operand from H1. The admission result
of each transfer is known before the next is decided, so nothing is speculative here.

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 19 20 22

   * - Cycle
     - Buffers
     - Tracker
     - Transfer and admission
     - Entry 11
     - Lanes
   * - 5
     - c0 to c3 busy
     - P c2, R c1, D c0: GRANT
     -
     - OPEN, n 6, seen 0, u 1
     -
   * - 6
     - c0 to c3 busy
     - R c2, D c1 hold until a slot in 10
     - GRANT c0, admitted
     - n 6, u 1
     -
   * - 7
     - c0: beat 0 read
     - D c1 hold
     - Admission at ingress 0
     - n 6, u 1
     -
   * - 8
     - c0 freed at the end (9 cycles)
     - D c1 hold
     - c0 usable, pass c0 starts
     - n 6, u 0
     -
   * - 9
     - c1 to c3 busy
     - P c3, R c2, D c1: GRANT
     -
     - n 9, seen 0 1, u 1
     -
   * - 10
     -
     - R c3, D c2 hold until 14
     - GRANT c1, admitted
     - n 9, u 1
     - A c0.0 first
   * - 11
     - c1: beat 0 read
     - D c2 hold
     -
     - n 9, u 1
     - A c0.1 first, B c0.0
   * - 12
     - c1 freed at the end (13 cycles)
     - D c2 hold
     - c1 usable, pass c1 starts
     - n 9, u 0
     - A c0.2 first, B c0.1, S c0.0
   * - 13
     -
     - D c2: GRANT
     -
     - n 13, seen 0 1 2, u 1
     - A c0.3 first, B c0.2, S c0.1, H0 c0.0
   * - 14
     -
     - R c3 moves to D, hold until 18
     - GRANT c2, admitted
     - n 13, u 1
     - A c1.0 from H1, B c0.3, S c0.2, H0 c0.1, H1 c0.0
   * - 15
     - c2: beat 0 read
     - D c3 hold
     -
     - n 13, u 1
     - A c1.1 from H1, B c1.0, S c0.3, H0 c0.2, H1 c0.1
   * - 16
     - c2 freed at the end (17 cycles)
     - D c3 hold
     - c2 usable, pass c2 starts
     - n 13, u 0
     - A c1.2 from H1, B c1.1, S c1.0, H0 c0.3, H1 c0.2
   * - 17
     -
     - D c3: GRANT, result place reserved
     -
     - n none, seen 0 to 3, u 1
     - A c1.3 from H1, B c1.2, S c1.1, H0 c1.0, H1 c0.3
   * - 18
     -
     -
     - GRANT c3, admitted
     - n none, u 1
     - A c2.0 from H1, B c1.3, S c1.2, H0 c1.1, H1 c1.0
   * - 19
     - c3: beat 0 read
     -
     -
     - n none, u 1
     - A c2.1 from H1, B c2.0, S c1.3, H0 c1.2, H1 c1.1
   * - 20
     - c3 freed at the end (21 cycles)
     -
     - c3 usable, last member admitted, pass c3 starts
     - FREE
     - A c2.2 from H1, B c2.1, S c2.0, H0 c1.3, H1 c1.2
   * - 21
     -
     -
     -
     - FREE
     - A c2.3 from H1, B c2.2, S c2.1, H0 c2.0, H1 c1.3
   * - 22
     -
     -
     -
     - FREE
     - A c3.0 from H1, B c2.3, S c2.2, H0 c2.1, H1 c2.0
   * - 23
     -
     -
     -
     - FREE
     - A c3.1 from H1, B c3.0, S c2.3, H0 c2.2, H1 c2.1
   * - 24
     -
     -
     -
     - FREE
     - A c3.2 from H1, B c3.1, S c3.0 kept for rounding, H0 c2.3, H1 c2.2
   * - 25
     -
     -
     -
     - FREE
     - A c3.3 from H1, B c3.2, S c3.1, result beat 0 to the result unit
   * - 26
     -
     -
     - Result beat 0 in the slice output register
     - FREE
     - B c3.3, S c3.2 kept for rounding
   * - 27
     -
     -
     - Beat 0 at the east pins
     - FREE
     - S c3.3, result beat 1 to the result unit
   * - 28
     -
     -
     - Result beat 1 in the slice output register
     -
     -
   * - 29
     -
     -
     - Beat 1 at the east pins
     -
     -

In the passes of cycle 10 to 13 every chunk of c0 is rank 0 and takes -0.0. Chunk k of cr enters
stage A in cycle 10 + 4r + k and its predecessor's result is in H1 in that cycle. The SRAM write of
that result and the read for the later pass fall on one edge, which returns the old word, so H1
is required. Stream 3's contribution stays 21 cycles. In BF16 the slices take half the stream
rate, so long stays are usual and ready holds the streams back.


Case 3: a lapse in the middle of an FP32 run
--------------------------------------------

Case 1 again, except that slice 2 also asks for stream 1 in cycle 8 and stream 1's arbiter, whose
round robin looks at slice 2 first, admits it. c1 lapses, c2, issued in cycle 10 before the lapse
could be seen, is void, and c3 is decided after the lapse and parked. The three are then sent
from staging by releases in rank order. Cycles up to 7 are those of case 1.

.. list-table::
   :header-rows: 1
   :widths: 5 19 17 19 20 20

   * - Cycle
     - Buffers and staging
     - Tracker
     - Transfer and admission
     - Entry 11
     - Lanes
   * - 8
     - c0 freed at the end
     - R c3, D c2 in turn (n 9), hold
     - GRANT c1 (stream 1), not admitted. c0 usable, pass c0 starts
     - OPEN, n 9, seen 0 1, u 1
     -
   * - 9
     - Lapse at ingress 1: c1 marked for parking at {1, 11}, credit back
     - R c3, D c2: GRANT
     -
     - n 13, seen 0 1 2, u 2
     -
   * - 10
     - c1 beat 0 written to staging
     - D c3 in turn (n 13), hold
     - GRANT c2 (stream 2), admitted. c1 usable: lapsed. c2 is to the same entry, so it is void
     - n 6, parked 1:6, u 1
     - A c0.0 first
   * - 11
     - c1 beat 1 written, c1 freed at the end (12 cycles). Ingress 2 reads c2 beat 0
     - D c3: out of turn (n 6), PARK. Release select: entry 11 (n 6, parked 1:6)
     - transfer_void high
     - n 6, seen 0 to 3, parked 1:6 3:13, u 1
     - A c0.1 first, B c0.0
   * - 12
     - Void register at ingress 2: c2 marked for parking at {1, 11} instead of freed. PARK of c3
       at ingress 3
     - Release prepare: stream 1, port 6, then 9
     - c2 usable: admitted but void, no pass
     - n 6, parked 1:6 2:9 3:13, u 0
     - B c0.1, S c0.0 (to SRAM)
   * - 13
     - c2 and c3 beat 0 written
     - Release c1 takes the slot in 14
     -
     - n 9, u 1
     - S c0.1 (to SRAM), H0 c0.0
   * - 14
     - c2 and c3 beat 1 written, both freed at the end (15 cycles)
     - Release select: entry 11 (n 9, parked 2:9)
     - RELEASE c1' (stream 1), admitted. c2's void beat 0 reaches the slice and is ignored
     - n 9, u 1
     - H0 c0.1, H1 c0.0
   * - 15
     - Staging read of {1, 11, 0} on stream 1
     - Release prepare: stream 2, port 9, then 13
     -
     - n 9, u 1
     - H1 c0.1
   * - 16
     - Staging read of {1, 11, 1}
     - Release c2 waits (17 is not an issue cycle)
     - c1' usable: admitted, pass c1' starts (SRAM read of {11, 0})
     - n 9, parked 2:9 3:13, u 0
     -
   * - 17
     -
     - Release c2 takes the slot in 18
     -
     - n 13, u 1
     -
   * - 18
     - Stream 2 staging read follows in 19 and 20
     - Release select: entry 11 (n 13, parked 3:13)
     - RELEASE c2' (stream 2), admitted
     - n 13, u 1
     - A c1'.0 from mem (c0.0)
   * - 19
     -
     - Release prepare: stream 3, port 13, last
     -
     - n 13, u 1
     - A c1'.1 from mem (c0.1), B c1'.0
   * - 20
     -
     - Release c3 waits
     - c2' usable: admitted, pass c2' starts
     - n 13, parked 3:13, u 0
     - B c1'.1, S c1'.0
   * - 21
     -
     - Release c3 takes the slot in 22, result place reserved
     -
     - n none, u 1
     - S c1'.1, H0 c1'.0
   * - 22
     - Stream 3 staging read follows in 23 and 24
     -
     - RELEASE c3' (stream 3), admitted
     - n none, u 1
     - A c2'.0 from H1 (c1'.0), H0 c1'.1, H1 c1'.0
   * - 23
     -
     -
     -
     - n none, u 1
     - A c2'.1 from H1 (c1'.1), B c2'.0, H1 c1'.1
   * - 24
     -
     -
     - c3' usable, last member admitted, pass c3' starts
     - FREE
     - B c2'.1, S c2'.0
   * - 25
     -
     -
     -
     - FREE
     - S c2'.1, H0 c2'.0
   * - 26
     -
     -
     -
     - FREE
     - A c3'.0 from H1 (c2'.0), H0 c2'.1, H1 c2'.0
   * - 27
     -
     -
     -
     - FREE
     - A c3'.1 from H1 (c2'.1), B c3'.0, H1 c2'.1
   * - 28
     -
     -
     -
     - FREE
     - B c3'.1, S c3'.0 to the result unit
   * - 29
     -
     -
     - Result beat 0 in the slice output register
     - FREE
     - S c3'.1 to the result unit
   * - 30
     -
     -
     - Beat 0 at the east pins
     -
     -
   * - 31
     -
     -
     - Beat 1 at the east pins
     -
     -

c2's beats reach slice 1's input register in cycles 14 and 15 and pass no lane, because its pass
was never started. c1' is eight cycles after c0 and reads c0's result from the SRAM, which was
written at the end of cycle 12, and c2' and c3' are four cycles after their predecessors and take
H1. The sum is ((c0 + c1) + c2) + c3, as in case 1, and the line leaves in cycle 31 instead of
21. A lapse costs the run ten cycles and three staging writes and reads.

The decide stage in cycle 10 still sees n 13, because the lapse became usable in that cycle. It
holds c3 for the slot in 12 as in case 1, but the next cycle, with the lapse merged, parks it. Had
the slot been free in 11, c3 would have been granted in 10 and issued in 11, which the issue on
even cycles rules out.


Case 4: two slices ask for one stream
-------------------------------------

Slice 0 opens line A at entry 3 with the group of ports 4 and 25 (FP32). Contribution a0 (port 4)
arrives on stream 2 and a1 (port 25) on stream 0, both with buffer id 0 and the timing of the cases
above. Slice 3 has line B at entry 7 with ports 20 and 25: b1 (port 25) was parked earlier in
stream 2's staging slot {3, 7}, and b0 (port 20) arrived on stream 1 four cycles before a0, so
slice 3 granted b0 in cycle 2 and releases b1 in cycle 6. In cycle 6 slice 0's grant of a0 and
slice 3's release of b1 both ask for stream 2. Stream 2's arbiter admitted slice 2 last, so it
looks at slice 3 first and admits the release. a0 lapses, and a1, issued by slice 0 in cycle 8,
is void.

.. list-table::
   :header-rows: 1
   :widths: 5 21 19 21 17 17

   * - Cycle
     - Ingress 2 and 0
     - Slice 0 tracker
     - Transfers and admission
     - Slice 0 entry 3
     - Slice 3 entry 7
   * - 3
     - a0 (stream 2) and a1 (stream 0) busy
     - P a0, a1 passed over (same entry, higher port)
     -
     - FREE
     - OPEN, n 25, parked 2:25, u 1
   * - 4
     -
     - P a1, R a0
     - b0 usable in slice 3: admitted
     - FREE
     - n 25, parked 2:25, u 0
   * - 5
     -
     - R a1, D a0: GRANT
     - Slice 3 decides the release of b1
     - OPEN, n 25, seen 2, u 1
     - n none, u 1
   * - 6
     -
     - D a1 in turn, hold
     - GRANT a0 (slice 0, stream 2) and RELEASE b1 (slice 3, stream 2). Arbiter 2 admits b1, a0
       lapses
     - n 25, u 1
     - n none, u 1
   * - 7
     - Ingress 2: staging read of {3, 7, 0}. Lapse of a0: marked for parking at {0, 3}, credit
       back
     - D a1: GRANT
     - Admission of b1 at ingress 2
     - n none, seen 0 2, u 2
     - n none, u 1
   * - 8
     - Ingress 2: staging read of {3, 7, 1}, beat 0 of b1 on the stream
     -
     - GRANT a1 (slice 0, stream 0), admitted. a0 usable: lapsed, so a1 is void. b1 usable in
       slice 3: admitted
     - n 4, parked 2:4, u 1
     - FREE
   * - 9
     - Ingress 2: park write of a0 beat 0. Ingress 0: a1 beat 0 read
     - Release select: entry 3 (n 4, parked 2:4)
     - transfer_void of slice 0 high. Crossbar register of slice 3 holds b1 beat 0
     - n 4, u 1
     - FREE
   * - 10
     - Ingress 2: a0 beat 1 written, a0 freed at the end (11 cycles). Ingress 0: void register
       set, a1 marked for parking at {0, 3}
     - Release prepare: stream 2, port 4, then 25
     - a1 usable: admitted but void, no pass. b1 beat 0 in slice 3's input register
     - n 4, parked 0:25 2:4, u 0
     - FREE
   * - 11
     - Ingress 0: a1 beat 0 written
     - Release a0 takes the slot in 12
     -
     - n 25, u 1
     - FREE
   * - 12
     - Ingress 0: a1 beat 1 written, a1 freed at the end (13 cycles)
     - Release select: entry 3 (n 25, parked 0:25)
     - RELEASE a0' (slice 0, stream 2), admitted. a1's void beat 0 reaches slice 0, ignored
     - n 25, u 1
     - FREE
   * - 13
     - Ingress 2: staging read of {0, 3, 0}
     - Release prepare: stream 0, port 25, last
     -
     - n 25, u 1
     - FREE
   * - 14
     - Ingress 2: staging read of {0, 3, 1}
     - Release a1 waits (15 is not an issue cycle)
     - a0' usable: admitted, pass a0' starts
     - n 25, parked 0:25, u 0
     - FREE
   * - 15
     -
     - Release a1 takes the slot in 16, result place reserved
     -
     - n none, u 1
     - FREE
   * - 16
     - Ingress 0: staging read follows in 17 and 18
     -
     - RELEASE a1' (slice 0, stream 0), admitted
     - n none, u 1
     - FREE
   * - 18
     -
     -
     - a1' usable, last member admitted, pass a1' starts
     - FREE
     - FREE

In slice 0's lanes, a0' enters stage A in cycles 16 and 17 with -0.0, and a1' in cycles 20 and 21
from H1, four cycles later. The result leaves slice 0 with beat 0 at the pins in cycle 24 and
beat 1 in 25. In slice 3, b0 enters stage A in 6 and 7, b1 in 10 and 11 from H1, and line B leaves
in cycles 14 and 15. Stream 2 carries b1's beats to slice 3 in cycles 8 and 9 and a0's to slice 0
in cycles 14 and 15. a0's park writes wait in cycles 7 and 8 while the release of b1 reads the
staging SRAM, and they complete before a0's release reaches the ingress, so that release reads
staging. Had slice 3 not asked for stream 2, a0 would have been admitted and line A would have
left in cycles 16 and 17.


Case 5: a flush in the middle of an FP32 run
--------------------------------------------

Case 1 again, with a write to ENTRY_FLUSH for slice 1 and entry 11 that reaches slice 1's edge
register in cycle 9. c0 and c1 were issued before the flush and are not recalled. c2 and c3 are
decided after it and dropped.

.. list-table::
   :header-rows: 1
   :widths: 5 20 20 20 15 20

   * - Cycle
     - Buffers
     - Tracker
     - Transfer and admission
     - Entry 11
     - Lanes
   * - 8
     - c0 freed at the end
     - R c3, D c2 in turn, hold
     - GRANT c1 (stream 1), admitted. c0 usable, pass c0 starts
     - OPEN, n 9, seen 0 1, u 1
     -
   * - 9
     - c1: beat 0 read
     - Flush at the slice edge, acting before the decision. D c2: DROP, FLUSHED. R c3
     - c0 beat 0 in the crossbar register
     - FLUSHED, no parked records, u 0
     -
   * - 10
     - c1 freed at the end. Drop of c2 at ingress 2, c2 freed, credit back
     - D c3: DROP, FLUSHED
     - c1 usable: admitted, not void, pass c1 starts. The entry is FLUSHED and does not change
     - FLUSHED
     - A c0.0 first
   * - 11
     - Drop of c3 at ingress 3, c3 freed, credit back
     -
     -
     - FLUSHED
     - A c0.1 first, B c0.0
   * - 12
     -
     -
     -
     - FLUSHED
     - A c1.0 from S, B c0.1, S c0.0
   * - 13
     -
     -
     -
     - FLUSHED
     - A c1.1 from S, B c1.0, S c0.1, H0 c0.0
   * - 14
     -
     -
     -
     - FLUSHED
     - B c1.1, S c1.0 to SRAM {11, 0}, H0 c0.1, H1 c0.0
   * - 15
     -
     -
     -
     - FLUSHED
     - S c1.1 to SRAM {11, 1}, H0 c1.0, H1 c0.1

DROP_COUNT[6] rises by two and STATUS bit 6 is set. No result is sent, because c1 is not the last
member. The partial sum c0 + c1 stays in the SRAM and is never read, since the next line of entry
11 starts with its rank 0. The entry stays FLUSHED until software writes ENTRY_FREE.

Had stream 1's arbiter not admitted c1 in cycle 8, the lapse would have reached the slice in
cycle 10 with the entry already FLUSHED. The slice then records nothing, c1 stays parked in
stream 1's staging slot {1, 11} and is never released, and the next park to that slot cancels or
overwrites it. A transfer issued in cycle 10 to entry 11 would still be void, because the void
follows the transfers in flight and not the entry, but none is issued, since the decide stage
dropped c2 in cycle 9.


Changes by module
=================

RTL
---

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Change
   * - ``mayapple_slice_tracker``
     - Pick, read and decide stages with the hold, pick in rank order among heads of one entry
       and of waiting heads before new ones, pop at pick. Write-back registers for the decision
       and for an issued release and the resolution register as the only sources of table
       writes, with their merges in the read, decide, release select and release candidate
       stages, and a flush over all of them at one edge. Held requests and the release candidate
       merged in every cycle. Line fields written into a free entry whatever the outcome, and
       taken by the read stage from the decide stage when it writes them. Next port of 6 bits
       with none, unresolved count in place of the pending bit, next port advanced at issue and
       set back on a lapse but not on a void. Transfer pipeline with a void bit, void register
       and output. Release select and prepare stages without the guess from the resolving
       transfer. Result place returned on a lapsed or void last member whatever the entry's
       state, pass started only for an admitted transfer that is not void.
   * - ``mayapple_slice``
     - transfer_void output, req_id of 3 bits per stream, req_ack_id and grant_id of 3 bits,
       request width of the queues.
   * - ``mayapple_slice_queue``
     - Pop when the pick stage takes the head. Depth stays four.
   * - ``mayapple_slice_accumulator``
     - Operand selects for the sum register (distance 2), H1 (distance 4) and the SRAM only, the
       distance-3 compare removed, selects one-hot and registered in four copies per lane.
   * - ``mayapple_slice_lane``
     - Operand select of -0.0, sum register, history H1 and SRAM word, with a select copy per
       byte.
   * - ``mayapple_slice_result``
     - No change. The tracker cancels the reserved place of a void last member as of a lapsed one.
   * - ``mayapple_contribution_buffer``
     - Eight entries and 3-bit ids. Read select and staging port use registered at the end of T,
       in four copies, one per 64-bit quarter. Release hit compared in T+1 and registered, its
       beats read in T+2 and T+3 through a read port of their own, because a grant admitted two
       cycles after the release reads the main port in T+3. A void transfer from the buffer
       parked at its slot in T+2 instead of freed.
   * - ``mayapple_ingress``
     - Four request credits per slice, returned on the decision, admission or lapse. Requests
       held in completion order, in a wait queue of eight places, while the slice of the oldest
       has no credit. Ready from eight entries.
   * - ``mayapple_crossbar``
     - Void register per slice, routed to the ingress of the admitted transfer by the registered
       admitted slice. Ids of 3 bits on decisions, lapses and admissions.
   * - ``mayapple_stream_arbiter``
     - admit_id of 3 bits, and the admission registers given to the ingress as one-hot selects in
       four copies.
   * - ``mayapple``
     - Wiring of transfer_void and of the wider ids.

The slice's SDC lists transfer_void with the other crossing outputs. The slice's west edge grows
from 652 to 659 pins, and the top's ingress column must be widened for the 8,192 added flops,
which moves the outline.

Murphi models
-------------

Both models must be run again with the new spacing, and each counterexample becomes a bench case.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Change
   * - Tracker model
     - Pick, read and decide stages with the hold and the pick in rank order. Write-back and
       resolution registers with their merges. Next port advanced at issue, unresolved count,
       lapse of any transfer chosen freely in the resolution cycle, set-back and void. Release
       select and prepare stages. Spacing of two cycles in FP32 and four in BF16 on even cycles.
       Operand sources for distances 2, 4 and 6 or more. Invariants: no more than two unresolved
       transfers per entry, no grant decided while an admission result of its entry becomes
       usable, passes of one chunk never 1, 3 or 5 cycles apart, each operand the latest sum of its
       chunk, a void transfer never passes the lanes. The streams must send the members of a line
       in the same cycle as well as spread out, so that back-to-back runs occur.
   * - Ordering model
     - A void message from a slice after an admitted transfer, which parks a grant at its slot
       and leaves a release parked. A lapse followed by a void on another stream. A flush between
       a transfer and its void. Two slices admitted on one stream in one step. Request credits may
       stay left out, and the model says so.

Bench cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Check
   * - Back to back, FP32
     - Four members of one line on four streams in the same cycle, and with offsets of 0 to 8
       cycles. Sum, result cycle (21 for the same cycle), transfers to one entry two cycles apart,
       and the distance-two operand select used.
   * - Back to back, BF16
     - As FP32, with transfers four cycles apart and the result in cycle 29 for the same cycle.
   * - Lapse in a run
     - Another slice's transfer on the same stream in the same cycle, at every rank of the run.
       Sum, void seen at the top, the void grant parked and released, result cycle (31 for case
       3).
   * - Two slices, one stream
     - A grant and a release of two slices on one stream in one cycle, with and without a
       follower to the lapsed entry. Both lines' sums and the parked slot of the loser.
   * - Flush in a run
     - A flush reaching the slice at every cycle of a back-to-back run. FLUSHED drop count, no
       result unless the last member was issued before the flush, FREE and a new line on the
       entry afterwards.
   * - Full buffer
     - One stream at full rate to one slice in BF16, so the credits run out. No request lost,
       ready low while eight contributions are held.
   * - Workload
     - ``fp32_line_cycles`` at 2.0 and ``bf16_line_cycles`` at 4.0.
   * - Latency
     - ``latency_cycles`` at most 18 (FP32 15 or 16, BF16 17 or 18) and the worst order at most 13
       cycles above it. ``latency_simultaneous_cycles`` for the members of a line in one cycle,
       21 in FP32 and 29 in BF16 with four members.


Findings of the review of the change
====================================

The review of the change found TC-1 to TC-10. The fixes below are in *Mayapple-NRE
specification* and in the RTL. Bench runs are those of ``make bench`` and of sign-off's bench
group at the slice level, and the model run is the tracker model in ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Finding
     - Fix in the specification, or reason for none
     - Covered by
   * - TC-1
     - Tracker, Transfers and admission: the next port is set back on a lapse only, and the
       result of a void transfer never changes it, admitted or not.
     - Tracker model: void admitted and void lapsed are covered, and the model with the void
       setting the next port back fails (ranks added out of order). The bench's lapse-in-a-run
       case is not yet in main.
   * - TC-2
     - Tracker, Pipeline: the read stage takes the mask, format, line and group from the decide
       stage's request when that stage writes the line fields of the same entry.
     - No run. The tracker model has no group table, and no bench run writes the table between
       two members of one line.
   * - TC-3
     - Latency: uncontended means that the last contribution meets no other work of its own line
       or of another line in the slice. Members in one cycle are contended and are reported as
       ``latency_simultaneous_cycles`` (21 in FP32, 29 in BF16 for four members).
     - Bench latency run: ``latency_cycles`` 18 (FP32 16, BF16 18). The simultaneous figure is
       not yet reported by the bench.
   * - TC-4
     - Tracker: a flush overrides the write-back and resolution registers at the same edge.
     - No directed run. The breach (M-2) and random runs, which flush, pass. The tracker model
       has no flush.
   * - TC-5
     - Tracker: a request held in the read stage reads the table again every cycle, and one held
       in the decide stage merges the write-back, resolution and flush inputs every cycle.
     - No directed run. The bench's flush-in-a-run case is not yet in main.
   * - TC-6
     - Tracker: the release candidate keeps a merged copy of its entry and is issued only while
       it shows the entry OPEN with the flush of that cycle merged. Lines and flushes: the flush
       clears the next port.
     - No directed run.
   * - TC-7
     - Lines and flushes: a lapse or void of a last member's transfer always returns its reserved
       place in the result queue.
     - No directed run. The tracker model leaves out the result unit.
   * - TC-8
     - Units and pipeline: the select copies are kept apart in synthesis, and the failing paths
       are MAJx2 carry chains, to be repaired with SLVT variants or parallel-prefix adders.
     - OpenSTA on the synthesized slice at SS without wires: loop -17.4 ps, select copy -47.4 ps,
       stage B -56.3 ps. Not closed.
   * - TC-9
     - Contribution buffer: a longer stay fills the buffer, ready falls and the stream stalls
       with no contribution lost.
     - Bench workload run, BF16 phase under back-pressure (``bf16_line_cycles`` 4.000). The
       full-buffer case is not yet in main.
   * - TC-10
     - Contribution buffer: the wait queue holds 89 bits in eight places per stream, 2,848
       flops in the top.
     - Synthesis of the top: 29,337 flops in all.

Open items of the change: the top's synthesized cell count is over its limit, the tracker's hold
and release select miss setup in synthesis (specification, section Timing), and the ordering
model has no void message yet.
