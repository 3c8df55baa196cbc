========================================
Bench, mutant survivors and back to back
========================================

Shift clocks in the bench
=========================

The shift run of the bench never clocked a flop in Verilator. The bench wrote test_mode and scan_en
from a task of its steps class, and Verilator did not carry that write into the clock selects,
whose select input stayed at 0, so every group clock followed the stopped clk instead of its tap
of the delay chain. The slice's shift-workload run shows it in its activity, taken over the shift
window on slice-f::

   set "::so::activity(clk)" {0 0}

The top's run on its final netlist, whose clock selects are part of the flattened netlist, did
toggle its group clocks (core_clk at 5e+08). The slice's shift power of 0.857 mW, and the slice's
drop on the shift workload, were therefore measured with the slice's clock at rest, and they are
too low. The bench now drives the mode pins from the clock process, and the next `make signoff`
measures the slice's shift workload again. It has not run since.

The same fault hid the mutant that holds scan_clk high at the delay chain's input, because the
shift run behaved alike with and without it.

Survivors
=========

Each survivor of the mutant checks in the sixth pass (`make signoff` on 193d936, the same as on
3fd35ab) was answered as follows. A bench change was first tried against one mutant on a copy of
the RTL patched by hand, and then in signoff's function check at the level of the survivor.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Survivor
     - Outcome
     - Reason or test
   * - slice 1, a line address bit of entry 22 in the result (u_line_pick)
     - caught
     - Line tags counted up from 1, so no result address had its upper bits set. A tag is now
       the count times an odd constant, which keeps the tags distinct and sets every bit.
   * - top 23, scan_clk held high at the delay chain
     - caught
     - With the shift clocks working, the shift run sends a lone last beat and one contribution to
       each slice after the measured window. The top counts the beat as malformed and each slice
       drops its contribution as disabled, since the tables read zero in test mode. Both counts
       are read back in func mode. Where scan_out shows chain data (a netlist with stitched chains), the
       flops shift instead and the counts are not judged.
   * - top 19, ingress 3's table read enabled in test mode
     - caught
     - The mutant shows only when a read made in test mode is used after it. The axi run takes a
       beat 0 in the last cycle of capture, so that its table read is made in capture and used in
       func mode, and expects the drop with cause DISABLED of a zero word.
   * - top 2, tracker resolve without the OPEN compare
     - equivalent
     - Pending is set only together with OPEN (a grant's write-back, which also opens, or a
       release of an OPEN entry) and cleared with every change away from OPEN (the admitted last
       member, a flush in the same cycle or later), so pending implies OPEN in every reachable
       state and the compare never decides.
   * - top 6, reset write of a drop event count
     - equivalent
     - The stuck enable belongs to the reset write, which the functional write of the same
       register overrides whenever rst_n is high.
   * - top 99 (control), first member flag of an opening grant
     - equivalent
     - The flag is used only by a GRANT, and a free entry grants only when no member lies below
       the port, where the flag is 1 anyway.
   * - slice 93 (control), release candidate valid
     - equivalent
     - Without a chosen release the chosen select is zero, so no parked stream bit is found.
   * - slice 90 and 99 (control), grant and release turn, and the wrap of the release pick
     - survive
     - Both change only the cycle in which a release is issued beside grants or after a wrap of
       the release pointer, by one or two cycles. Results, drops and the order of each line's
       members are unchanged, and the specification leaves this timing free, so no bench case
       can be written from it.

The top's proofs of survivors 2 and 6 were stopped by the command's 15-minute time-out in the
Yosys step that prepares them, which the slice's proof finishes in 313 s at a peak of 10.2 GB; the
top's design is 4.3 times larger. A patience of 3 (45 minutes) is estimated to let that step end
and survivor 6 be proved, since its registers correspond and the rest is combinational. Survivor 2
needs the invariant that pending implies OPEN, which register correspondence does not find, so its
proof may stay undecided at any patience. The setting is not made, because CI's function check
would then wait up to 45 minutes for the top's proofs, each estimated at 40 GB.

