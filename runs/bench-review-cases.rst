=======================================
Bench cases for the throughput review
=======================================

The review of the throughput change left TC-2 to TC-7 and TC-9 without a directed bench case, and
the edge at which a FREE separates marked from unmarked requests (M-2) was stated in *Mayapple-NRE
interface*, section Where requests meet, but never driven. The cases below were written from the
specification and the interface and added to existing runs, so design.json keeps its twelve runs
and the extra bench its two.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Finding
     - Run
     - Case
   * - TC-2
     - table
     - Rank 0 of a three-member FP32 group reads the table with beat 0. The group is rewritten
       (a member added below rank 1, rank 1 taken out, or the format set to BF16) before rank 1's
       beat 0, and the two last beats then arrive together or one or two cycles apart, at both
       cycle parities. Ranks 1 and 2 must be ranked against the captured mask and format.
   * - TC-3
     - latency
     - Four FP32, four BF16, three FP32 and two BF16 members in one cycle on every slice at both
       parities. The lower latency must equal the specification's figure and the other one more.
   * - TC-4, TC-5
     - back_to_back
     - A flush of a back-to-back line lands on every cycle from before its arrival to after its
       last grant: four members alone, and three members while lines on stream 3 flow to the other
       slices.
   * - TC-6
     - back_to_back
     - Ranks 1 to 3 are parked and rank 0 follows. A flush lands from before rank 0's grant to after
       the last release.
   * - TC-7
     - back_to_back
     - Slice 3 releases on stream 2 in the cycle in which slice 1 grants on it, after slice 1 was the
       last slice admitted there, so slice 1's grant lapses. One member gives a lapsed last member,
       two members (FP32 only) a lapsed grant and a void last member. The flush of slice 1's entry
       is swept around the lapse, twice at each offset, and slice 1 must finish lines afterwards.
   * - TC-9
     - back_to_back
     - 24 lines of four members to slice 0 on all four streams at full rate, with six lines of other
       slices releasing on stream 3 among them. Every line must come back and ready must fall.
   * - M-2 edge
     - breach
     - Rank 0 of the entry's next line is accepted at A + 1 and rank 1 at A + 2, where A is the edge
       of the ENTRY_FREE handshakes. Rank 0 must be dropped as FLUSHED and rank 1 must open the
       line, on an idle slice and with both requests queued behind a last member without result
       space.
   * - FREE and credit wait
     - breach, known_miss=credit
     - A late member of a flushed line waits in its ingress for a credit behind four requests of
       its stream when the FREE arrives. It must be dropped as FLUSHED.

Timing that the cases rely on
=============================

Each flush case computes its expected outcome from the cycle in which the flush acts and from the
issue cycles, with no look inside the design.

