=========================
Spondee-SCU Specification
=========================

1 Design
========

Spondee-SCU is the ordered scatter-store commit unit between a vector core and
its four L2 cache slices. It takes indexed-store elements from the vector
load-store unit, holds each element until the reorder buffer has committed its
instruction, and retires it to its cache slice, oldest first for each word
address. While an element is held, loads probe it and receive its data, a
no-match or a retry. Each of the 32 cores of the vector processor has one unit.

An element is 126 bits wide. It carries a 40-bit physical address, 64-bit data,
an 8-bit byte mask, an 8-bit instruction sequence number and a 6-bit element
index. Up to four elements arrive per cycle on four lanes. Address bits [7:6]
select one of four banks, and bank k retires to cache slice k through a retire
port of 112 bits (address, data and mask). Each bank holds up to ``ENTRIES``
pending elements. A token ring carries the committed watermark of the reorder
buffer to the banks and returns the drained watermark, at or below which every
element has retired. An AXI4-Lite port holds control, status and event
counters.

With addresses spread over the banks (Spondee-SCU Interface Specification,
section 5.2), the unit accepts four elements per cycle and answers one probe
per bank per cycle, and each bank retires one element per cycle unless a
forward takes its read port.

The unit is built in ASAP7. The base revision is signed off at 870 MHz
(1.1494 ns) at SS, 0.63 V and 100 C. The final revision runs at 900 MHz
(1.1111 ns). It is made from the frozen base by a timing ECO on the routed
databases, and both revisions ship.

The ports, the transfer rules and the registers are specified in the
Spondee-SCU Interface Specification. What chip integration needs is collected
in the Spondee-SCU Integration Notes.

The unit is built in stepping A or stepping B, which the Verilog define
``SCU_STEPPING_B`` selects at build time (Spondee-SCU Interface
Specification, section 1). The steppings differ only in the response to an
AXI4-Lite write to a read-only register, which changes nothing in either: it
is answered OKAY in stepping A and SLVERR in stepping B, as section 10 of the
interface specification gives.


2 Levels and Units
==================

2.1 Levels
----------

The unit is built as three levels, and each partition is hardened once and
placed as a block. The following table gives the levels with their planned
sizes.

========================  ===============  =============================  ===============  ===============================
Level                     Module           Instances                      Cells (plan)     Macros
========================  ===============  =============================  ===============  ===============================
Top                       ``spondee_scu``  1                              9,000 own        ``scu_bank`` x 4, ``scu_dist``
Bank partition            ``scu_bank``     4, ``u_bank0`` to ``u_bank3``  23,000 each      ``fakeregfile_128x64`` x 2
Distribution partition    ``scu_dist``     1, ``u_dist``                  20,000           none
========================  ===============  =============================  ===============  ===============================

The unit holds about 121,000 placed cells and eight SRAMs. About 52,000 of the
cells are unique logic, because the bank is placed four times.

The sizing parameter ``ENTRIES`` in package ``scu_pkg`` sets the pending
elements of each bank. It was planned at 128, the most one SRAM holds, and
could be set between 96 and 128 after the first synthesis so that the bank
comes nearest 23,000 cells. The first synthesis kept it at 128 (section 14.1).
It changes only the scatter depth held before back-pressure, and the throughput
stays the same. The partitions are instantiated with no
parameter override.

2.2 Units
---------

Every unit is one module in one file. The following table lists the units with
the storage that sets their size at ``ENTRIES`` = 128.

=========  ============================  ==========================================================  =============================
Level      Unit                          Function                                                    Storage
=========  ============================  ==========================================================  =============================
bank       ``scu_bank_alloc``            Free-entry search, allocation, credit return                free index register
bank       ``scu_bank_find_first``       Find-first over the entries, for allocation and pick        none
bank       ``scu_bank_encode``           One-hot to index, for the link and the probe's tail         none
bank       ``scu_bank_entries``          Per-entry state in flops                                    128 x 43 bits
bank       ``scu_bank_insert``           Partial-tag compare, predecessor link, SRAM write           input and insertion stages
bank       ``scu_bank_pick``             Retire pick and clear of the pick in one cycle              pick register, 7 bits, 2 flags
bank       ``scu_bank_retire``           SRAM read for retire, retire FIFO, retire port, free        4 x 119 bits
bank       ``scu_bank_probe``            Probe compare, read-port priority, outcome                  probe pipeline, 4 stages
bank       ``scu_bank_drain``            Snapshot of committed entries, drained watermark            snapshot watermark
bank       ``scu_sram_1r1w_128x64``      Wrapper of ``fakeregfile_128x64`` (data and tags)           128 x 64 bits, two per bank
dist       ``scu_dist_lane``             Group buffer of the four lanes, registered ready            2 groups x 4 x 126 bits
dist       ``scu_dist_xbar``             Group steering by address bits [7:6]                        none
dist       ``scu_dist_queue``            Ingress queue and output stage of one bank, four copies     6 + 1 elements each
dist       ``scu_dist_credit``           Credit counters, oldest sequence number held per bank       4 x 8 bits, 4 x 9 bits
dist       ``scu_dist_probe``            Probe pipeline, in-flight compare, response register        3 stages per port
top        ``scu_ring_entry``            Committed watermark in from the north edge                  9 bits
top        ``scu_ring_stop``             One ring stop beside each bank, ``u_ring0`` to ``u_ring3``  17 bits each
top        ``scu_ring_exit``             Drained watermark out at the north edge                     8 bits
top        ``scu_axi_slave``             AXI4-Lite slave in the AXI clock domain                     one read, one write
top        ``scu_csr``                   Control, status and event counters                          30 x 32 bits
top        ``scu_clock_divider``         Half-rate AXI clock from the core clock by a clock gate     none
common     ``scu_clock_gate``            Wrapper of the kit's clock gate ``ICGx2_ASAP7_75t_L``       none
common     ``scu_sync``                  Two-flop synchronizer                                       2 bits
common     ``scu_reset_sync``            Reset release through ``scu_sync``                          2 bits
=========  ============================  ==========================================================  =============================

2.3 Entry State
---------------

Each bank entry keeps its ordering and commit state in flops, so that every
entry can be compared in one cycle. The address, data and element index are
kept in the SRAMs (section 10). The following table gives the fields of one
entry.

==============  =====  ==============================================================
Field           Bits   Meaning
==============  =====  ==============================================================
valid           1      The entry holds an element
committed       1      The sequence number is at or below the bank's committed watermark
blocked         1      The entry waits for its predecessor to be picked
tail            1      The entry is the youngest valid entry of its partial tag
in-retire       1      The entry has been picked and waits for its retire to be accepted
snapshot        1      The entry belongs to the current drain snapshot
partial tag     14     Partial word address (section 4.2)
byte mask       8      Byte mask of the element
sequence        8      Instruction sequence number
predecessor     7      Index of the entry that must be picked first
==============  =====  ==============================================================

