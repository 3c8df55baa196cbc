======================
Mayapple-NRE interface
======================

The engine (module ``mayapple``) receives contributions on four streams at its west edge and
sends results on four streams at its east edge, one per slice. The AXI4-Lite slave, the clocks,
the resets and the test ports are on its north edge. The number formats, the hash, the drop
causes and the tracker are defined in the specification, sections Number formats, Line address
and hash, Traffic contract and Tracker.


Top ports
=========

In the table, s = 0 to 3 is the stream and k = 0 to 3 the result stream of slice k. The budget
is the part of the clock period taken outside the engine, as input delay for an input and output
delay for an output. For timing, every input is driven by BUFx4_ASAP7_75t_R and every output
drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 16 8 36

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - contrib{s}_valid
     - 1
     - in
     - clk
     - west
     - 530 ps
   * - contrib{s}_ready
     - 1
     - out
     - clk
     - west
     - 530 ps
   * - contrib{s}_data
     - 256
     - in
     - clk
     - west
     - 530 ps
   * - contrib{s}_port
     - 5
     - in
     - clk
     - west
     - 530 ps
   * - contrib{s}_group
     - 6
     - in
     - clk
     - west
     - 530 ps
   * - contrib{s}_addr
     - 40
     - in
     - clk
     - west
     - 530 ps
   * - contrib{s}_last
     - 1
     - in
     - clk
     - west
     - 530 ps
   * - result{k}_valid
     - 1
     - out
     - clk
     - east
     - 590 ps
   * - result{k}_ready
     - 1
     - in
     - clk
     - east
     - 590 ps
   * - result{k}_data
     - 256
     - out
     - clk
     - east
     - 590 ps
   * - result{k}_group
     - 6
     - out
     - clk
     - east
     - 590 ps
   * - result{k}_addr
     - 40
     - out
     - clk
     - east
     - 590 ps
   * - result{k}_format
     - 1
     - out
     - clk
     - east
     - 590 ps
   * - axi_clk_en
     - 1
     - in
     - clk
     - north
     - 40% of clk (470 ps)
   * - axi_awaddr
     - 12
     - in
     - axi_clk
     - north
     - 40% of axi_clk (941 ps, 3.2 ns in capture)
   * - axi_awvalid
     - 1
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_awready
     - 1
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_wdata
     - 32
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_wstrb
     - 4
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_wvalid
     - 1
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_wready
     - 1
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_bresp
     - 2
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_bvalid
     - 1
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_bready
     - 1
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_araddr
     - 12
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_arvalid
     - 1
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_arready
     - 1
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_rdata
     - 32
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_rresp
     - 2
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_rvalid
     - 1
     - out
     - axi_clk
     - north
     - as axi_awaddr
   * - axi_rready
     - 1
     - in
     - axi_clk
     - north
     - as axi_awaddr
   * - clk
     - 1
     - in
     - clock
     - north
     - 1.176 ns period, 4.0 ns in capture
   * - scan_clk
     - 1
     - in
     - clock
     - north
     - 4.0 ns period
   * - rst_n
     - 1
     - in
     - asynchronous
     - north
     - 1.0 ns maximum delay
   * - axi_rst_n
     - 1
     - in
     - asynchronous
     - north
     - 1.0 ns maximum delay
   * - test_mode
     - 1
     - in
     - clk in capture
     - north
     - 40% of 4.0 ns (1.6 ns) in capture, constant in func and shift
   * - scan_en
     - 1
     - in
     - every group clock
     - north
     - 40% of 4.0 ns (1.6 ns)
   * - scan_in
     - 40
     - in
     - g0 for bits [15:0], g1 + k for bits [21+6k:16+6k]
     - north
     - 1.6 ns, from the mean clock arrival of the group's registers
   * - scan_out
     - 40
     - out
     - g0 for bits [15:0], g1 + k for bits [21+6k:16+6k]
     - north
     - 1.6 ns, from the mean clock arrival of the group's registers

Group g0 is the top and group g1 + k is slice k.


Contribution streams
====================