Survivor 1 of the top, bit 16 of the distance-two forwarding select, is left for the back-to-back
runs, which offer members two cycles apart and will reach that select once transfers to one entry
may be two cycles apart.

Back-to-back runs
=================

Two runs, ``+test=back_to_back +format=fp32`` and ``+format=bf16``, send each line's members one
every d cycles (d = 2 to 6), rank r on stream r, and check every result against the bench's
reference arithmetic, which the model's vectors check at the start of every run. A line sent alone
gives the spacing of transfers to its entry from the delay of its last member against a member
that arrives in turn with the others long added, both at two cycle parities. A sustained phase
starts line i d * i cycles in on slice i % 4 and gives a line-cycle figure as the workload run
does. A history bit held at 0 at distance four fails both runs.

.. list-table::
   :header-rows: 1

   * - Figure (make bench)
     - FP32
     - BF16
   * - spacing of transfers to one entry, members 2 cycles apart
     - 4.00 cycles
     - 4.00 cycles
   * - spacing, members 3, 4, 5, 6 cycles apart
     - 4.00, 4.00, 5.00, 6.00
     - 4.00, 4.00, 5.00, 6.00
   * - line cycles, lines started 2 cycles apart
     - 2.500
     - 5.447
   * - line cycles, lines started 3, 4, 5, 6 cycles apart
     - 3.000, 4.000, 5.000, 6.000
     - 5.250, 4.000, 5.000, 6.000

The three-cycle minimum between transfers to one entry becomes four, because transfers are issued
on alternate cycles. The bench has twelve runs in design.json, the most that signoff takes, so the
two runs join the function checks as an extra bench, which does not count at a release.

Function checks
===============

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth pass
     - This pass
   * - slice, mutants
     - 29 of 30, control 17 of 20
     - 30 of 30, control 17 of 20
   * - slice, coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - top, mutants
     - 25 of 30, control 19 of 20
     - not measured (expected 27 of 30, control 19 of 20)
   * - make bench, all runs
     - 8.7 s (12 runs)
     - 9.3 s (14 runs)

The slice's check (`signoff run signoff/mayapple_slice.toml --only lock,design,bench,coverage,mutants
-j 3`, on commit 832208f) took 16.5 minutes, and its two Yosys proofs held 19.2 GB together at
their peak. The same check on the axi run's later change (673ded1) was stopped after 3.5 minutes
at 20.7 GB, so the slice's figures come from the bench before that change, which only moves the
capture-edge case and stops judging the ports earlier.
The top's check was stopped twice when its processes passed 20 GB, with -j 3 after 6 minutes
(22.2 GB, bench passed with 16 of 16 items) and with -j 1 after 8 minutes (20.6 GB, before its
bench had ended), because its two proofs start at once and each grows past 10 GB in that time. Its
mutant figure therefore rests on the patched copies above: the two mutants that the bench now
catches, with survivor 1 and the two equivalent survivors left, give 27 of 30.

With the shift clocks working, the axi run's short shift filled the slice's final netlist with
chain data, which sent result beats before the reset acted (gatesim, final/test=axi, from every
start). The axi run now asserts both resets and stops judging the ports before it leaves shift, as
the shift run does. The gatesim check then passes at both levels on the netlists of slice-f and
top-g (`signoff run ... --only gatesim -j 3`, 24 of 24 runs each, 412 s for the slice and 403 s for
the top). The check does not run the extra bench, so the two back-to-back runs have not run on a
netlist.

Not run: the shift workload's power and IR drop at either level, and the top's mutant check to its
end.

Weakness
========

The axi run's case for a beat 0 in the last cycle of capture passes because each ingress reads a
zero word last in func mode. The staging and table wrappers block reads in test mode, so a read
made in capture leaves the macro's output at the word of its last read in func mode, and the
wrapper passes that word once test_mode falls. Had the last read been of an enabled group, the
contribution would have been ranked against another group's entry. The specification does not say
what a contribution that straddles a change of mode gets, and the RTL is unchanged.