The 43 bits of 128 entries give 5,504 flops, which is most of the bank's
flops. The flags need no reset, because they are read only together with the
valid bit.


3 Data Flow
===========

An element enters the distribution partition on one of the four lanes. All
lanes of a cycle are accepted together as one group and held in the group
buffer. The crossbar moves the oldest group whole into the ingress queues,
steering each element by address bits [7:6]. Each queue sends one element per
cycle to its bank while it holds a credit, and the bank writes the element into
a free entry. The bank returns one credit for each entry that it frees.

A bank picks one committed entry per cycle that is eligible under the ordering
rules, reads its address, data and mask from the two SRAMs, and offers it on its
retire port through a short FIFO. The entry is freed when the slice accepts
the retire.

Probes enter the distribution partition on one probe port per bank. There they
are checked against the elements still held in the group buffer, the ingress
queue and the output stage. The bank then compares the probe with its entries
and answers it. The response returns through the distribution partition to the
probe port.

The committed watermark enters at the north edge and passes south through one
ring stop per bank. The drained watermarks of the banks are combined on the way
back north and leave at the north edge.

The following table gives the stages of an element from its port to its entry.
Cycles count rising edges of ``clk`` from the edge at which the element is
accepted, with no wait in any stage.

=====  =========================================  ==========================================================
Edge   Register loaded                            Condition to advance
=====  =========================================  ==========================================================
0      Group buffer slot                          ``elem_ready`` high
1      Ingress queue of the bank                  Every queue that the group needs has room for its elements
2      Output stage toward the bank               The queue's bank holds a credit
3      Bank input register                        None, the bank takes every element sent
4      Insertion stage, with the match vector,    None, a credit guarantees a free entry
       and both SRAMs at the allocated index
5      Entry flops, with the predecessor link     None
=====  =========================================  ==========================================================

The partial tag of an element is compared with the entries in the bank's input
stage. The element one stage ahead, which is not yet written into the entry
flops, is compared there too and joins the match vector. The link to the
matching tail and the tail clear are made in the insertion stage, from the
entry state of that cycle.


4 Ordering
==========

4.1 Program Order at a Bank
---------------------------

Elements reach a bank in program order. The load-store unit presents elements
in program order, lane 0 oldest within a cycle. All four ``elem_ready`` bits are
one registered signal, and in a cycle with ``elem_ready`` high every lane with
``elem_valid`` high is accepted. The group buffer keeps the group as one group,
empty lanes included. The crossbar moves a group only when every ingress queue
that it needs has room for all of the group's elements bound for it, so a group
is never split over cycles. Within a queue the elements of a group keep lane
order. Arrival order at a bank therefore equals program order. Independent lane
ready signals would break this, because a lane that stalls alone lets younger
elements of other lanes overtake it.

4.2 Partial Tags
----------------