A beat transfers at a rising edge of clk at which contrib{s}_valid and contrib{s}_ready are both
high. The other inputs of the stream are ignored when valid is low. The source may lower valid at
any time between beats, and it need not hold a beat while ready is low. Ready comes from a flop.
It falls when the ingress buffer cannot take the beats that may still arrive, and it is low while
the core domain is in reset.

A contribution is two beats on one stream.

.. list-table::
   :header-rows: 1

   * - Beat
     - contrib{s}_addr
     - contrib{s}_last
     - Data
   * - 0
     - A, with A[5:0] = 0
     - 0
     - First half of the line's elements
   * - 1
     - A + 32
     - 1
     - Second half of the line's elements

Both beats carry the same port and group. Idle cycles may come between them. The line address is
``addr[39:6]``, and ``addr[4:0]`` of a beat are ignored.

The ingress pairs beats. A contribution ends with the first beat that has last = 1, and the next
beat starts a new contribution. A contribution is well formed when it has two beats, the first
with last = 0 and addr[5] = 0 and the second with last = 1 and addr[5] = 1, and both beats carry
the same port, group and line address. Any other contribution is malformed. It is discarded and
counted once with cause MALFORMED when its last beat arrives. For example, a lone beat with
last = 1 is one malformed contribution, and so are three beats that end with last = 1.

A stream that is not held back by ready transfers one beat per cycle.


Result streams
==============

Each line leaves as two beats on the result stream of its slice.

.. list-table::
   :header-rows: 1

   * - Beat
     - result{k}_addr
     - result{k}_data
   * - 0
     - L << 6
     - First half of the line's elements
   * - 1
     - (L << 6) + 32
     - Second half of the line's elements

Both beats carry the line's group on result{k}_group and its format on result{k}_format (0 FP32,
1 BF16). The data uses the element layout of the contributions. In a BF16 line each element is the
rounded FP32 sum.

A beat transfers at a rising edge of clk at which result{k}_valid and result{k}_ready are both
high. Valid comes from a flop, and once it is high the beat is held unchanged until it transfers.
Beat 1 of a line follows beat 0 with no other line's beat between them, although idle cycles may
come between the two. Ready may stay low for any time, since the output stage holds up to five
beats and the slice then waits. Valid is low while the core domain is in reset.


AXI4-Lite slave
===============

The slave runs on axi_clk, which is clk gated by axi_clk_en. axi_clk_en must be high in every
second cycle of clk, in the cycle that ends on a rising edge of axi_clk, and the master runs on
the divided clock with that phase. Addresses are byte addresses of 12 bits, and data is 32 bits.
Software uses aligned addresses, and the outcome of an access with address bits [1:0] not zero is
not specified.

* The read and write channels are independent. AW and W may arrive in either order or together.
* One write and one read are handled at a time.
* Every response is OKAY (bresp and rresp 0).
* wstrb is honoured on the table registers only. A write to any other register acts on all bits.
* Addresses outside the map read 0, and writes to them are ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 14 38

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x000 + 8g
     - GROUP_MEMBERS[g]
     - RW
     - none
     - Table bits [31:0] of group g (g = 0 to 63)
   * - 0x004 + 8g
     - GROUP_CONFIG[g]
     - RW
     - none
     - Table bits [63:32] of group g
   * - 0x200
     - STATUS
     - RW1C
     - 0
     - Sticky drop flags
   * - 0x204 + 4c
     - DROP_COUNT[c]
     - RO, write clears
     - 0
     - Drops of cause c (c = 0 to 6, 0x204 to 0x21C)
   * - 0x220 + 4k
     - OPEN_LINES[k]
     - RO
     - 0
     - Open lines of slice k (k = 0 to 3, 0x220 to 0x22C)
   * - 0x230
     - ENTRY_FLUSH
     - WO
     - none
     - Holds an entry closed
   * - 0x234
     - ENTRY_FREE
     - WO
     - none
     - Releases a flushed entry
   * - 0x238
     - ID
     - RO
     - 0x4D41_0001
     - Identification