* A command acts in the slice in the cycle that ends four edges after its write's handshakes. This
  follows from the FREE edge in the interface (a last beat at A + 1 reaches the slice's edge
  register in the FREE's cycle) and holds for a flush, which uses the same command port.
* The first transfer of a line stands at the slice output in E + 6, or E + 7 when E + 6 is not an
  issue cycle, where E is the edge of its last beat. The bench finds the issue parity from a lone
  line's latency (15 or 17 cycles in an issue cycle, one more otherwise).
* Member r of a back-to-back line is decided in the cycle before its transfer, first transfer plus
  2r in FP32 and 4r in BF16, and is dropped when the flush acts in that cycle or earlier. The line
  sends its result only when no member was dropped.
* A release is issued four cycles after the previous transfer to its entry, and a lapsed grant is
  released six cycles after it (*Mayapple-NRE throughput change*, case 3). A release is stopped by
  a flush that acts in its decision cycle or earlier.

Commands are written on AXI edges, and transfers are issued on even cycles, so a flush reaches only
cycles of one parity against the issue cycles. The back-to-back runs therefore repeat the flush
cases after a core reset released one cycle later, which moves the issue cycles by one.

After each flushed line, the FLUSHED drop count must match, a contribution of another line to the
entry must be dropped as FLUSHED, and after the FREE every line must finish.

Results
=======

All runs of ``make bench`` (BENCH_JOBS=3) pass on commit 83bdc5a.

.. list-table::
   :header-rows: 1

   * - Figure
     - FP32
     - BF16
     - Specification
   * - latency_simultaneous, four members
     - 21 (22 one cycle late)
     - 29 (30)
     - 21 and 29
   * - three FP32 members, two BF16 members
     - 19 (20)
     - 21 (22)
     - 19 and 21
   * - full buffers, cycles with ready low on streams 0 to 3
     - 102, 106, 116, 114
     - 218, 222, 242, 234
     -

``latency_simultaneous_cycles`` is printed as 29 beside ``latency_worst_order_cycles`` (30).
Ready never fell while the bench counted fewer than eight contributions of the stream with their
lines unfinished. A probe build, which is not part of the bench, counted five lapses and five void
transfers in slice 0 during the FP32 full-buffer case (two lapses of ranks 2 and 3) and one lapse of
rank 2 or 3 in BF16.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (cycles, s)
     - After (cycles, s)
   * - latency
     - 3,936, 0.54
     - 4,896, 0.56
   * - table
     - 1,192, 0.33
     - 2,902, 0.49
   * - breach, known_miss=m2
     - 19,530, 4.3
     - 20,212, 3.1
   * - back_to_back, FP32
     - 3,686, 0.83
     - 25,420, 3.8
   * - back_to_back, BF16
     - 4,148, 0.95
     - 22,502, 4.2
   * - make bench, 14 runs
     - 16.1 s
     - 22.8 s

Faults put back into the tracker
================================

Each fault of the review was put back into a copy of the tracker outside the repository, and the
bench was built against it and run. The breach and table runs pass on the faults of TC-4 and TC-7,
as the review table says of the runs before these cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - TC-4, the write-back wins over a flush at one edge
     - back_to_back fails in both formats (result sent after a flush before the last member)
   * - TC-2, read stage takes mask and format from its own request when rank 0 opens the entry
     - table fails (line never finished); back_to_back passes
   * - TC-2, no bypass from the decide stage at all
     - table, breach and back_to_back fail
   * - TC-5, read and release prepare stages merge the write-back and resolution but not the flush
     - back_to_back fails in both formats
   * - TC-5, held decide stage merges the write-back and resolution but not the flush
     - passes: a flush in a held cycle turns the decision into a drop in that cycle, so the held
       copy never sees it
   * - TC-6, release candidate issued without the OPEN check
     - passes: the flush also clears the next port and the parked records, which stops the release
   * - TC-6, OPEN check removed and the flush not clearing next port and parked records
     - back_to_back fails in both formats (result after the flush)
   * - TC-7, result place returned only while the entry is OPEN
     - back_to_back fails in both formats (slice 1's lines never finish)

Known miss
==========

``+test=breach +known_miss=credit`` fails and is listed in BENCH_MISSES (``make bench-misses``)::

   ERROR 23376.5 ns, cycle 19878: late member waiting for a credit at a FREE: DROP_COUNT[FLUSHED] reads 31, expected 32
   ERROR 23400.0 ns, cycle 19898: after a FREE with a late member waiting for a credit: OPEN_LINES[1]: read 00000001 at 224, expected 00000000

The waiting request is not marked, as the specification states in section Lines and flushes, so it
is decided against the free entry and opens it as a parked line that never finishes. The
interface promises a drop for every contribution accepted up to A + 1, so software that frees the
entry under that rule can leave it open. The case stays until the ingress marks waiting requests.

Not covered
===========

* A flush in the same cycle as an arriving contribution, whose order the interface leaves free.
* The held decide stage's merge of a flush cannot be observed (see the table above), and TC-6's
  two guards can only be tested together.
* Whether the bypass of TC-2 is reached is shown only by the fault above. The cases do not see
  inside the slice.
* TC-9's lapses in the full-buffer case come from contention that the bench arranges but cannot
  see, and were counted only by the probe build. The case checks the whole result of every line
  and the ready rule, not the lapses themselves.
* TC-1, TC-8 and TC-10 have no bench case: TC-1 is covered by the tracker model, TC-8 is timing,
  and TC-10 is a flop count.
* The mutant check was not run, because its proofs need more than 20 GB.

Sign-off
========

``signoff run signoff/mayapple_slice.toml --only lock,design,bench,coverage -j 3`` and the same for
signoff/mayapple.toml pass on commit 83bdc5a, with the lock not applicable.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Design runs, simulated time
   * - slice
     - 12 runs pass
     - 660 of 660
     - 225 of 225
     - 11.2 s
   * - top
     - 12 runs pass
     - 1,121 of 1,121
     - 417 of 417
     - 14.5 s

The new figures ``bench_latency_simultaneous_*`` are not yet in runs/signoff.csv, so the record
check of a full sign-off run will list them until it is run with ``--record``.