Each entry keeps a 14-bit partial tag of its word address. The tag is
{fold, addr[5:3]}, where fold = addr[18:8] ^ addr[29:19] ^ {1'b0, addr[39:30]}.
Bits [7:6] select the bank and are not needed inside it, and bits [2:0] lie
within the word and are never compared. Two words of one bank with one partial
tag alias. Aliasing only adds order, and it never removes order.

4.3 Insertion
-------------

At insertion the new element's partial tag is compared with every valid entry,
and the following rules are applied when the entry is written:

1. The matching entry with tail set becomes the predecessor of the new entry,
   unless it is already in retire. An entry in retire needs no successor link,
   because the retire FIFO keeps it ahead of anything picked later.
2. With a predecessor, the new entry is written blocked. Without one, it is
   written unblocked.
3. The new entry is written as the tail, and every matching entry loses its
   tail bit.
4. An entry written blocked at the edge at which its predecessor is picked is
   unblocked by that pick in the next cycle, like every other successor.

The in-retire bit of an entry stays set after the entry is freed, until it is
written again, which keeps a freed entry out of any link. A write to an entry
takes priority over an unblock aimed at the stale predecessor index of its
former element.

These rules keep two invariants. Among the valid entries of one partial tag,
the youngest is the only one with tail set. The predecessor of a blocked entry
is valid and not in retire.

4.4 Eligibility and the Last Pick
---------------------------------

An entry is eligible when it is valid, committed and not in retire, and either
not blocked, or blocked behind the entry picked in the previous cycle. The last
condition compares each predecessor with a last-pick register, so that a chain
of elements to one word retires one per cycle rather than one every two cycles.

The last-pick register holds the picked index and a valid bit. The valid bit is
set only in the cycle after a pick and is cleared in every other cycle. The
predecessor compare requires it. A register that held its index through idle
cycles would match a new element written into the freed entry of an earlier
pick, and let a younger element to the same word retire first. The index alone
sets the start of the round-robin search.

4.5 Unblock
-----------

In the cycle after entry P is picked, every entry with predecessor P has its
blocked bit cleared, the entry written at the edge of the pick included. From
then on it is eligible through its own state. The stale predecessor index of an
unblocked entry is never used again, because the last-pick compare applies only
to blocked entries.

4.6 Resulting Order
-------------------

Two elements to one word address retire in the order in which they were
accepted at the element ports. Elements whose words alias in the partial tag
also retire in acceptance order. The order between elements to different words
of one bank is free, and so is the order between banks.


5 Pick Loop
===========

Each bank picks at most one entry per cycle. The pick is a round-robin
find-first over the ``ENTRIES`` eligible bits, starting after the index in the
last-pick register. The picked entry's in-retire bit is set at the same edge,
so that the next cycle's pick cannot choose it again. The last-pick register is
also the pick register, which holds the picked index until the SRAMs have read
it. The loop from the in-retire bits and the last-pick register through the
predecessor compare and the find-first back to the same flops is one register
stage, and it is not pipelined, because the next pick depends on it. The unblock of successors and
the SRAM read follow in later stages and are outside the loop.

The pick waits in a cycle in which the retire path has no room, or in which its
pick register still waits for the read port (section 7.2). The retire path
holds at most four elements, counted from the pick register through the SRAM
read stage and the FIFO slots to the output register. Its room is computed from
registered occupancy, so that ``ret_ready`` never enters the loop.

The loop is the bank's critical path. Its placed timing at SS is a run of its
own, listed in the Spondee-SCU Design Review, and it must close at 900 MHz
without a change of structure.


6 Retire
========

The picked index reads both SRAMs at the next edge at which the read port is
granted to it. Address, data and mask go into a retire FIFO of three slots and
an output register, which drives the retire port. The following table gives
the stages of a retire, in edges from the pick with no wait.

=====  ==================================================================
Edge   Register loaded
=====  ==================================================================
0      Pick register and in-retire bit
1      SRAM read address taken by both SRAMs, read stage valid
2      Output register from the read data when the FIFO is empty and the
       port is free, otherwise the next FIFO slot
=====  ==================================================================

``ret_ready`` is the one partition input that is not registered. It enables
the FIFO's output register directly, so that a retire can be accepted in every
cycle. A registered ready would offer an accepted element again or halve the
retire rate. Once ``ret_valid`` is high, it stays high with the payload
unchanged until the slice accepts it.

An entry stays valid, and visible to probes, until its retire is accepted at
the port. Its valid bit is cleared at the next edge, and one credit pulse goes
back to the distribution partition one edge later. The freed entry then rests
for one cycle, out of the free-entry search, so its SRAM words are written again
no earlier than the third edge after its valid bit clears.


7 Probe
=======

7.1 Outcome
-----------

A probe carries a word address and a byte mask. In the bank it compares its
partial tag with every valid entry, and the outcome is chosen by the following
steps, in order:

1. If the distribution partition marked the probe in flight, or an element
   with the same partial tag is in the bank's input or insertion stage, the
   answer is retry.
2. If no entry matched, the answer is no-match.
3. If the byte mask of the matching tail entry, kept in flops, does not cover
   the probe's mask, the answer is retry, and the SRAMs are not read.
4. Otherwise the tail entry is read. If its full word address equals the
   probe's, the answer is forward with its data.
5. If the address differs and more than one entry matched, the answer is retry.
   If the address differs and only the tail entry matched, the answer is
   no-match.

The distribution partition compares the full word address of each probe with
the group buffer and with the queue and output stage of the probe's own bank,
and marks the probe in flight on a match. Elements in other banks' queues can
never match, because a probe port only carries addresses of its own bank. The
bank compares partial tags with its input and insertion stages, which can only
add retries.

7.2 Read-Port Priority
----------------------

Both SRAMs of a bank have one read port, shared by retire and probe. Only a
probe that reaches step 4 needs it, and such a probe takes it ahead of the
pick register, which then waits that cycle, and so does the next pick. Two
cases give the port to a waiting pick instead:

- The cycle after a probe read that did not forward, in which that probe's
  full-address compare is made on the read data.
- A cycle in which the pick has already waited four cycles running.

In those cycles a probe that needs the port is answered retry. With no pick
waiting, the probe takes the port and is answered by section 7.1. Retire
therefore keeps at least one read in every five cycles under any probe load,
and a stream of probes that are replayed without forwarding cannot starve it.

7.3 Liveness
------------

A retry does not change any state. A probe that is answered retry is replayed
by the load-store unit. Every element older than the load is accepted by the
edge of its probe, and no younger element is sent until the load is answered
no-match or forward (Spondee-SCU Interface Specification, section 6.2). No
element is therefore sent while the load waits, and every element that causes
the retry is older than the load and commits. With the retire ports
ready, the replayed probe is answered no-match or forward in the end.


8 Watermarks and the Ring
=========================

8.1 Sequence Order
------------------

Sequence numbers are 8 bits and are compared modulo 256. Sequence number a is
at or below b when ((b - a) mod 256) < 128. The window rule of the interface
keeps ``wm_commit`` and every element's sequence number within 127 of the last
``wm_drained`` seen by the core. Every watermark that a bank holds is at or
after that value, so the compare is well defined for every value in the unit,
and a late copy of the committed watermark never makes a young element look
committed.

8.2 Ring
--------

The ring entry stage at the north edge registers ``wm_commit`` with a valid
bit. Reset clears the bit, and it is set from the first cycle after reset ends.
Each ring stop has one register stage southward, which carries the committed
watermark and its valid bit to its bank, and one northward. The northward stage
holds the older of its own bank's drained watermark and the value from the stop
to its south. Stop 3 takes its bank's value alone. The exit stage registers the
value from stop 0 and drives ``wm_drained``. The following table gives the
edge at which each stage holds a watermark that enters at edge 0, for bank k.

====================================  ========
Stage                                 Edge
====================================  ========
Entry stage, ``wm_commit`` taken      0
Stop k southward register             k + 1
Bank k input register                 k + 2
Entries of bank k marked committed    k + 3
====================================  ========

A drained watermark that bank k drives at edge 0 reaches stop k at edge 1,
stop 0 at edge k + 1 and ``wm_drained`` at edge k + 2.

8.3 Commit
----------

An entry becomes committed when its sequence number is at or below the bank's
committed watermark and that watermark is valid, at insertion or in any later
cycle. The valid bit keeps every bank from committing an element after reset
until a watermark taken in after the reset has reached it. The reorder buffer
raises ``wm_commit`` past an instruction only after all of its elements have
been accepted at the element ports.

8.4 Snapshot and Drained Watermark
----------------------------------

Each bank takes a snapshot of its committed entries, with the committed
watermark W that committed them, by setting their snapshot bits. Every element
inserted later with a sequence number at or below W joins the snapshot. The
bank's drained watermark becomes W when all three of the following hold:

- Every snapshot entry has retired.
- No element at or below W is in the bank's input or insertion stages.
- The oldest sequence number that the distribution partition holds for the
  bank is above W, or the partition holds none.

A new snapshot is then taken with the committed watermark of that cycle. An
element written into the entries at the edge at which a new snapshot is taken
joins the new snapshot when its sequence number is at or below the new
watermark. Compared with the old watermark, it could be left out of both
snapshots, and the drained watermark would pass it. The bank's drained
watermark is 0 after reset.

The distribution partition computes its oldest sequence number for each bank
from the output stage, the queue head, both group slots and the group being
accepted in that cycle, and registers it. Elements leave it in that order, and
sequence numbers never decrease along it, so the first present one is the
oldest. The value is conservative, since it may still include an element that
left in the previous cycle. Every element accepted at the ports and not yet in
a bank's input register is therefore counted in the value that the bank sees.


9 Probe Latency
===============

A probe is answered eight cycles after it is accepted, against a limit of
eleven. The latency is fixed, because the probe pipeline never stalls. The
following table gives the registers that a probe accepted at edge 0 passes.

=====  ===========  ==================================================================
Edge   Level        Register loaded
=====  ===========  ==================================================================
0      dist         Input register at the west edge
1      dist         Output register to the bank, with the in-flight mark
2      bank         Request register, then the partial-tag compare with the entries
                    and with the input and insertion stages
3      bank         Match register: match vector, matching tail and probe mask
4      bank         Lookup register: tail index, match count, mask check
5      bank         Check register, and the SRAM read address when the probe holds
                    the read port
6      bank         Response register, after the full-address compare on the read data
7      dist         Response register, drives ``probe_resp_*``
8                   Response taken by the load-store unit
=====  ===========  ==================================================================


10 Memories
===========

Each bank holds two ``fakeregfile_128x64`` macros, one for data and one for
tags. The macro is 8.36 x 33.6 um with one read port and one write port of
128 words of 64 bits. Its signal and supply pins are on M4 at its west edge.
Both macros sit behind the wrapper ``scu_sram_1r1w_128x64``, which ties the
write mask to all ones and clocks both ports from ``clk``.

The data SRAM holds the element's 64-bit data. The tag SRAM holds the rest of
the element, as the following table gives.

==========  =======================
Bits        Content
==========  =======================
[39:0]      Address
[47:40]     Byte mask
[55:48]     Sequence number
[61:56]     Element index
[63:62]     Zero
==========  =======================

The project keeps its own simulation model of the macro, because the kit's
Verilog model has other ports. At a rising edge with ``ren_in`` high,
``rdata_out`` takes the addressed word, and it holds its value otherwise. At a
rising edge with ``wen_in`` high, the addressed word takes the write data under
the mask. A read and a write of one address at one edge return the old word
in this model, but no view of the kit states the macro's behaviour in that case,
so the design never relies on it. The last probe that compares an entry before
it is freed reads it at the second edge after its valid bit clears, and the
entry rests for one cycle after its free (section 6), so a new element is
written into it one edge later at the earliest.

The kit gives the macro a typical Liberty view only. SRAM paths are therefore
timed at every corner with that view and a derate of 10%, and every figure that
rests on it is an estimate. The read data appear 218 ps after the clock at the
typical corner.


11 Clocking
===========

The core clock ``core_clk`` is created on port ``clk``. It runs at 870 MHz in
the base revision and at 900 MHz in the final one. The SRAM clock pins are on
the register tree.

The AXI clock ``axi_clk`` runs at half the core rate. ``scu_clock_divider`` makes
it with one clock gate on ``clk``, enabled by the port ``axi_clk_en`` with no
register of its own, since the gate's latch holds the enable through the high
phase. ``axi_clk`` rises at exactly those rising edges of ``clk`` at which
``axi_clk_en`` is sampled high. The cluster drives ``axi_clk_en`` high in every
second core cycle. The AXI4-Lite port is timed against ``axi_clk``, and
``axi_clk_en`` gives its phase at the boundary. In the constraints ``axi_clk`` is
a generated clock, divided by 2, on the gate's output.

The scan clock ``scan_clk`` runs at 100 MHz on the same port ``clk``. The two
modes are given in the following table.

=========  ===========  =============  ==================  ===================================
Mode       ``scan_en``  ``test_mode``  Clock on ``clk``    Clock gates
=========  ===========  =============  ==================  ===================================
func       0            0              ``core_clk``        Enabled by their function
shift      1            1              ``scan_clk``        Open through their test enable
=========  ===========  =============  ==================  ===================================

Clock gating is used throughout. Registers that load rarely, such as the payload
of the group buffer, the ingress queues, the probe pipeline and the counters,
are clocked through ``scu_clock_gate``. Every clock gate is the kit's
``ICGx2_ASAP7_75t_L`` with its test enable on ``test_mode``.


12 Resets
=========

The unit has two reset domains. ``rst_n`` resets the core domain and
``axi_rst_n`` resets the AXI domain. Both are active low and can be asserted at
any time. Each is released through ``scu_reset_sync`` in its own clock domain
(``rst_n`` on ``clk``, ``axi_rst_n`` on ``axi_clk``), and each partition
re-times the synchronized core reset by two flops. No flop has an asynchronous
reset, since no ASAP7 scan flop has one. Resets are synchronous, so the clocks
must run while a reset is asserted, and each reset must meet its least width
(interface specification, sections 13.1 and 13.2). The following
table gives what each reset does when it is asserted alone.

==============  ==============================================================  =============================================================
Reset           Returns to reset values                                         Left as it is
==============  ==============================================================  =============================================================
``rst_n``       Pending elements, queues, probes in flight, the ring, the       The AXI4-Lite slave, which holds its ready signals low and
                drained watermark, control registers and counters               answers a transaction already accepted
``axi_rst_n``   The AXI4-Lite slave                                              Control registers, counters, pending elements and the ring
==============  ==============================================================  =============================================================

Every port's ready or valid output that starts a transfer is low while the
logic behind the port is in reset. The ready outputs of each partition are
registered from an early stage of its reset re-timing, so that they fall at the
same edge at which the logic enters reset and rise at the edge at which it
leaves it. A transfer taken in the cycles before reset reaches the logic is
lost with the rest of the state. The slave's requests to the core-domain
registers pass a toggle handshake, which ignores the toggle while the AXI domain
is in reset, so an AXI reset alone never writes a register. The control
register and counters take the core reset from the slave's copy of it on
``axi_clk``. They are in reset from the AXI edge at which the slave sees the
core reset asserted to the edge at which it sees the release, whether or not
the AXI domain is in reset. The slave's ready signals are low over those edges,
so no request is accepted while they are in reset.
A request that the slave accepted before and issues in the first core cycles of
the reset still reaches them while they are in reset. It is answered OKAY with
nothing done, in stepping A and in stepping B alike, so that in stepping B a
write to a read-only register that meets the reset is answered OKAY and not
SLVERR (interface specification, section 13.1).

In the first cycle after the core reset ends, the ring's committed watermark is
invalid, the credit counters hold ``ENTRIES`` and every entry is free. An
element accepted in that cycle is held until a watermark at or above its
sequence number has been taken in and has reached its bank. The core restarts
numbering with 1 after a reset and drives ``wm_commit`` = 0 until that
instruction commits, so both watermarks start at 0, meaning that nothing is
pending.


13 Scan
=======

The unit has full scan. Every level declares ``scan_en``, ``scan_in`` and
``scan_out`` in its RTL, with ``scan_out`` tied low, and the flow swaps the
flops for scan flops after the floorplan and stitches the chains by location
after the first global placement. ASAP7's scan flop ``SDFHx1`` has only an
inverted output, so chains invert, and the scan shift simulation allows for it.
No chain ends on the first stage of a synchronizer. ``scan_en`` is buffered as a
tree. The following table gives the chains of each level, their top ports and
their lengths from the flop counts of the first synthesis, or of the first
placement for the top's own logic.

=====================  ================  ========================  ==========================
Level                  Chains            Top ports                 Flops per chain
=====================  ================  ========================  ==========================
``u_bank0``            4                 ``scan_*[3:0]``           1,715
``u_bank1``            4                 ``scan_*[7:4]``           1,715
``u_bank2``            4                 ``scan_*[11:8]``          1,715
``u_bank3``            4                 ``scan_*[15:12]``         1,715
``u_dist``             4                 ``scan_*[19:16]``         1,337
Top's own logic        4                 ``scan_*[23:20]``         290
=====================  ================  ========================  ==========================

At 100 MHz the longest chain shifts in about 17 us. In shift mode ``test_mode``
opens every clock gate, the divided clock included, so every flop shifts on
``scan_clk``.


14 Floorplan
============

14.1 Areas
----------

Areas were first estimated from the cell mix, with a scan flop at 0.3645 um2
(``SDFHx1``) and every other cell at 0.09 um2. The bank holds about 6,500
flops, of which 5,504 are in the entries (section 2.3), 476 in the retire FIFO
and the rest in pipeline stages. The following table gives the estimates.

========================  =======  ======  ===========  ===========  ===========  =========
Level                     Cells    Flops   Flops (um2)  Other (um2)  SRAM (um2)   Total
========================  =======  ======  ===========  ===========  ===========  =========
Bank                      23,000   6,500   2,370        1,485        562          4,417
Distribution              20,000   4,600   1,677        1,386        none         3,063
Top's own logic           9,000    2,150   784          617          none         1,401
========================  =======  ======  ===========  ===========  ===========  =========

The first synthesis kept ``ENTRIES`` at 128, where the bank comes to about
22,400 cells and 6,860 flops, nearest the planned 23,000. With the flops swapped
for scan flops, the bank's cells take 4,124 um2 and the distribution
partition's 3,556 um2. Both are above the estimates and would fill the first
outlines (175 x 53 um and 45 x 137 um) to 52.4% and 60.3%, so the outlines are
sized from the synthesized areas.

14.2 Outlines
-------------

Utilization counts cells, tap cells and SRAMs against the core area, which lies
0.54 um inside the outline. The following table gives the outlines.

=============================  ============  ==========================================================  ============
Object                         Size (um)     Place                                                       Utilization
=============================  ============  ==========================================================  ============
Die                            238 x 258     Near square                                                 39%
``u_bank0`` to ``u_bank3``     175 x 58      Column on the east edge, 4 um inside it, bank 0 north       47.9%
``u_dist``                     45 x 166      West edge, 4 um inside it, centred north to south           49.8%
=============================  ============  ==========================================================  ============

The sizes follow from the synthesized areas and the edges:

- A bank needs (4,124 + 562) / 0.48 = 9,763 um2 of core. Its width stays at
  175 um, which places the SRAMs two thirds of the way east with room for the
  retire region, so its core is 9,763 / 173.9 = 56.1 um tall and its outline is
  58 um after the margins and the row grid.
- The distribution partition needs 3,556 / 0.50 = 7,112 um2 of core. It stays
  45 um wide, facing the load-store unit, so its core is 7,112 / 43.9 = 162 um
  tall and its outline is 166 um, tall enough for its 980 west pins and its
  four bank interfaces on the east edge.
- The die height is 4 + 4 x 58 + 3 x 6 + 4 = 258 um. Its width is
  4 + 45 + 10 + 175 + 4 = 238 um, so the die is 8% taller than wide.
- The die holds 4 x 4,686 + 3,556 + 1,401 = 23,701 um2 of cells and SRAMs
  against 61,404 um2, or 39%, with the top's own logic at its estimate.

The channels are within the 12 um limit. The 10 um channel between the
distribution partition and the banks carries the bank interfaces north and
south to banks 0 and 3, which lie beyond the ends of the distribution
partition, and holds the ring stops beside each bank. At its busiest cross
section it carries about 300 wires against about 590 vertical tracks on M3, M5
and the free two thirds of M7. The 6 um channels between banks follow from the
column height and carry no buses.

The top's own logic is placed north and south of the distribution partition,
where (258 - 166) / 2 = 46 um of height remains at each end, and in the
channel. The AXI4-Lite slave, the registers, the counters and the ring ends are
to the north. The clock divider, the reset synchronizers and the top's scan
ends are to the south. Each ring stop is in the channel beside its bank.

14.3 Bank Interior
------------------

The two SRAMs stand side by side, centred on a line two thirds of the way east
in the bank and centred north to south, both in orientation R0 so that their
pins face west to the entry logic. The tag SRAM is the western one. The 10 um
channel between them carries the data SRAM's wires and holds no rows. The
macros are 33.6 um tall in a 58 um bank, which leaves about 12 um of rows above
and below them. The retire unit is fenced in a region between the SRAMs and the
east edge, next to the retire pins.

14.4 Pins
---------

The top's pins are placed by interface, as the following table gives.

=========  ==================================================================
Edge       Pins
=========  ==================================================================
West       ``elem_*`` and ``probe_*``, facing the load-store unit
East       ``ret_*``, in slice order, port 0 to the north
North      ``wm_*``, ``axi_clk_en`` and ``axi_*``
South      ``clk``, ``rst_n``, ``axi_rst_n``, ``test_mode`` and ``scan_*``
=========  ==================================================================

A bank has its watermark pins at the north end of its west edge, facing its
ring stop, and its element, probe and credit pins below them on the same edge,
in the order of the distribution partition's east pins. Its retire pins are on
its east edge, and its clock, reset, test and scan pins on its south edge. The
distribution partition has its lane and probe pins on its west edge and its
bank interfaces on its east edge, bank 0 to the north. Pins on the west and
east edges are on M4, and those on the north and south edges on M5, at every
level. Partition corners lie on a 48 nm grid, which the M4 and M5 pin tracks of
the partitions and the top share, so that each top pin faces its partner on one
track.

14.5 Layers and the M7 Reservation
----------------------------------

The partitions route on M1 to M6 and the top on M1 to M7. The chip reserves one
third of the M7 tracks over the whole block for the cluster's refill buses. The
top blocks them as routing obstructions in vertical stripes 4.8 um wide on a
14.4 um pitch, so that each stripe covers 75 of every 225 M7 tracks. The 238 um
width holds 17 stripes, (238 - 4.8) / 14.4 + 1 rounded down, centred on the die
and covering 34.3% of its width. The element buses, retire buses and ring wires
cross the top on the remaining two thirds of M7 and on M1 to M6 in the
channels, with no added stages.

14.6 Power Grid and IR Drop
---------------------------

The partition grids use M1 rails, M2 followpins and straps on M5 and M6, with
their supply pins on M6. The top's grid adds one pair of VDD and VSS straps on
M7, 0.544 um wide, in the middle of each 9.6 um gap between the reserved
stripes, joined to the partitions' M6 pins. These straps are the block's supply
pins. The SRAMs' supply pins on M4 are
joined by the bank's M5 straps.

Static IR drop is limited to 3% per rail, which is 18.9 mV at 0.63 V. The drops
of the levels add, so the limit is shared as 2% (12.6 mV) at the top and 1%
(6.3 mV) inside each partition. Each SRAM is taken at 3 mW.


15 Timing Plan
==============

15.1 Clocks, Uncertainty and Derates
------------------------------------

Setup uncertainty is 3% of the period and hold uncertainty is 8 ps. Derates are
5% early and late on cells and nets, and 10% on the SRAMs, which have a typical
view only. Setup is signed off at SS. Hold is signed off at SS and FF. The
following table gives the clocks.

==============  ================  ================  ===================  ============
Clock           870 MHz period    900 MHz period    Setup uncertainty    Modes
==============  ================  ================  ===================  ============
``core_clk``    1.1494 ns         1.1111 ns         34.5 ps / 33.3 ps    func
``axi_clk``     2.2989 ns         2.2222 ns         69.0 ps / 66.7 ps    func
``scan_clk``    10 ns             10 ns             300 ps               shift
==============  ================  ================  ===================  ============

15.2 Port Budgets
-----------------

Port budgets are set at the top as shares of the period of the port's clock,
counted from the mean clock arrival at the registers. The constraints round
each budget and each uncertainty up to a whole picosecond. The following table
gives the time left outside the block for each interface, to the nearest
picosecond.

============================  ===========  ===========  ==============  ==============
Interface                     Clock        Share        870 MHz (ps)    900 MHz (ps)
============================  ===========  ===========  ==============  ==============
``elem_*`` in and out         core_clk     40%          460             444
``probe_*`` in                core_clk     45%          517             500
``probe_*`` out               core_clk     50%          575             556
``ret_*`` in and out          core_clk     40%          460             444
``wm_*`` in and out           core_clk     55%          632             611
``axi_clk_en`` in             core_clk     50%          575             556
``axi_*`` in and out          axi_clk      50%          1,149           1,111
``scan_*`` in and out         scan_clk     40%          4,000           4,000
============================  ===========  ===========  ==============  ==============

15.3 Partition Budgets
----------------------

Every partition port except the bank's ``ret_ready`` is registered at the
partition boundary, by a flop right behind each input and a flop right ahead of
each output. A partition's port budget is therefore 30% of the period inside
the partition and 70% outside it (345 ps and 805 ps at 870 MHz, 333 ps and
778 ps at 900 MHz). Between two partitions this leaves 40% of the period for the
top's wires and buffers. The first full pass may re-split these budgets once.

The bank's ``ret_ready`` has the top's 60% of the period less the wire from the
east edge. The bank is 4 um from that edge, so the top keeps 5% for its port
buffer and wire, and the bank's input delay on ``ret_ready`` is 45% of the
period. This leaves 55% (632 ps at 870 MHz, 611 ps at 900 MHz) inside the bank
for the enable of the FIFO output register and its fan-out.

15.4 Vt Plan and Margin
-----------------------

The base revision uses LVT cells, with RVT where the slack allows. SLVT cells
are held back for the 900 MHz ECO, which swaps them in on failing paths and must
keep them at or under 25% of the cells across the whole block, the four banks
counted. The base is placed and repaired with a setup margin of 40 ps, about the
38 ps between the two periods, and is signed off at 870 MHz.

15.5 Timing ECO
---------------

The base revision is frozen at 870 MHz, with its RTL, floorplan, SRAM placement,
pins and clock trees. The 900 MHz revision is made by one script per level on
the frozen routed database. A round may resize cells, swap Vt, buffer and
clone, adding or moving at most 4% of the instances of its level (about 920 in
a bank, 800 in the distribution partition and 360 in the top's own logic, from
the planned counts). Each round is proved equivalent to the frozen RTL and
signed off again, and its changed-instance count, WNS and TNS are recorded. The
partition port budgets may be re-split once.


16 Protocol Models
==================

Ordering and replay are the main job of the unit, so its protocol was checked
in two Murphi models before the bank RTL was written. ``make model`` runs them
with rumur, outside CI. Both use two word addresses that alias in the partial
tag, byte masks reduced to a low half and the whole word, and sequence numbers
modulo 8 with a window of 3, which stand for modulo 256 and 127. The following
table gives their scope and the size at which they run.

========================  ==============================================================  =========================  =========
Model                     Scope                                                           Size                       States
========================  ==============================================================  =========================  =========
Message model             Load-store unit, reorder buffer, distribution partition,        2 elements, 2 entries,     669,393
                          bank 0, its slice and the ring, as messages                     1 load, 2 ring stops
Bank pipeline model       Bank 0 cycle by cycle, with every table, stall and bypass       3 entries, 3 elements,     1,628,306
                          that the design states                                          FIFO of 3, 1 open load,
                                                                                          2 elements upstream
========================  ==============================================================  =========================  =========

Both check data (a forward returns the youngest older store to the word and
covers the probe, and memory ends with the youngest store of each word and
half), order per word, ownership (commit only after the reorder buffer,
retire exactly once, credits conserved) and that the drained watermark never
passes a held element. The message model proves that the load is answered
no-match or forward in the end and that the workload completes. The pipeline
model asserts that a chain to one word retires one per cycle and that the pick
never waits past its limit, and uses the stuttering deadlock check.

The models found three faults. Each is kept as a port-level trace, which the
testbench replays in its ``murphi`` run, and each rule is now part of this
specification:

- A store younger than a probed load, sent before the load was answered,
  reached the bank ahead of the probe's compare and was forwarded. This happens
  without a retry too, so the sending rule of the interface holds from the
  acceptance of the probe and does not rest on latency.
- A stale last-pick register made a younger element eligible first (section
  4.4).
- An element written in the cycle in which a snapshot was retaken was left out
  of it (section 8.4).

The models also settled the points that were open before the bank RTL was
written, and the design follows them. They fixed the link and release of an
entry inserted as its predecessor is picked (section 4.3), the unblock one cycle
after the pick, the room of the retire path with the acceptance of the same
cycle not counted, the read-port rule taken from the full-address compare of
the same cycle, commit at insertion from the bank's current watermark, and the
lag of the oldest sequence number, which the bank's own stage checks cover. The pipeline model follows the bank's probe path as built. It
captures the tail at the compare and reads that entry's SRAM word even after
the entry is freed, and it compares the input and insertion stages by partial
tag. It passes both when a read and a write of one word at one edge return the
old word and when they return the new one, and its cover properties show that a
forward read of a freed tail is reached. The bank adds one more margin, since a
freed entry rests for one cycle before reuse (section 6).

Both models were cut to run within five minutes. The message model holds two
elements, so its queue and credits never fill, and one bank with elements.
The pipeline model holds one open load, so the four-cycle rule of the read port
is reached only with a limit of one cycle and is left to the testbench. Its
liveness is not proved, because the liveness pass did not end within five
minutes. Both start from reset only, and every compare is modulo the sequence
space, so the results do not depend on where the numbers wrap.


17 Compact Derivative
=====================

The compact derivative carries stepping B's function to a chip with less room
per core. Its RTL, its partitions' synthesized netlists and its top's synthesis
are those of stepping B, and its pins are those of the released block, by
interface and edge. Its partitions are a fifth smaller, so its floorplan and
layout are made anew from the synthesized netlists with the flow of the
released revisions, driven by the derivative's own settings
(``flow/LEVEL/compact.tcl``), and its constraints are in
``constraints/compact``.

17.1 Targets
------------

Every target of sections 14 and 15 holds for the derivative at 900 MHz, with
the exceptions in the following table.

=============================  ==========================  ==========================
Target                         Released revisions          Compact derivative
=============================  ==========================  ==========================
Bank outline                   10,150 um2                  8,120 um2 at most
Distribution outline           7,470 um2                   5,976 um2 at most
Die                            61,404 um2                  51,100 um2 at most
Starting utilization           48% bank, 50% distribution  About 60% bank, 62%
                                                           distribution
Static IR drop share           2% top, 1% each partition   2.3% top, 0.7% each
                                                           partition
Spare cells                    Added in B0 after routing   Placed with the standard
                                                           cells, before the tree
=============================  ==========================  ==========================

The drop limit stays at 3% per rail, summed over the levels. The compact banks
draw the same current through fewer crossings between the top's M7 straps and
their M6 supply pins, so the top takes a larger share. The spare clusters are
those of B0 (section 11.2 of the integration notes), and every standard cell of
each level must lie within 30 um of a cluster, with the spares at 1% to 2% of
the level's cells.

The distribution partition's ``probe_valid`` inputs have 60% of the period
outside in place of 70% (section 17.5).

17.2 Outlines
-------------

The following table gives the outlines. Utilization counts cells, tap cells and
SRAMs against the core, as in section 14.2.

=============================  ============  ============  =============  =============
Object                         Size (um)     Area (um2)    At floorplan   After placing
=============================  ============  ============  =============  =============
Die                            223 x 229     51,067        77.9% (1)      78.0% (1)
``u_bank0`` to ``u_bank3``     160 x 50.75   8,120         60.3%          63.3%
``u_dist``                     45 x 132.8    5,976         62.6%          66.1%
=============================  ============  ============  =============  =============

(1) With the partitions counted whole, as the top's floorplan check counts them.

The sizes follow from the synthesized areas, the SRAMs and the column of banks:

- A bank holds 4,144 um2 of scan-swapped cells, 562 um2 of SRAMs and 31 um2 of
  tap cells, which need 4,737 / 0.60 = 7,895 um2 of core at 60%. The 160 x
  50.75 um outline gives 7,850 um2 of core, 60.3%.
- The top's die is (4 + 45 + 10 + w + 4) x (4 + 4h + 3 x 6 + 4) for banks of
  w x h beside a 45 um distribution partition with the released channels and
  edge margins. At w x h = 8,120 um2 the 51,100 um2 die admits banks from
  160 x 50.75 um to 175 x 46.4 um. The bank is 160 um wide, the narrowest that
  the die admits, because the 33.6 um tall SRAMs then leave about 6 um of rows
  above and below them, against 4 um at 46.4 um, and the die is nearest square
  (223 x 229 um).
- The distribution partition stays 45 um wide, facing the load-store unit, and
  takes the rest of its goal in height, 5,976 / 45 = 132.8 um. It holds
  3,615 um2 of cells and taps, 62.6% of its 5,773 um2 core.
- The distribution partition is centred north to south, which leaves 44 um of
  rows at each end for the top's own logic.

17.3 Bank Interior
------------------

Four floorplans of the bank were placed and routed globally before the clock
tree, as the derivative's run record gives. In the chosen one the two SRAMs
stand upright in R0, pins facing west, with the 10 um channel between them as
in the released bank, but centred 80% of the way east in place of two thirds.
The SRAMs block M1 to M4 over their full height, so east-west wires pass them
only in the 6 um of rows above and below them or on M5 and M6. With the pair
next to the retire region, most of the entry logic lies west of the SRAMs and
only the retire path passes them, and the global routes' overflow at placement
fell from 428 gcell edges (SRAMs two thirds of the way east) to 44. East of the
pair there are 16 um of rows, more than the 14 um that takes a tap, of which the
retire region takes the 5 um next to the east edge. SRAMs turned on their side
(R90 north, R270 south) left a band of rows 30 um high between them, which every
east-west wire had to pass, and overflowed by 398 edges.

The bank's clock, reset, test and scan pins stand together at the west end of
its south edge, 0.48 um apart from 1 um, on M5. The top reaches them from the
channel between the partitions.

17.4 Pins
---------

The edges and orders of the pins are those of section 14.4. The distribution
partition's 980 west pins lie on its 132.8 um west edge in four groups of 245,
one for each lane with its probe port, each group over 32.1 um of its quarter of
the edge. They are on M4 at a pitch of 0.131 um, one pin to every 2.7 tracks
of M4's 48 nm pitch. The 1,016 pins of the four bank interfaces on its east
edge are on M4 at 0.127 um.

17.5 Top Floorplan
------------------

The top's own logic is placed as in section 14.2, in regions north and south of
the distribution partition and with each ring stop beside its bank, and the
ring stops' flops keep their places from inside their regions while the
placement around them is repaired. Each bank carries a placement halo across
half of each channel beside it and up to the core's edge at the ends of the
column, so that no row is left in the channels between banks or along the die's
north and south edges over the column. No top cell is placed there, and the
nets to the banks' clock, reset and scan pins leave from the channel between
the partitions.

The distribution partition's ``probe_valid`` input enables the probe's input
clock gate of its lane, which sits near the root of the tree and takes its
enable about 120 ps ahead of the registers. At 900 MHz in the compact partition
this path missed by 13 ps after routing. The top delivers these pins well
within its share, so the partition's budget for them is re-split to 60% of
the period outside (667 ps), once, in ``constraints/compact``.

17.6 Spare Cells
----------------

The clusters are placed on the legal placement of each level, before the clock
tree, and the legalizer makes room for them. A bank takes a grid of 9 columns by
3 rows and the distribution partition a grid of 3 by 9. At the top they take
the fewest points of a 5 um lattice on its rows that bring every placed cell,
and every pin of the die, within 26 um. The die's pins are counted because the
port buffers and their hold buffers are placed beside them after the
clusters, and 4 um are left for the spread of a cluster's cells.


18 Split-Memory Derivative
==========================

The split-memory derivative carries stepping B's function at 900 MHz to a chip
whose memory set offers the 64-word register file ``fakeregfile_64x64`` and
not the 128-word one. ``ENTRIES`` stays at 128, and every port, function and
final target of the released block holds. Each 128 x 64 array is built from
two 64-word macros, four in a bank and sixteen in the block. The derivative's
RTL is the released RTL with the define ``SCU_RF64`` and a second source file
of the SRAM wrapper; its layout is made by the released flow, driven by its
own settings (``flow/LEVEL/rf64.tcl``, ``make rf64``), with the 900 MHz
constraints of ``constraints/eco``.

18.1 Memories
-------------

``fakeregfile_64x64`` is 8.36 x 28.0 um with one read and one write port of 64
words of 64 bits. Its 208 signal pins stand on M4 along its 28 um west face at
pitches down to 0.096 um, and its supply pins are on M4. The project keeps its
own simulation model of it, as of the 128-word macro (section 10).

The wrapper ``scu_sram_1r1w_128x64`` of the derivative
(``rtl/bank/rf64/scu_sram_1r1w_128x64.sv``) keeps the released module name and
ports, and adds ``test_mode`` and ``read_clock_enable[1:0]``. Only the
derivative's design files list it. The following table gives its structure.

=========================  ==================================================================
Part                       Function
=========================  ==================================================================
Low macro                  Words 0 to 63
High macro                 Words 64 to 127
Write enable               ``write_enable`` to the macro that ``write_address[6]`` selects
Read enable                ``read_enable`` to the macro that ``read_address[6]`` selects
Read select                A flop loaded with ``read_address[6]`` at each edge with
                           ``read_enable`` high; it selects the macro whose data leave
Read clock gate            One a macro, enabled by ``read_clock_enable`` of its half
Write clock gate           One a macro, enabled by the decoded write enable of its half
=========================  ==================================================================

The read data therefore hold their value between reads, as the 128-word
macro's do, and a read and a write at one edge behave as in section 10. Every
clock gate takes ``test_mode`` as its test enable, so every macro clock runs in
scan shift, and the select flops are scan flops like any other.

A read-clock gate's enable must not come from the late read enable, which ends
the bank's worst SRAM path, from the tag read data through the probe's compare
to the read grant. Under ``SCU_RF64`` the probe unit decodes each half's enable
from registers alone, as a superset of the reads that the half can take:

- half 0: ``pick_pending & ~pick_index[6] | lookup_valid & lookup_read & ~lookup_index[6]``
- half 1: ``pick_pending & pick_index[6] | lookup_valid & lookup_read & lookup_index[6]``

The late ``read_enable`` stays on each macro's ``ren_in``. The write enable and
address come from the allocation registers (``input_valid`` and
``alloc_index``), so each write clock gate takes the decoded write enable.

The bank's behaviour at its ports is the same cycle for cycle as the released
bank's. The released levels' synthesized netlists are unchanged by the define
and the new ports, byte for byte.

18.2 Targets
------------

Every target of sections 14 and 15 holds for the derivative at 900 MHz, with
the exceptions in the following table.

=============================  ==========================  ==========================
Target                         Released revisions          Split-memory derivative
=============================  ==========================  ==========================
Bank outline                   10,150 um2                  11,100 um2 at most
Distribution outline           7,470 um2                   7,470 um2
Die                            61,404 um2                  66,100 um2 at most, near
                                                           square
Macro power                    3 mW a 128-word macro       3 mW a 64-word macro
Spare cells                    Added in B0 after routing   Placed with the standard
                                                           cells before the tree; B0's
                                                           in the distribution
                                                           partition
=============================  ==========================  ==========================

The starting utilization stays at 48% in a bank and 50% in the distribution
partition, and the drop shares at 2% at the top and 1% in each partition. Near
square is read as a longer side at most 10% over the shorter one, which the
released 238 x 258 um die meets at 8.4%.

18.3 Outlines
-------------

The following table gives the outlines. Utilization counts cells, tap cells and
macros against the core, as in section 14.2.

=============================  ============  ============  =============  =============
Object                         Size (um)     Area (um2)    At floorplan   After placing
=============================  ============  ============  =============  =============
Die                            256 x 256     65,536        81.3% (1)      81.4% (1)
``u_bank0`` to ``u_bank3``     193 x 57.5    11,098        47.6%          49.5%
``u_dist``                     45 x 166      7,470         50.1%          52.5%
=============================  ============  ============  =============  =============

(1) With the partitions counted whole, as the top's floorplan check counts them.

The sizes follow from the synthesized area and the column of banks:

- A bank holds 4,155 um2 of scan-swapped cells, 936 um2 of macros and 40 um2
  of tap cells, which need 5,131 / 0.48 = 10,690 um2 of core. The 193 x 57.5
  um outline gives 10,778 um2 of core, 47.6%.
- The die is (4 + 45 + 10 + w + 4) x (4 + 4h + 3 x 6 + 4) for banks of w x h.
  With w x h = 11,100 um2 the die is square at w = 193 um, where h = 57.5 um
  and the die is 256 x 256 um, within the 66,100 um2 goal. Narrower banks make
  a taller die: at w = 175 um it is 238 x 280 um, 17.5% taller than wide.
- The distribution partition's netlist is the released one, and B0's routed
  layout of it is used whole (section 18.5).

18.4 Bank Interior
------------------

Three arrangements of the four macros were placed and routed globally before
the clock tree, as the derivative's run record gives: four upright in a row,
two pairs back to back, and turned along the north and south edges. In every
one the overflow lay in the entry logic west of the macros, not at their pin
faces, and the placed miss lay on the pick loop, which the clock-tree stage's
repair closes. The row had the least overflow and is kept.

The four macros stand upright in R0, pins facing west, from west to east the
tag SRAM's low and high halves and the data SRAM's low and high halves, 8 um
apart, centred 75% of the way east and centred north to south. Each pin face
looks into a channel of its own, or on to the entry logic for the western
one. The 28 um tall macros leave about 12 um of rows above and below the row
outside their halos, and 16.6 um of rows east of it, of which the retire
region takes the 5.3 um next to the east edge. The bank's clock, reset, test and scan pins stand together at
the west end of its south edge, as in the compact bank (section 17.3).

The tree reaches each macro clock pin through its clock gate. The gate is a
sink of the register tree, so no macro is hung on a leaf as the 128-word
macros are (section 11).

18.5 Distribution Partition
---------------------------

The distribution partition's netlist does not change, so stepping B0's routed
layout of it is the derivative's hard partition, with its spare cells. It was
signed off at 1.0 GHz with 60% of the period outside its ``elem_valid`` inputs;
at 900 MHz it meets the released 70% budgets with 23 ps to spare. Its views
are written anew from the 900 MHz constraints.

18.6 Top Floorplan and Supply
-----------------------------

The top keeps the places, regions and pins of sections 14.2 and 14.4 in the
256 um die: banks in a column on the east edge with retire ports in slice
order, element lanes and probes on the west, watermark and AXI4-Lite north,
clock, reset and scan south. The channels are 10 um between the distribution
partition and the banks and 6 um between banks. The M7 reservation keeps 18
stripes of 4.8 um on the 14.4 um pitch. As in the compact top (section 17.5),
no top cell stands in the channels between banks or along the north and south
edges over the column, and the ring stops' flops keep their places.

The M7 strap pairs of section 14.6 are moved together so that one pair stands
over the middle of the banks, 1.02 um west of their place centred in the gaps.
The sign-off's drop analysis draws a partition's current at the middle of its
supply pins, so a pair centred there feeds both rails of the banks alike.

18.7 Spare Cells
----------------

The clusters are placed on the legal placement of each new level, before the
clock tree, as in section 17.6. A bank takes a grid of 10 columns by 3 rows,
and the top the fewest points of a 5 um lattice that bring every placed cell
and every pin of the die within 26 um. The distribution partition carries
B0's clusters.