The reset values of STATUS, DROP_COUNT and OPEN_LINES are set by core reset. The group tables are
SRAMs and are not reset, so their contents are unknown after power-up and software writes each
group before it is used.

Register fields
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bits
     - Field
   * - GROUP_MEMBERS[g]
     - [31:0]
     - Members. Bit p set means that port p is a member.
   * - GROUP_CONFIG[g]
     - [0]
     - Format, 0 FP32, 1 BF16
   * - GROUP_CONFIG[g]
     - [1]
     - Enable
   * - GROUP_CONFIG[g]
     - [31:2]
     - Reserved, stored and read back as written
   * - STATUS
     - [c], c = 0 to 6
     - Set when a contribution is dropped with cause c. Writing 1 clears the bit.
   * - STATUS
     - [31:7]
     - Read as 0
   * - DROP_COUNT[c]
     - [15:0]
     - Number of drops of cause c, saturating at 0xFFFF. A write of any value clears it.
   * - DROP_COUNT[c]
     - [31:16]
     - Read as 0
   * - OPEN_LINES[k]
     - [5:0]
     - Number of OPEN entries in slice k, 0 to 32
   * - OPEN_LINES[k]
     - [31:6]
     - Read as 0
   * - ENTRY_FLUSH
     - [4:0]
     - Entry
   * - ENTRY_FLUSH
     - [6:5]
     - Slice. A write makes the entry FLUSHED.
   * - ENTRY_FREE
     - [4:0]
     - Entry
   * - ENTRY_FREE
     - [6:5]
     - Slice. A write makes a FLUSHED entry FREE.
   * - ID
     - [31:0]
     - 0x4D41_0001

Bits [31:7] of a write to ENTRY_FLUSH or ENTRY_FREE are ignored, and both registers read as 0.
Writes to OPEN_LINES and ID are ignored. The drop causes and the effect of a flush are defined in
the specification, sections Traffic contract and Tracker.

Software writes ENTRY_FREE for a flushed entry once the switch will send no more contributions of
the flushed line, and then tells the switch that the entry is free. It need not wait for the
FLUSHED drop count, because the write is ordered after every contribution accepted before it
(section Where requests meet).

A write to a table register updates all four table copies together, with a bit mask from wstrb.
A read of a table register uses the read port of copy 0 in a cycle in which ingress 0 does not
read it. Ingress 0 has priority, and because it reads at most every second cycle, the AXI read
waits at most one cycle of clk.

Every dropped contribution is counted, also when several drops of one cause happen in one cycle.


Slice ports
===========

