=====================
Top size in synthesis
=====================

The size check (`signoff run signoff/mayapple.toml --only size`) counted 103,270 cells in the
synthesized top, buffers and ties aside, against at most 96,000 (the planned 64,000 times 1.5).
The slices are black boxes there and are not counted. After the changes below the top has 61,942
cells and 26,873 flops in the same count.

The 103,270 cells were counted on commit c663f96. Every figure below comes from
`make synth LEVEL=mayapple THREADS=4`, on main at 4482c09 and on each commit of this change.
The flow maps each unit of the top in a module of its own and flattens only after mapping, so
every cell name starts with its unit's instance
(``u_ingress0.u_buffer.``, ``u_crossbar.`` and so on). The counts below group the cells of
build/mayapple/1_synth.v by that prefix and by register name, with BUF, HB and TIE cells left
out. Over the whole netlist this gives 103,273 on main, and on the last commit the same 61,942
as the size check.

Cause
=====

More than half of the top was the logic of the four contribution buffers, 56,108 cells, or
about 14,000 per stream beside 4,096 bits of storage::

   ingress  buffer storage                          16384
   ingress  buffer logic (read ports, control)      56108

The grant and park read port took, for each entry i, the beat
``beats[{i, written[i]}]`` for a park write, and the release port took
``beats[{i, bypass_second}]``. Both are indexed reads of the whole sixteen-beat array, so
synthesis built a binary multiplexer tree for every entry and bit before the one-hot AND-OR that
followed it. The buffer also kept a 256-bit data output register for the grant port, and the
arbiter sent it a one-hot admit select in four copies of eight flops.

Changes
=======

The buffer now has one read port, a one-hot AND-OR over its sixteen beats. The stream holds it in
T+2 and T+3 of a grant or of a release still in the buffer, with a beat select registered at the
end of T+1 from the admitted id or the release's hit. The select stands in four copies of 16 flops,
one per 64-bit quarter. The data output register, the release port, the arbiter's admit select
and the hit's second cycle are gone. Beats leave the ingress in the same cycles as before.

A park write now waits while the stream holds the port in T+2 and T+3, where it waited for the
grant port in T+1 and T+2 before, beside the staging port's release reads in both. The park
writes of a lapsed or void grant therefore start one cycle later when the stream was taken by a
grant from the buffer, and such a contribution stays 13 cycles instead of 12 (specification,
section Contribution buffer). Eight entries still cover it.

The wait queue of requests without a credit has four places instead of eight. A request joins it
without another leaving only while the slice of the oldest waiting request has no credit, and then
four buffer entries hold that slice's requests and one the completing contribution, so at most
four requests wait.

The first form of the stream select was an unpacked array written in one process. Yosys read it as
a memory and merged two of the four copies, which the flop names showed (``stream_select[0]`` and
``stream_select[2]`` only). Each copy now has its own register in a generate block, and all 64 flops
per buffer survive.

.. list-table:: Synthesized cells of the top, buffers and ties aside
   :header-rows: 1
   :widths: 16 44 13 13 14

   * - Unit
     - Structure
     - 4482c09
     - after
     - change
   * - ingress (4)
     - buffer storage, 16 beats of 256 bits
     - 16,384
     - 16,384
     - 0
   * - ingress (4)
     - buffer flops besides storage (output register, selects, entry state)
     - 1,592
     - 696
     - -896
   * - ingress (4)
     - buffer logic (read ports, park engine, entry state)
     - 56,108
     - 19,577
     - -36,531
   * - ingress (4)
     - wait queue flops
     - 2,848
     - 1,424
     - -1,424
   * - ingress (4)
     - pin registers
     - 1,216
     - 1,216
     - 0
   * - ingress (4)
     - request registers
     - 364
     - 364
     - 0
   * - ingress (4)
     - other flops (pairing, table, credits, queue pointers)
     - 553
     - 537
     - -16
   * - ingress (4)
     - other logic (pairing, hash, credits, wait queue select)
     - 7,862
     - 5,689
     - -2,173
   * - crossbar
     - data registers at the slice edge
     - 1,024
     - 1,024
     - 0
   * - crossbar
     - other flops (arbiters, void, selects)
     - 300
     - 172
     - -128
   * - crossbar
     - logic
     - 4,014
     - 3,851
     - -163
   * - result stages (4)
     - flops
     - 4,800
     - 4,800
     - 0
   * - result stages (4)
     - logic
     - 4,976
     - 4,976
     - 0
   * - control
     - flops and logic
     - 1,198
     - 1,198
     - 0
   * - clock and test
     - flops and logic
     - 34
     - 34
     - 0
   * - all
     - cells
     - 103,273
     - 61,942
     - -41,331
   * - all
     - flops
     - 29,337
     - 26,873
     - -2,464

