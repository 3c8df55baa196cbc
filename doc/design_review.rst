==========================
Mayapple-NRE design review
==========================

The plan was reviewed before design work and again in a second review, each time from the
requirements and the plan alone, and only faults shown by a failing case were reported. Rows DR-1 to
DR-12 come from the first review and rows R2-1 to R2-6 from the second, and each of these cases held
for the plan. Rows M-1 and M-2 are counterexamples found by the ordering model. Rows TC-1 to TC-10 come from the
review of the throughput change (*Mayapple-NRE throughput change*, section Findings of the review of
the change), made from the requirements, the specification and the change alone, and their last
column gives the runs on commit c663f96 or, where it names one, a later commit. Rows RC-1 to RC-8
come from the review of the deeper result queue, the FREE marks in the ingress, the chain split and
the capture timing of test_mode, made from the requirements and the specification alone, and their
last column gives the runs of this RTL named there. The fix named is the one now in the
specification. A later change of the architecture gets the same review. The last
column gives what the covering runs showed at RTL freeze: the bench and model results come from
signoff's bench, coverage and mutant checks on commit ef04c92, and the flow results from the first
full pass (runs/runs.rst, runs slice-c and top-b). M-2 was fixed after freeze, and its row gives the
runs on the fix.

Bench runs are named by their run name, the two Murphi models are the ordering model and the tracker
model (*Mayapple-NRE specification*, section Model checking), and flow checks are named by what they
produce.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 17 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Back-to-back contributions to one line return to the adder after two cycles (FP32), three
       (after an idle cycle) or four (BF16). Forwarding from the second adder stage alone missed
       the previous rank's sum, which was lost.
     - high
     - Adder results stay with their {entry, chunk} in a history until the partial-sum SRAM
       returns them, and each operand takes the youngest match for every distance from two cycles
       to the write-to-read delay.
     - tracker model, forward run (contributions 0 to 8 cycles apart in both formats), back-to-back
       runs (members 2 to 6 cycles apart in both formats)
     - Pass. Note that the distance-two select is never used, because transfers to one entry are at least three cycles apart.
       The back-to-back runs measure four, since transfers fall on alternate cycles, and reach
       the select once two cycles are allowed.
   * - DR-2
     - All members of a line arrive in one cycle. Rank 1 is parked and released at once, and its
       release read takes the staging port ahead of its own park write and reads a stale word.
     - high
     - A release whose slot is still in the ingress buffer takes the beats from the buffer and
       cancels the park write.
     - ordering model, order run (all members in one cycle)
     - Pass (order run, ordering model)
   * - DR-3
     - Two slices release contributions parked on one stream in the same cycle, which needs two
       staging reads and two beats on one crossbar input.
     - high
     - Each stream has an admission arbiter in the top that admits one transfer per two cycles,
       and a slice advances its next rank only on admission.
     - ordering model, order run (two slices sharing one stream)
     - Pass (ordering model, order run)
   * - DR-4
     - The latency table left out the register on each side of the slice boundary and the 4-lane
       BF16 case, which reaches about 19 cycles.
     - medium
     - The latency budget counts the registers on both sides of the slice boundary, and the slice
       keeps 8 lanes.
     - latency run (latency_cycles in both formats)
     - latency_cycles 16 (FP32 14, BF16 16) against 18
   * - DR-5
     - Four BF16 members arriving in falling port order need one more pass per waiting member and
       exceed 18 cycles.
     - medium
     - None in the design, since in-order addition is what makes sums reproducible. The limit
       applies to an uncontended line, and the worst order is reported beside it.
     - latency run (latency_worst_order_cycles)
     - latency_worst_order_cycles 28 (FP32 26, BF16 28), reported
   * - DR-6
     - scan_en switched the clock selects while staggered pulses were in flight, so late groups
       missed their last shift edge, or all groups got an edge at once.
     - high
     - scan_en and test_mode change only while both clocks are held low, with the windows of R2-4.
     - scan shift simulation through shift, capture and shift
     - The scan shift simulation passes on the routed netlists in the run of make signoff
       (commit 813211f): the slice alone (8 chains of 1,187 and 1,188 flops) and the top with
       four slices (40 chains, 55,529 flops), with no protocol error and no clock change
       inside a window. It passes again on the levels rebuilt from an empty build folder (runs
       slice-f and top-g, make signoff on commit 78514af).
   * - DR-7
     - Timed against the tester's edge, the last group's scan_out arrived about 0.7 ns late and its
       scan_in needed about 1.3 ns of hold delay.
     - medium
     - Scan ports are budgeted from the mean clock arrival of their own group, and the integration
       notes give the group offsets to the chip's test logic.
     - shift-mode signoff timing, stagger script
     - Shift-mode sign-off of the routed top (group A, commit 308401d) misses hold by 122.4 ps
       at SS from scan_in into the slices' scan inputs (121 endpoints); shift setup passes.
       On the rebuilt top (top-g, sign-off's slack check with --only on commit 78514af) the
       miss is 126.7 ps at SS (526 endpoints), and the same in the top's whole run in make
       signoff on commit 193d936.
       The stagger script fails at both corners (DR-11), so the group offsets for the chip's
       test logic are not final.
   * - DR-8
     - A group rewritten while one of its lines was open ranked a later member against the new
       mask, and the line never finished.
     - high
     - The tracker captures mask and format when the line opens and ranks the line against that
       copy, so a table write applies to lines opened later.
     - table run
     - Pass
   * - DR-9
     - Stalling a stream on a contract breach hung every line that had a member on that stream.
     - medium
     - A breach is dropped, counted and flagged in a sticky status bit. A line that cannot finish
       is cleared by a flush or by core reset.
     - breach run
     - Pass
   * - DR-10
     - In shift the kit's scan flops check D against the clock, so top-to-slice paths failed hold
       by about 1.2 ns under the stagger.
     - high
     - Each group's shift clock is a generated clock at its select, and paths between groups are
       false because scan_en selects the scan input and chains stay within one group.
     - shift-mode signoff timing, scan shift simulation
     - Shift-mode sign-off misses hold by 30.2 ps at FF inside the routed slice (run slice-e)
       and by 122.4 ps at SS at the top, from scan_in into the slices (group A). Flat timing
       in shift, with both levels' netlists and parasitics, misses hold by 99.7 ps at SS and
       89.8 ps at FF. Paths between groups stay false, and the scan shift simulation keeps
       every chain in its group. On the rebuilt levels the misses are 29.3 ps at FF in the
       slice (slice-f) and 126.7 ps at SS at the top (top-g), on commit 78514af; in make
       signoff on commit 193d936 flat timing in shift on them misses hold by 128.4 ps at SS
       and 100.8 ps at FF.
   * - DR-11
     - Taps 320 ps apart left 20 ps over the 300 ps minimum before insertion-delay differences and
       OCV.
     - medium
     - One tapped delay chain with taps about 400 ps apart at FF, set after clock tree synthesis
       from the measured arrivals at both corners.
     - stagger script
     - The stagger script fails on the routed top: smallest offset 122.5 ps at SS (g0 to g1)
       and -148.9 ps at FF, where slice 0's group starts before the top's group ends.
       Consecutive taps start about 380 ps apart at FF and 750 ps at SS, but each group's own
       arrivals spread 182 to 391 ps at FF, the latest at the slices' SRAM clock pins. The
       taps and the groups' trees need another pass. On the rebuilt top (top-g, commit
       78514af) it fails again: smallest offset 41.4 ps at FF and 141.9 ps at SS, as again in
       make signoff on commit 193d936. The taps are still the planned ten delay cells; with
       the groups' own spreads measured there (up to 771.7 ps at SS), no number of cells a tap
       meets both rules, so the spreads must come down first (runs/sixth-pass.rst).
   * - DR-12
     - The plan named vertical layers for the west-to-east crossing over the staging SRAMs.
     - low
     - The stream wires cross on M6, and the top grid keeps M6 and M7 off the staging column.
     - global-route congestion map, floorplan check script
     - The floorplan check passes at the slice in CI and at the placed top. In run top-f the
       top's global route leaves 1,447 overflow, of which 1,230 is on M6 at the slices' west
       pins and about 130 in the ingress column, once the router may cross the slices on M7
       (runs/third-pass.rst). The top's detailed routing ran one iteration in the first pass;
       its sign-off routing check is in runs/fourth-pass.rst. The rebuilt top (top-g)
       overflows by 1,047.
   * - R2-1
     - A contribution whose second beat was delayed by idle cycles was requested with its first
       beat, then released before the second beat existed, and read a stale staging word.
     - high
     - The request is sent only after the second beat is in the ingress and the pairing is good.
     - order run (30 idle cycles between the beats), ordering model
     - Pass
   * - R2-2
     - A grant that waited for its stream used a partial sum that had already left the history,
       and two admitted transfers could meet at the slice input.
     - high
     - A transfer not admitted in the cycle after issue lapses. A lapsed grant is parked and a
       lapsed release retried, and the slice spaces its transfers so that admitted beats never
       overlap.
     - tracker model, ordering model, order and random runs
     - Pass
   * - R2-3
     - After a table write, the ingress checked the live table and dropped a member of an open line
       as a non-member, so the line never finished.
     - high
     - The ingress forwards the table entry with the request, and the tracker checks an open line
       against its captured mask.
     - table run
     - Pass
   * - R2-4
     - With one shift period of both clocks low as the only rule, scan_en could change while the
       last group's delayed pulse was still high, cutting it short.
     - high
     - Both clocks are held low from 4.0 ns plus the latest group's slow-corner arrival before a
       change of scan_en or test_mode until 4.0 ns after it.
     - scan shift simulation, stagger script
     - The scan shift simulation's monitor found no clock change inside a window at either
       level. The stagger script on the routed top gives 581.2 ps at SS from the last group's
       edge to the next edge of the first (pass), but fails the pairwise offsets (DR-11).
   * - R2-5
     - An asynchronous reset assertion reached the synchronous-reset AXI write registers inside
       their setup window, so a write could land at a wrong group in all four tables.
     - high
     - Two plain flops follow each synchronizer, and every synchronous reset comes from the second,
       so assertion is timed to the clock in the same way as release.
     - resets run, signoff timing in func mode
     - Pass in the resets run. Func-mode sign-off of the routed top (group A): the reset
       inputs' max-delay paths meet with 1.016 ns to spare; func setup fails elsewhere (-422.1
       ps, ingress buffer data), and the synchronous-reset paths into the AXI write registers
       were not read apart from it.
   * - R2-6
     - After a flush, a late contribution reopened the line, which then waited forever, and the
       switch never learned that the entry was free.
     - medium
     - A flush holds the entry FLUSHED and drops arrivals until software frees it, and software
       then tells the switch.
     - breach run (late contribution after a flush)
     - Pass
   * - M-1
     - A grant of a line lapses and is parked. The line is flushed and its entry freed while the
       park write is still pending, and the entry's next line parks a contribution in the same
       slot. The older write could land after the new one, and the release would read the flushed
       line's beats.
     - high
     - A park into a staging slot cancels an older park write to the same slot that is still
       pending in the contribution buffer.
     - ordering model
     - Pass (breach run, flush and free swept a cycle at a time)
   * - M-2
     - A flushed entry is freed while a late contribution of the flushed line still waits in the
       slice's request queue. The request is decided after the FREE and reopens the line, which
       never finishes.
     - medium
     - A FREE marks every request for the entry that is already in the slice, and a marked
       request is dropped when it is decided. Software frees the entry once the switch sends no
       more contributions of the flushed line.
     - ordering model, and the breach run
     - Pass (make model and make bench on the fix, commits ba5027c and 205e934)
   * - TC-1
     - A void transfer after a lapse set the next port back to its own port in one section and left
       it at the lapsed port in another. With the first reading a lapsed member stayed in staging
       and the line summed without it.
     - high
     - The result of a void transfer never changes the next port, admitted or not.
     - tracker model
     - Pass. The model with the void setting the next port back fails.
   * - TC-2
     - The decide stage opens an entry while the next member of the line is in the read stage. A
       table write between the two members' table reads gave the later member another mask, so the
       line never finished or left a member out.
     - high
     - The read stage takes mask, format, line and group from the decide stage's request when that
       stage writes the same entry.
     - table run (a table write between the table reads of two members, at both cycle parities)
     - Pass on 0a001fe. The fault put back into a copy of the tracker fails the case.
   * - TC-3
     - Members arriving in the same cycle met the plan's definition of uncontended and took 19 to
       29 cycles.
     - high
     - Uncontended means that the last contribution meets no other work of its own line or of
       another line in the slice. Simultaneous arrival is reported as its own figure.
     - latency run
     - latency_cycles 18 (FP32 16, BF16 18); latency_simultaneous_cycles 29 (FP32 21, BF16 29), as
       the specification states, on 0a001fe.
   * - TC-4
     - A flush and the decide stage's write-back land on one edge. With the write-back winning the
       entry stayed OPEN with a dropped last member.
     - medium
     - A flush overrides the write-back and resolution registers at the same edge.
     - back-to-back runs (flush swept over runs and releases, drop counts and results checked
       exactly)
     - Pass on 0a001fe. The fault put back into a copy of the tracker fails the case.
   * - TC-5
     - A request held in the read stage while a flush arrived was decided on a stale copy and wrote
       a parked record into the FLUSHED entry.
     - medium
     - A request held in the read stage reads the entry again each cycle, and one held in the
       decide stage merges write-back, resolution and flush each cycle.
     - back-to-back runs, as for TC-4
     - Pass on 0a001fe. The read-stage fault put back fails the case. Dropping the held decide
       stage's flush merge alone is not seen at the ports.
   * - TC-6
     - A release decided in the cycle of a flush could issue, free the FLUSHED entry and send a
       result.
     - medium
     - A release issues only while its merged copy shows the entry OPEN, and the flush clears the
       next port.
     - back-to-back runs, as for TC-4
     - Pass on 0a001fe. Removing the OPEN check alone is not seen at the ports, since the flush
       also clears the next port; removing both guards is caught.
   * - TC-7
     - A lapse or void of a last member's transfer on a FLUSHED entry kept its result place, and
       after two every last member waited forever.
     - medium
     - A lapse or void of a last member's transfer always returns its reserved place.
     - back-to-back runs (lapse and void of a last member on a flushed entry, twice a timing)
     - Pass on 0a001fe. The fault put back fails the case.
   * - TC-8
     - The forwarding loop was not shown to close at SS, and stage B missed setup by 38.2 ps on
       slice-f.
     - low
     - The select copies are kept apart in synthesis. The carry chains are to be repaired with SLVT
       cells or parallel-prefix adders.
     - OpenSTA on the synthesized slice at SS, no wires
     - Open: loop -17.4 ps, select copy -47.4 ps, stage B -56.3 ps.
   * - TC-9
     - A transfer that lapses late in a back-to-back run keeps a contribution 16 to 17 cycles,
       which needs nine buffer entries.
     - low
     - A longer stay fills the buffer, ready falls and the stream stalls with no contribution lost.
     - back-to-back runs (full buffers with late lapses)
     - Pass on 0a001fe: ready low for 102 to 116 cycles a stream in FP32, no contribution lost.
   * - TC-10
     - The flop count of the buffer change left out the request fields of contributions that wait
       for a credit.
     - low
     - The wait queue holds 89 bits in four places per stream, 1,424 flops at the top, because
       at most four requests can wait (specification, section Contribution buffer).
     - top synthesis
     - 26,873 flops and 61,942 cells, within the size limit.
   * - RC-1
     - The result queue's 1,669 added flops fill 60.5% of the slice's frozen core at the floorplan,
       against the 54% that set the outline at RTL freeze.
     - high
     - The outline stays frozen, as the die-area goal asks. The target check holds the outline to
       the frozen RTL's cells at 54% and reports the present utilization beside it, and the layout
       shows whether the fuller slice routes.
     - target check, slice-l placement and routing
     - Target check passes on slice-l (frozen 54.0%, present 60.5%). Placement 66%, global route
       overflow 0 in the placement's estimate.
   * - RC-2
     - The resets run read the drop counters after a fixed 100 cycles. With the deeper result queue
       the random traffic held a DISABLED request in its ingress past that wait, so the run failed
       on a correct design.
     - medium
     - The run waits until every beat is taken and the counters match, for at most 600 cycles, and
       then checks them.
     - resets run, seeds 1 to 12
     - Pass. Fails with the DISABLED drop never counted or counted as NOT_MEMBER.
   * - RC-3
     - The chain figures came from synthesis before the queue change (1,679 flops, 0.8% over the
       balanced length).
     - medium
     - The figures are taken from the merged synthesis: 11,618 scan flops a slice and 28,198 in g0,
       longest chain 1,937, 3.8% over the balanced 1,866.75.
     - target check (chain balance), scan stitching of slice-l
     - Pass: six slice chains of 1,936 to 1,937 flops.
   * - RC-4
     - The window of 4.0 ns after a mode change rests on capture setup at SS, which the last top
       judged by sign-off (top-g) missed from scan_en by 2,993.7 ps.
     - medium
     - The test document says that the window is shown only by a layout that passes capture setup
       at SS.
     - sign-off capture setup of the next top
     - Not run on a layout of this RTL.
   * - RC-5
     - The specification repeated the mode-change windows with an estimate of 7.5 ns before a
       change, which the test document's 8.3 ns on top-g contradicts.
     - medium
     - The specification refers to the interface, which gives both windows once.
     - documents
     - Done.
   * - RC-6
     - The breach run reached the FREE only 1 to 3 edges after the late member's last beat, so no
       case had a request join the wait queue at A + 2 or leave it in the marking cycle.
     - medium
     - The breach run offers the last beat at every edge from A - 5 to A + 5 and lets the waiting
       request leave at edges from about A - 11 to A + 24, against FLUSHED, OPEN and FREE entries.
     - breach run
     - Pass. Fails with marks one edge late, a leaving head without its mark, marks for entries
       not FLUSHED, or no marks.
   * - RC-7
     - The test document said that scan_clk reaches every clock select later than clk, which is
       false for g0, whose tap 0 is the scan_clk pin.
     - low
     - The text says that the first shift edge is not checked on its own and that the window's
       1.6 ns of spare time covers it.
     - documents
     - Done.
   * - RC-8
     - The scan shift bench's protocol monitor holds the clocks low 8.0 ns before a change, while
       t\ :sub:`L` on top-g gives 8.3 ns.
     - low
     - None yet. The monitor's window follows t\ :sub:`L` of the layout that the stagger script
       measures.
     - scan shift simulation
     - Open.