The slice (module ``mayapple_slice``) drives every output from a flop and registers every input at
its edge. Per-stream request fields are flattened with stream s at ``[s*W +: W]``, where W is the
field's width per stream.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Port
     - Width
     - Dir
     - Edge
     - Content
   * - clk
     - 1
     - in
     - north
     - Group clock of the slice
   * - rst_n
     - 1
     - in
     - north
     - Core reset, synchronous, active low, synchronized and registered in the top
   * - test_mode
     - 1
     - in
     - north
     - Test mode
   * - scan_en
     - 1
     - in
     - north
     - Scan enable
   * - scan_in
     - 6
     - in
     - north
     - Chain inputs
   * - scan_out
     - 6
     - out
     - north
     - Chain outputs, tied to 0 in RTL and stitched by the flow
   * - req_valid
     - 4
     - in
     - north
     - Request of stream s
   * - req_id
     - 12
     - in
     - north
     - Buffer id in ingress s, 3 bits per stream
   * - req_entry
     - 20
     - in
     - north
     - Tracker entry, 5 bits per stream
   * - req_line
     - 136
     - in
     - north
     - Line address L, 34 bits per stream
   * - req_port
     - 20
     - in
     - north
     - Source port, 5 bits per stream
   * - req_group
     - 24
     - in
     - north
     - Group, 6 bits per stream
   * - req_mask
     - 128
     - in
     - north
     - Members of the forwarded table entry, 32 bits per stream
   * - req_format
     - 4
     - in
     - north
     - Format of the forwarded table entry
   * - req_enable
     - 4
     - in
     - north
     - Enable of the forwarded table entry
   * - req_stale
     - 4
     - in
     - north
     - Request marked by a FREE of its FLUSHED entry while it waited in the ingress
   * - req_ack_valid
     - 1
     - out
     - west
     - Decision, at most one per cycle
   * - req_ack_stream
     - 2
     - out
     - west
     - Stream of the decided request
   * - req_ack_id
     - 3
     - out
     - west
     - Buffer id of the decided request
   * - req_ack_park
     - 1
     - out
     - west
     - 1 park, 0 drop
   * - req_ack_entry
     - 5
     - out
     - west
     - Entry, for the park slot
   * - req_ack_cause
     - 3
     - out
     - west
     - Drop cause
   * - grant_valid
     - 1
     - out
     - west
     - GRANT of an in-turn request
   * - grant_stream
     - 2
     - out
     - west
     - Stream
   * - grant_id
     - 3
     - out
     - west
     - Buffer id
   * - grant_entry
     - 5
     - out
     - west
     - Entry
   * - release_valid
     - 1
     - out
     - west
     - RELEASE of a parked slot
   * - release_stream
     - 2
     - out
     - west
     - Stream
   * - release_entry
     - 5
     - out
     - west
     - Entry
   * - transfer_void
     - 1
     - out
     - west
     - The transfer at the output in the previous cycle is void
   * - grant_admit
     - 1
     - in
     - west
     - The GRANT issued in the previous cycle was admitted
   * - release_admit
     - 1
     - in
     - west
     - The RELEASE issued in the previous cycle was admitted
   * - in_valid
     - 1
     - in
     - west
     - A beat of an admitted transfer
   * - in_data
     - 256
     - in
     - west
     - Beat data
   * - ctl_flush_valid
     - 1
     - in
     - west
     - Flush or free command, one cycle
   * - ctl_flush_free
     - 1
     - in
     - west
     - 0 flush, 1 free
   * - ctl_flush_entry
     - 5
     - in
     - west
     - Entry of the command
   * - ctl_open_count
     - 6
     - out
     - west
     - Number of OPEN entries
   * - result_valid
     - 1
     - out
     - east
     - Result beat
   * - result_data
     - 256
     - out
     - east
     - Result data
   * - result_group
     - 6
     - out
     - east
     - Group of the line
   * - result_addr
     - 40
     - out
     - east
     - Beat address
   * - result_format
     - 1
     - out
     - east
     - Format of the line
   * - result_credit
     - 1
     - in
     - east
     - One pulse per beat freed in the top's result output stage

At most one of grant_valid and release_valid is high in a cycle, and only in even cycles counted
from the release of core reset. A park decision tells ingress s to write the contribution to its
staging slot {slice, entry, beat}, and a drop decision frees its buffer entry. A GRANT needs no
decision. transfer_void is high in T+1 when the transfer at the output in T is void, which happens
only when the transfer to the same entry in T-2 lapsed (specification, section Transfers and
admission). A void transfer may still have been admitted, and its beats then reach the slice,
which ignores them. The slice starts with five result credits after reset
and sends a result beat only with a credit.