.. list-table:: Totals by commit
   :header-rows: 1

   * - Commit
     - Change
     - Cells
     - Flops
   * - 4482c09
     - main
     - 103,273
     - 29,337
   * - 2d58c00
     - one-hot stream and park ports, no data output register or admit select
     - 74,960
     - 28,185
   * - 0881e6b
     - wait queue of four places
     - 71,386
     - 26,745
   * - 6413dc8
     - one read port, stream select copies kept apart
     - 61,942
     - 26,873

The cell area without buffers, ties and macros fell from about 16,360 to 12,870 um2 (Yosys's
statistics at SS, LVT). The buffer's logic is still about 4,900 cells per stream, most of them the
OA222 and OA22 cells of the 16-way select and the AND trees behind them.

Timing
======

OpenSTA read both synthesized netlists with the kit's SS Liberty files (LVT, RVT and SLVT), the
macros' views, the slice's SS view from slice-f and constraints/mayapple.func.sdc, without wire
parasitics. The slice-f view predates the slice ports of the throughput change (req_id of 8 bits,
no transfer_void), so paths through the slice pins mean little and are left out. The worst setup
slack into or out of the changed logic is as follows.

.. list-table:: Worst setup slack at SS without wires, in ps
   :header-rows: 1

   * - Paths
     - 4482c09
     - after
   * - into the staging SRAMs' write data
     - 453.6
     - 504.8
   * - into the staging SRAMs' address, enable and write
     - 517.7
     - 636.5
   * - into the crossbar's data registers
     - 648.2
     - 447.3
   * - into the buffers' own registers
     - 283.0
     - 311.6
   * - into the request registers
     - 631.9
     - 659.5
   * - into the wait queue and its pointers
     - 594.8
     - 626.1
   * - into the ingress ready register
     - 483.2
     - 510.5
   * - from the stream select copies
     - none
     - 703.1

The worst path into the crossbar's data registers now starts at the arbiter's admit_valid and
runs through the staging port's busy term into the park write enable, the read port's select and
its fanout, and out of the ingress through the stream's AND gate::

    65.2   65.2 ^ u_crossbar.g_stream[3].u_arbiter.admit_valid_reg/QN (DFFHQNx1_ASAP7_75t_L)
    51.5  160.3 v u_ingress3.u_buffer.cell26363/Y (AND2x2_ASAP7_75t_L)
    38.5  399.5 v u_ingress3.u_buffer.cell28701/Y (AND2x2_ASAP7_75t_L)
    40.3  626.5 ^ u_ingress3.u_buffer.cell29328/Y (AO22x1_ASAP7_75t_L)
    17.7  677.6 ^ u_crossbar.cell15354/Y (AO21x1_ASAP7_75t_L)
         447.3   slack (MET)

The path cannot carry data, because a park write never shares a cycle with the stream, but it is
timed. Before the change the worst of these paths, from the release's registered hit into the
staging write data, left 453.6 ps. The grant's and the release's own path from the stream select
copies leaves 703.1 ps. The worst slack of the whole netlist, 51.9 ps, is the same before and
after.

Checks
======

`make bench BENCH_JOBS=4` passed every run after each commit, with the figures of main:
fp32_line_cycles 2.000, bf16_line_cycles 4.000, latency_cycles 18 (FP32 16, BF16 18),
latency_worst_order_cycles 30 (FP32 28, BF16 30), and back-to-back spacings of 2.00 and 4.00.
`make model-test` passed, and `make model MODEL_THREADS=4` passed both models unchanged
(ordering in 70 s with 3,083,633 states, tracker in 20 s with 53,944 states), whose park write
may fire in any cycle and so covers the new schedule. On 6413dc8, `signoff run signoff/mayapple.toml --only
lock,design,bench,coverage,size -j 4` gave SIGNOFF PARTIAL with design, bench, coverage and size
passing. The size check's item reads::

   61942 cells (at most 96000), buffers and ties aside; 64000 planned

with 26,873 registers and 67,799 cells in all. Coverage stayed at 100.0% of lines and branches.
The lock check was not applicable, because the working copy has no lock folder beside it, and
the limits file is unchanged. The specification's sections Units and pipeline, Contribution
buffer, Latency and Chains give the read port, the park writes, the wait queue and the flop
count as built.

Not run: the mutant check, whose proofs need more than 20 GB, and placement of the top. The
bound of the wait queue rests on four credits per slice and eight buffer entries. No assertion
checks it, and the depth that the bench's runs reach was not measured. The top's synthesized size
is still 1.3 times the 47,418 cells that sized the ingress column at RTL freeze, so the column
will be fuller than its planned 55% once placed.