The slice and the top keep the following cycle offsets, where T is the cycle in which
grant_valid or release_valid is high at the slice's output flop.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Top
     - Slice
   * - T
     - The arbiter of the stream decides and registers the admission at the end of T.
     - Transfer at the output flop
   * - T+1
     - grant_admit or release_admit is high toward the slice. The ingress starts the transfer,
       registering the buffer's stream select or reading beat 0 from staging. The lapse of a
       grant reaches its ingress, which marks it for parking.
     - transfer_void at the output flop for the transfer of T
   * - T+2
     - Beat 0 leaves the ingress, read from the buffer or from staging. The
       crossbar's void register holds transfer_void of the admitted slice, and the ingress frees
       the buffer entry of the transfer at the end of the cycle, or parks it at its slot when void.
     - The admission is registered at the slice edge and usable inside the slice. A transfer at
       the output in T+2 to the same entry is void when this one lapsed.
   * - T+3
     - The crossbar register at the slice edge holds beat 0.
     -
   * - T+4
     -
     - Beat 0 in the slice input register (in_valid high)
   * - T+5
     -
     - Beat 1 in the slice input register


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource. Where the
order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - Same line, contributions on several streams in one cycle
     - The slice decides them one at a time in a free order. The sum is the same for every order,
       because the lanes add in rank order.
   * - Same line, two contributions on one stream
     - Once the first has been added or parked, a second one from a member port is dropped, with
       cause DUPLICATE when it has the rank of the first and SAME_STREAM otherwise.
   * - Same tracker entry, different lines
     - An open entry drops the other line's contributions with cause CONFLICT. When two such
       requests meet at a free entry, the first one decided opens it, in a free order, and the
       other is dropped with cause CONFLICT.
   * - Same staging slot, park write and release read
     - The release takes the beats from the ingress buffer and cancels the park write. A slot
       holds at most one contribution, since an entry has one line and a line one contribution per
       stream.
   * - Same staging SRAM, park write and release read of different slots
     - The release read takes the port, and the park write waits.
   * - Same stream, transfers from several slices (admission)
     - The arbiter admits at most one per two cycles, round-robin among the slices, in a free
       order. The others lapse. A lapsed GRANT is parked and later released, and a lapsed RELEASE
       is issued again. A slice's transfer to the same entry two cycles after a lapsed one is
       void.
   * - Same entry, a transfer and the next one two cycles later, the first lapses
     - The second is void, whether or not it was admitted. A void GRANT is parked at its slot, a
       void RELEASE stays parked, neither reaches the lanes, and both are later released in rank
       order after the lapsed one. Requests of the entry decided after the lapse are parked.
   * - Same ingress, decisions from several slices in one cycle
     - All are taken in that cycle.
   * - Same table entry, read and write at one edge
     - The read returns the old entry. This holds for an ingress read, which then opens a line with
       the old entry, and for an AXI read.
   * - Table copy 0, AXI read and ingress 0 read
     - Ingress 0 reads first, and the AXI read waits at most one cycle of clk.
   * - AXI read and write in the same cycle
     - Both proceed on their own channels. A read at the same edge as a write to the same register
       returns the value before the write.
   * - STATUS clear and a new drop of that cause at one edge
     - The event wins, and the bit stays set.
   * - DROP_COUNT clear and a drop of that cause at one edge
     - The event wins, and the counter holds the number of drops at that edge (1 for one drop).
   * - Flush and a transfer in flight
     - The flush acts at once and the entry becomes FLUSHED. A transfer issued before the flush is
       not recalled. If it is admitted and not void, its beats pass the lanes, and only the
       transfer of the last member leads to a result. A grant that lapses or is void is parked in
       its slot and never released.
   * - Flush and an arriving contribution
     - Let A be the rising edge of clk at which the ENTRY_FLUSH write completes the later of its
       address and data handshakes. A contribution whose last beat is accepted at A + 2 or later is
       dropped with cause FLUSHED. For one accepted earlier the order is free: either the
       contribution is decided first and the flush then acts on the line as in the row above, or
       the flush acts first and the contribution is dropped with cause FLUSHED, as is every
       contribution to the entry decided after the flush.
   * - Free of a FLUSHED entry and a contribution to it
     - Let A be the rising edge of clk at which the ENTRY_FREE write completes the later of its
       address and data handshakes. A contribution whose last beat is accepted at its port at A + 1
       or earlier is dropped with cause FLUSHED, also when its request waits in the ingress for a
       request credit or in the slice's request queue and is decided after the FREE. One accepted
       at A + 2 or later is decided against the free entry.
   * - Free of an entry that is not FLUSHED
     - Nothing changes.
   * - Flush of a FREE or FLUSHED entry
     - The entry becomes or stays FLUSHED.


Resets
======

Each reset pin is active low. Assertion is asynchronous at the pin and takes effect in the domain
on the third rising edge of its clock. Release takes effect on the fourth rising edge after the
pin rises (two synchronizer flops and two plain flops). The slices receive the core reset through
registers and must leave reset before the first request after the release can reach them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State or port
     - Core reset alone (rst_n)
     - AXI reset alone (axi_rst_n)
   * - Open lines, tracker entries, staging state, ingress buffers
     - Cleared, all entries FREE
     - Kept, traffic continues
   * - STATUS, DROP_COUNT, OPEN_LINES
     - Cleared
     - Kept, and drops are still counted
   * - Group tables
     - Kept
     - Kept. A table write in progress is either completed or not done at all.
   * - Contribution ports
     - contrib{s}_ready low
     - Running
   * - Result ports
     - result{k}_valid low, result{k}_ready ignored, result stages emptied
     - Running
   * - AXI slave
     - Keeps running but accepts nothing. An access already accepted gets its response, and a read
       of a core register may return its reset value.
     - Returns to idle. An access in progress is dropped with no response, and bvalid and rvalid go
       low.
   * - Flush and free commands
     - Cleared with the slices
     - A command is either issued to its slice or not issued at all.

No port accepts a transfer while the logic behind it is in reset.

* contrib{s}_ready and result{k}_valid are low at every rising edge of clk from the third after
  rst_n falls until the core domain has left reset, and a result beat that has not transferred by
  then is lost. A contribution beat accepted at an earlier edge is lost with the rest of the
  stream state.
* axi_awready, axi_wready and axi_arready are low at every rising edge of axi_clk from the third
  after either reset pin falls until both domains have left reset.
* A beat or an access presented from the first rising edge of its clock after the pin rises is
  accepted by the eighth such edge.


Test protocol
=============

The mode is set by test_mode and scan_en as follows. In shift the tester clocks scan_clk at
4.0 ns. In capture it clocks clk at 4.0 ns with axi_clk_en high in every second cycle, so that
axi_clk runs at 8.0 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clock
   * - func
     - 0
     - 0
     - clk
   * - shift
     - 1
     - 1
     - scan_clk
   * - capture
     - 1
     - free
     - clk

scan_en and test_mode change only while scan_clk and clk are both held low at the ports. Both
clocks must be low from at least 4.0 ns plus t\ :sub:`L` before the change until 4.0 ns after it,
where t\ :sub:`L` is the latest clock arrival of any group at the slow corner in shift, measured
from the scan_clk pin. *Mayapple-NRE test document* gives t\ :sub:`L` (section Changing modes) and
the offset of each group at both corners (section Group clock offsets).

The 4.0 ns after a change is one capture period. In capture both ports have an input delay of 1.6
ns (40% of the period) from the clk edge at the registers, and every load that they reach is
timed against the next clk edge, the clock selects included. Timing met in capture at SS thus
shows that a change made 1.6 ns after an edge settles at every load before the next one. A
change followed by a whole period with both clocks low therefore has at least 1.6 ns to spare.

A tester drives scan_in and strobes scan_out of group g against that group's own clock offset.
Group g0 uses scan_in[15:0] and scan_out[15:0], and group g1 + k (slice k) uses bits 16 + 6k to
21 + 6k of both. While test_mode is 1 the SRAM wrappers hold their outputs at zero and block
writes. test_mode acts only on the clock selects and the SRAM wrappers, so in capture the logic
runs as in func on clk, with every SRAM read as zero and never written.


Integration notes
=================

The block is delivered as GDS, an abstract (LEF), netlists, parasitics (SPEF) and Liberty views at
SS, TT and FF of the top and of the slice, with standalone constraints for func, shift and capture
(``make handoff``). It is fed over VDD and VSS bumps on a 50 um grid in a checkerboard, which reach
the M9 straps under each pad, and it has no supply pins at its edge. Signals use M2 to M7 and power
M8 and M9, so no wire of the chip can cross the block. The views, pins, budgets, power figures and
what the chip must time flat are given in *Mayapple-NRE integration notes*, and the scan protocol,
group offsets and chain map in *Mayapple-NRE test document*.
