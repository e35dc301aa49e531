=====================================
Spondee-SCU Interface Specification
=====================================

1 Conventions
=============

Spondee-SCU has three levels, each with its own ports: the top
``spondee_scu``, the distribution partition ``scu_dist`` and the bank partition
``scu_bank``. This document gives what is seen at their ports and registers.
The design behind them is described in the Spondee-SCU Specification.

Every port but those of the AXI4-Lite slave is synchronous to ``clk``. A
transfer takes place at a rising edge of ``clk`` at which its valid and ready
are both high, and the transfer is said to be accepted at that edge. The
AXI4-Lite ports follow the same rule on ``axi_clk``. Edges are counted as rising
edges of ``clk`` unless a section says otherwise.

A port that is a vector over lanes or banks carries lane or bank k in bits
[k*W + W - 1 : k*W], where W is the width of one field (for example
``elem_addr[79:40]`` is the address of lane 1). Probe port k, retire port k and
cache slice k all belong to bank k.

An element carries its address, data, byte mask, sequence number and element
index. Its word address is addr[39:3], and its bank is addr[7:6]. Bits [2:0] are
carried to the retire port unchanged and are never compared. The partial tag
of an address is {fold, addr[5:3]}, where fold = addr[18:8] ^ addr[29:19] ^
{1'b0, addr[39:30]} (function ``ptag`` of package ``scu_pkg``). Sequence number
a is at or below b when ((b - a) mod 256) < 128, and a is above b otherwise.

Spondee-SCU is built in one of two steppings, A and B, chosen at build time by
the Verilog define ``SCU_STEPPING_B``. A build with the define is stepping B,
and a build without it is stepping A. The configuration gives the define to the
RTL and to the testbench alike (the ``defines`` of the design's JSON file and of
its bench), and the testbench takes the stepping from the define, never from
what the design answers. The steppings differ only in the response to an
AXI4-Lite write to a read-only register (sections 10, 11.1 and 13.1). Every
other port, rule and register is the same in both, and a statement that names
no stepping holds for both. The following table gives the steppings.

========  ======================  ===================================================
Stepping  ``SCU_STEPPING_B``      Write to a read-only register
========  ======================  ===================================================
A         not defined             Changes nothing, answered OKAY (``axi_bresp`` 2'b00)
B         defined                 Changes nothing, answered SLVERR (``axi_bresp`` 2'b10)
========  ======================  ===================================================


2 Top Ports
===========

The following table gives the ports of ``spondee_scu``. Widths are in bits.

======================  =====  =====  ==============  ==================================================================
Port                    Dir    Width  Clock           Meaning
======================  =====  =====  ==============  ==================================================================
``clk``                 in     1                      Core clock, and scan clock in shift mode
``rst_n``               in     1      asynchronous    Core domain reset, active low
``axi_rst_n``           in     1      asynchronous    AXI domain reset, active low
``test_mode``           in     1      static          High in shift mode, opens every clock gate
``scan_en``             in     1      scan_clk        Scan shift enable
``scan_in``             in     24     scan_clk        Scan chain inputs
``scan_out``            out    24     scan_clk        Scan chain outputs
``elem_valid``          in     4      core_clk        Element valid, one bit per lane
``elem_ready``          out    4      core_clk        Element ready, the same value on all four bits
``elem_addr``           in     160    core_clk        Element address, 40 bits per lane
``elem_data``           in     256    core_clk        Element data, 64 bits per lane
``elem_mask``           in     32     core_clk        Element byte mask, 8 bits per lane
``elem_seq``            in     32     core_clk        Instruction sequence number, 8 bits per lane
``elem_idx``            in     24     core_clk        Element index, 6 bits per lane, held with the element
``probe_valid``         in     4      core_clk        Probe valid, one bit per bank
``probe_ready``         out    4      core_clk        Probe ready, high whenever the core domain is out of reset
``probe_addr``          in     160    core_clk        Probe address, 40 bits per port
``probe_mask``          in     32     core_clk        Probe byte mask, 8 bits per port
``probe_resp_valid``    out    4      core_clk        Probe response valid, no back-pressure
``probe_resp_status``   out    8      core_clk        Probe status, 2 bits per port (section 6.3)
``probe_resp_data``     out    256    core_clk        Forwarded data, 64 bits per port, meaningful with forward only
``ret_valid``           out    4      core_clk        Retire valid, one bit per slice
``ret_ready``           in     4      core_clk        Retire ready from the slice
``ret_addr``            out    160    core_clk        Retired element's address, 40 bits per port
``ret_data``            out    256    core_clk        Retired element's data, 64 bits per port
``ret_mask``            out    32     core_clk        Retired element's byte mask, 8 bits per port
``wm_commit``           in     8      core_clk        Committed watermark of the reorder buffer
``wm_drained``          out    8      core_clk        Drained watermark
``axi_clk_en``          in     1      core_clk        High in the core cycles that end with a rising edge of ``axi_clk``
``axi_awvalid``         in     1      axi_clk         Write address valid
``axi_awready``         out    1      axi_clk         Write address ready
``axi_awaddr``          in     12     axi_clk         Write byte address
``axi_wvalid``          in     1      axi_clk         Write data valid
``axi_wready``          out    1      axi_clk         Write data ready
``axi_wdata``           in     32     axi_clk         Write data
``axi_wstrb``           in     4      axi_clk         Write byte strobes
``axi_bvalid``          out    1      axi_clk         Write response valid
``axi_bready``          in     1      axi_clk         Write response ready
``axi_bresp``           out    2      axi_clk         Write response
``axi_arvalid``         in     1      axi_clk         Read address valid
``axi_arready``         out    1      axi_clk         Read address ready
``axi_araddr``          in     12     axi_clk         Read byte address
``axi_rvalid``          out    1      axi_clk         Read data valid
``axi_rready``          in     1      axi_clk         Read data ready
``axi_rdata``           out    32     axi_clk         Read data
``axi_rresp``           out    2      axi_clk         Read response
======================  =====  =====  ==============  ==================================================================

``scan_in`` and ``scan_out`` bits [4k+3:4k] belong to bank k, bits [19:16] to the
distribution partition and bits [23:20] to the top's own logic.


3 Distribution Partition Ports
==============================

``scu_dist`` has the top's ``elem_*`` and ``probe_*`` ports on its west edge,
with the same names, widths and rules. It also has ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, and ``scan_in`` and ``scan_out`` of 4 bits. Its
``rst_n`` is the core reset after the top's synchronizer. The following table
gives its east ports, which are vectors over the banks and all on ``core_clk``.

============================  =====  =====  ==================================================================
Port                          Dir    Width  Meaning
============================  =====  =====  ==================================================================
``elem_bank_valid``           out    4      An element for bank k in this cycle (section 8.1)
``elem_bank_addr``            out    160    Its address
``elem_bank_data``            out    256    Its data
``elem_bank_mask``            out    32     Its byte mask
``elem_bank_seq``             out    32     Its sequence number
``elem_bank_idx``             out    24     Its element index
``elem_bank_credit``          in     4      Bank k freed one entry
``elem_bank_oldest_valid``    out    4      The partition holds an element for bank k
``elem_bank_oldest_seq``      out    32     Oldest sequence number that it holds for bank k
``probe_bank_valid``          out    4      A probe for bank k in this cycle
``probe_bank_addr``           out    160    Its address
``probe_bank_mask``           out    32     Its byte mask
``probe_bank_inflight``       out    4      The probe matches an element still in the partition
``probe_bank_resp_valid``     in     4      Response from bank k
``probe_bank_resp_status``    in     8      Its status
``probe_bank_resp_data``      in     256    Its data
============================  =====  =====  ==================================================================


4 Bank Partition Ports
======================

Each of the four instances of ``scu_bank`` has the ports in the following
table, all on ``core_clk`` but the scan ports. The bank needs no index of its
own.

========================  =====  =====  ==================================================================
Port                      Dir    Width  Meaning
========================  =====  =====  ==================================================================
``clk``                   in     1      Core clock, and scan clock in shift mode
``rst_n``                 in     1      Core reset after the top's synchronizer
``test_mode``             in     1      Opens every clock gate
``scan_en``               in     1      Scan shift enable
``scan_in``               in     4      Scan chain inputs
``scan_out``              out    4      Scan chain outputs
``elem_valid``            in     1      An element from the distribution partition
``elem_addr``             in     40     Its address
``elem_data``             in     64     Its data
``elem_mask``             in     8      Its byte mask
``elem_seq``              in     8      Its sequence number
``elem_idx``              in     6      Its element index
``elem_credit``           out    1      One entry freed, one pulse per entry
``elem_oldest_valid``     in     1      The distribution partition holds an element for this bank
``elem_oldest_seq``       in     8      Oldest sequence number that it holds for this bank
``probe_valid``           in     1      A probe from the distribution partition
``probe_addr``            in     40     Its address
``probe_mask``            in     8      Its byte mask
``probe_inflight``        in     1      The probe must be answered retry
``probe_resp_valid``      out    1      Probe response valid
``probe_resp_status``     out    2      Its status
``probe_resp_data``       out    64     Its data
``ret_valid``             out    1      Retire valid, to the top's east port
``ret_ready``             in     1      Retire ready, not registered in the bank
``ret_addr``              out    40     Retired element's address
``ret_data``              out    64     Retired element's data
``ret_mask``              out    8      Retired element's byte mask
``wm_commit_valid``       in     1      The committed watermark from the ring stop is valid
``wm_commit``             in     8      Committed watermark from the ring stop
``wm_drained``            out    8      Drained watermark of this bank, to the ring stop
========================  =====  =====  ==================================================================

Every partition port except the bank's ``ret_ready`` is registered at the
partition boundary, by a flop right behind each input and a flop right ahead of
each output.


5 Element Lanes
===============

5.1 Transfer
------------

The four ``elem_ready`` bits carry one registered signal. At an edge with
``elem_ready`` high, every lane with ``elem_valid`` high is accepted, and the
lanes accepted at one edge form one group. Lanes with ``elem_valid`` low are
empty, and empty lanes may stand anywhere in a group. An edge with
``elem_ready`` high and no valid lane accepts nothing. While ``elem_ready`` is
low nothing is accepted, and the load-store unit may keep, change or withdraw
its lanes.

A group enters the group buffer of the distribution partition at the edge at
which it is accepted. The buffer holds two groups, and slot 0 holds the oldest.
The group in slot 0 leaves for the ingress queues at the first edge at which
every ingress queue that it needs has room for all of its elements bound for
that queue (section 9.1). The group behind it moves to slot 0 at that edge and
can leave at the next edge at the earliest. Outside a reset of the core domain,
``elem_ready`` is high in the cycle after an edge exactly when the group buffer
holds at most one group after that edge. The reset rules of section 13 stand.
One bank that is full, or whose slice holds ``ret_ready`` low, therefore stalls
all four lanes once two groups wait for it.

A lane that is not accepted is not an element of the unit. It may carry any
value, a sequence number at or below ``wm_commit`` included, and it has no
effect on any output except ELEM_STALL, which counts the cycles in which such a
lane is shown (section 11.1). The rules of sections 5.2 and 6.2 and rules 1 and
2 of section 8.1 bind only accepted elements.

5.2 Order and Sending Rules
---------------------------

The load-store unit presents elements in program order, lane 0 oldest within a
group and each group younger than the one before. Any lane may address any
bank, and all four lanes may address one bank. With addresses spread over the
banks, that is with each group holding at most one element for each bank, one
group is accepted per cycle. With every element to one bank, that bank takes
one element per cycle.

The element index is held with the element and is not returned at any port.


6 Probes
========

6.1 Transfer
------------

``probe_ready`` is high in every cycle in which the core domain is out of
reset, so a probe is accepted at every edge at which ``probe_valid`` is high.
Each port takes one probe per cycle. The response is presented with
``probe_resp_valid`` high for one cycle and is taken at the eighth edge after
the probe was accepted. The latency is fixed, so responses on one port return
in the order of their probes. There is no back-pressure on responses.

6.2 Sending Rules
-----------------

The load-store unit keeps the following rules, which the testbench checks by
assertion:

1. Probe port k carries only addresses with addr[7:6] = k.
2. A probe is sent only for a load younger than every element accepted before
   it, and only once every element older than the load has been accepted, at
   the probe's edge at the latest.
3. From the edge at which a load's probe is accepted until that probe is
   answered no-match or forward, no element younger than the load is sent.
   Elements accepted at the same edge as the probe are therefore older than
   the load.
4. A load that is answered retry is probed again.

Rule 3 is needed because a retried load must see the same elements when it is
probed again. A younger store sent in between would either hang the core, if
the retried load were never probed again, or forward the younger store's data.

6.3 Outcome
-----------

For a probe of word W with byte mask M accepted at edge t, let S be the set of
elements with word address W that were accepted at the element ports at or
before edge t and whose retire was not accepted before edge t. Elements
accepted after edge t are not seen by the probe. The following table gives
the status codes and when each is allowed.

========  ==========  =================================================================================
Status    Name        Allowed when
========  ==========  =================================================================================
0         no-match    Every element of S has been accepted at its retire port by the edge at which the
                      response is taken. This includes the case of S empty.
1         forward     S is not empty and the mask of its youngest element covers M (M & ~mask = 0).
                      ``probe_resp_data`` then equals that element's data on all 64 bits.
2         retry       An element of the probe's bank with the probe's partial tag is held at the edge at
                      which the probe is accepted.
3                     Never sent.
========  ==========  =================================================================================

A probe is never answered forward with data of another element, and never
answered no-match while an element of S is held. A probe whose partial tag no
held element of its bank shares is therefore answered no-match.

With the retire ports ready and ``wm_commit`` advancing past the elements of S,
a probe that is replayed after retry is answered no-match or forward in the
end.


7 Retire Ports
==============

Retire port k carries only elements of bank k. Once ``ret_valid`` is high, it
stays high with ``ret_addr``, ``ret_data`` and ``ret_mask`` unchanged until the
retire is accepted. ``ret_ready`` may be high or low in any cycle and may be
held low for any time. Each port retires at most one element per cycle, and one
per cycle while ``ret_ready`` stays high, unless probes that forward take the
bank's read port.

``ret_addr`` is the full address as it was sent, bits [2:0] included.
``ret_data`` and ``ret_mask`` are the element's data and mask. The sequence
number and element index are not returned.

An element is offered on its retire port only after ``wm_commit`` has been
sampled at or above its sequence number at an earlier edge, and only once.
Elements to one word address are retired in the order in which they were
accepted at the element ports. The order between elements to different words
is free, within a port and between ports.


8 Watermarks
============

8.1 Committed Watermark
-----------------------

``wm_commit`` is sampled at every edge and has no valid signal. Every
instruction at or below it has committed. The core keeps the following rules:

1. ``wm_commit`` is raised past an instruction only after all of that
   instruction's elements have been accepted at the element ports.
2. Window rule: ``wm_commit``, and the sequence number of every element sent,
   stay within 127 of the last ``wm_drained`` that the core has seen. For that
   value D, ((``wm_commit`` - D) mod 256) is at most 127, and every element
   sent has ((seq - D) mod 256) from 1 to 127.
3. ``wm_commit`` never moves back, except at a reset.
4. After a reset of the core domain the core numbers its first instruction 1
   and drives ``wm_commit`` = 0 until that instruction has committed.

The window rule keeps every modulo-256 compare in the unit well defined. A
slice that holds ``ret_ready`` low for a long time therefore stalls the core at
the window, and not the unit.

8.2 Drained Watermark
---------------------

No element that is held, that is, accepted at the element ports and not yet
accepted at its retire port, has a sequence number at or below
``wm_drained``. ``wm_drained`` is 0 after a reset of the core domain. Every
other value that it takes is a value that ``wm_commit`` had at an earlier edge
since ``rst_n`` was last released. It never moves back, except at a reset.

``wm_drained`` catches up with a ``wm_commit`` that stops. Let ``wm_commit``
be sampled at one value W at every edge from t0 on, and let t1 be the edge at
which the retire of the last held element at or below W is accepted, or t0
when none is held. Outside a reset of the core domain, ``wm_drained`` equals W
from edge max(t0, t1) + 32 on, for as long as ``wm_commit`` stays at W. While
``wm_commit`` keeps moving, a bank reports a new value only once its whole
snapshot has retired (Spondee-SCU Specification, section 8.4), and no bound is
given.

The bound is more than twice the 12 edges that the stages take at most
(Spondee-SCU Specification, sections 8.2 and 8.4). W reaches the input
register of bank 3 at edge t0 + 5, the bank takes its snapshot with W at
t0 + 6 and, with nothing held at or below W, makes W its drained watermark at
t0 + 7. Ring stops 3 to 0 and the exit stage add five edges, so W is on
``wm_drained`` at t0 + 12. A retire accepted at t1 clears its entry at t1 + 1,
the bank's drained watermark reaches W at t1 + 3 at the latest, and
``wm_drained`` at t1 + 8.


9 Partition Interfaces
======================

9.1 Elements and Credits
------------------------

The distribution partition sends at most one element per cycle to each bank,
with ``elem_bank_valid`` high for one cycle, and the bank takes every element
sent. There is no ready. The partition keeps a credit counter for each bank.
The counter is ``ENTRIES`` after reset, falls by one for each element sent, and
rises by one for each pulse of ``elem_bank_credit``, one cycle after the pulse
because the pulse is registered at the input. A send and a returned credit in
the same cycle leave the counter unchanged. The bank pulses ``elem_credit`` for
one cycle for each entry that it frees, at most once per cycle, and never more
often than it has taken elements. An entry is freed at the edge after its
retire is accepted, and its pulse is high in the cycle after that edge, so a
retire accepted on port k at edge t raises bank k's counter at edge t + 3. The
counter, the elements in flight to the bank, the bank's valid entries and the
credits in flight back always sum to ``ENTRIES``.

Elements wait for their bank in an ingress queue of 6 entries, one queue for
each bank. A queue sends its head element at every edge at which it holds an
element and its counter is above 0, and the element shows on
``elem_bank_valid`` in the cycle after that edge. The elements of a group enter
their queues in lane order at the edge at which the group leaves the group
buffer (section 5.1), and can be sent from the next edge on. A queue has room
for n elements at an edge when the elements that it holds before the edge,
less the one that it sends at that edge, plus n come to at most 6. An entry
sent at an edge therefore counts as free at that edge, and a full queue that
sends one element per cycle takes one element per cycle with no bubble.

9.2 Oldest Held Element
-----------------------

``elem_bank_oldest_valid[k]`` is high when the distribution partition holds an
element for bank k, and ``elem_bank_oldest_seq`` then gives the oldest sequence
number among them. The value is conservative. It may still count an element
that left in the previous cycle, but it never leaves out an element that the
partition holds and that has not yet reached the bank's input register.

9.3 Probes and Responses
------------------------

The distribution partition passes each probe to its bank one cycle after
accepting it, with ``probe_inflight`` high when the probe's word address
matches an element in the group buffer, or in the ingress queue or output stage
of that bank. A bank answers a probe present at its input in one cycle on its
response outputs five cycles later, and the distribution partition registers
the response once more before the probe port. A bank answers retry whenever
``probe_inflight`` is high.

9.4 Ring
--------

Each bank receives ``wm_commit_valid`` and ``wm_commit`` from its ring stop and
returns ``wm_drained``. ``wm_commit_valid`` is low after reset until the first
watermark taken in after the reset has reached the bank. A bank commits no
element while it is low.


10 AXI4-Lite
============

The AXI4-Lite slave runs on ``axi_clk`` and serves one read and one write at a
time. ``axi_clk`` has a rising edge at exactly those rising edges of ``clk`` at
which ``axi_clk_en`` is sampled high, and the AXI4-Lite master is clocked on
the same edges.

- ``axi_awready`` and ``axi_wready`` fall after their own transfer and rise
  again after the write response has been accepted. AW and W may come in either
  order or together.
- ``axi_arready`` falls after a read address transfer and rises again after
  the read data have been accepted.
- A write whose AW and W have both arrived, and a read whose AR has arrived,
  are performed one at a time. When both wait, the write is performed first.
- Address bits [1:0] are ignored. There are no protection ports.
- Responses are OKAY (2'b00), SLVERR (2'b10) or DECERR (2'b11), as the table
  below gives. SLVERR is answered in stepping B only (section 1).

``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the AXI
domain is in reset, and while the control register and counters are in reset
with the core domain (section 13.1).

The following table gives the response to each access in each stepping. The
read-only registers are every mapped register but CTRL (section 11.1). An
access is classed by its address alone, with bits [1:0] ignored, so the byte
strobes of a write never change its response.

========  ======================================================  ======================================================
Stepping  Access                                                  Response
========  ======================================================  ======================================================
A and B   Read of a mapped register                               OKAY (2'b00), with the register's value
A and B   Read of an unmapped address                             DECERR (2'b11), with data 0
A and B   Write to CTRL, whatever its strobes                     OKAY (2'b00), with CTRL written as section 11.2 gives
A         Write to a read-only register, whatever its strobes     OKAY (2'b00), with nothing written
B         Write to a read-only register, whatever its strobes     SLVERR (2'b10), with nothing written
A and B   Write to an unmapped address, whatever its strobes      DECERR (2'b11), with nothing written
A and B   Any read or write that reaches the registers while      OKAY (2'b00), with nothing written for a write and
          they are in reset with the core domain (section 13.1)   data 0 for a read
========  ======================================================  ======================================================

The last row comes before the others. In stepping B too, a write to a
read-only register or to an unmapped address that reaches the registers while
they are in reset is answered OKAY, not SLVERR or DECERR.


11 Registers
============

11.1 Register Map
-----------------

Registers are 32 bits wide at word-aligned byte addresses. The following table
gives the map. Bank k's counters are at 0x100 + 0x20 * k plus the offset given.

=======================  =====================  ======  ===============  ========================================================
Address                  Name                   Access  Reset value      Content
=======================  =====================  ======  ===============  ========================================================
0x000                    ID                     RO      0x5343_5501      Identifier
0x004                    PARAM                  RO      0x0006_4480      Sizes, section 11.2
0x008                    CTRL                   RW      0x0000_0001      Counter control, section 11.2
0x00C                    STATUS                 RO      see 11.2         Watermarks, section 11.2
0x010                    CYCLES                 RO      0                Core cycles
0x014                    ELEM_STALL             RO      0                Cycles with some ``elem_valid`` high and ``elem_ready`` low
0x100 + 0x20k + 0x00     BANKk_ELEMENTS         RO      0                Elements accepted with addr[7:6] = k
0x100 + 0x20k + 0x04     BANKk_RETIRED          RO      0                Retires accepted on port k
0x100 + 0x20k + 0x08     BANKk_RETIRE_STALL     RO      0                Cycles with ``ret_valid[k]`` high and ``ret_ready[k]`` low
0x100 + 0x20k + 0x0C     BANKk_PROBES           RO      0                Probes accepted on port k
0x100 + 0x20k + 0x10     BANKk_FORWARDS         RO      0                Responses on port k with status forward
0x100 + 0x20k + 0x14     BANKk_RETRIES          RO      0                Responses on port k with status retry
0x100 + 0x20k + 0x18     BANKk_NOMATCHES        RO      0                Responses on port k with status no-match
=======================  =====================  ======  ===============  ========================================================

RO marks the read-only registers: every mapped register but CTRL, that is ID,
PARAM, STATUS, CYCLES, ELEM_STALL and the 28 counters BANKk_*. Every other
address is unmapped. A read of an unmapped address returns DECERR with data 0,
and a write to one returns DECERR and changes nothing, in both steppings. A
write to a read-only register changes nothing, whatever its strobes, and is
answered OKAY in stepping A and SLVERR in stepping B. A write to CTRL returns
OKAY in both steppings, whatever its strobes. Reads of mapped registers return
OKAY in both steppings. Section 10 gives every response in one table, and
section 13.1 the responses while the registers are in reset.

11.2 Fields
-----------

The following table gives the fields of PARAM, CTRL and STATUS. Bits not listed
read 0.

==========  =======  ======  =================================================================
Register    Bits     Access  Field
==========  =======  ======  =================================================================
PARAM       [7:0]    RO      ``ENTRIES``, 128 at reset value 0x0006_4480
PARAM       [11:8]   RO      Lanes, 4
PARAM       [15:12]  RO      Banks, 4
PARAM       [19:16]  RO      Ingress queue depth, 6
CTRL        [0]      RW      count_enable, reset 1. Counters count while it is 1.
CTRL        [1]      WO      count_clear. Writing 1 clears every counter. Reads 0.
STATUS      [7:0]    RO      ``wm_drained``, reset 0
STATUS      [15:8]   RO      Committed watermark in the ring entry stage, the value of
                             ``wm_commit`` sampled at the previous edge
STATUS      [16]     RO      That watermark is valid, reset 0
==========  =======  ======  =================================================================

CTRL is written only when ``axi_wstrb[0]`` is 1, and then bits [1:0] are written
together. A write of 0x2 clears the counters and stops counting, and a write
of 0x3 clears them and keeps counting.

11.3 Counters
-------------

The counters are 32 bits wide and wrap. They are computed in the core domain
from the port handshakes. An event is counted when count_enable is 1 in its
cycle. A handshake accepted at edge c is added to its counter at edge c + 1.
After a count_clear write the counters hold exactly the events accepted after
the edge at which the clear took effect. A read returns the counter's value at
one core cycle between the read address transfer and the read data transfer.


12 Where Requests Meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

=========================================  ====================================================================================
Case                                       Outcome
=========================================  ====================================================================================
Two elements to one word, one group        Retired in lane order, lane 0 first.
Two elements to one word, two groups       Retired in the order of their groups.
Elements to different words                Order free, within a bank and between banks.
Element and probe to one word, same edge   The element is in the probe's set S (section 6.3).
Element to a probed word after the probe   Never sent. Sending rules 2 and 3 allow no element after the probe's edge until the
                                           probe is answered no-match or forward.
Probe and insertion of an element of S     Answered retry while the element is in the distribution partition or in the bank's
                                           input or insertion stage, and by section 6.3 afterwards.
Probe and retire of an element of S        The element stays in S while it is offered and until its retire is accepted. The
                                           probe is answered forward, retry, or no-match only if all of S has retired.
Probe and pick on a bank's read port       A probe that needs the read port takes it, except when a pick waits for it in the cycle
                                           after a probe read that did not forward, or has waited four cycles running. A probe
                                           refused the port is answered retry. Retire gets the port in at least one of every five
                                           cycles.
Element sent and credit returned, 1 cycle  Both are counted, and the counter is unchanged.
Group moved and head sent, one queue       The sent entry counts as free at that edge (section 9.1).
Lane shown while ``elem_ready`` is low     Not an element. Any value is allowed, and only ELEM_STALL counts it (section 5.1).
``wm_commit`` and insertion, same cycle    The element commits at insertion if the bank's watermark already covers it, and
                                           otherwise in the cycle in which the watermark reaches the bank.
Retire back-pressure on one port           Other ports go on retiring. ``wm_drained`` waits for the held bank, and the lanes
                                           stall once a group needs that bank's full ingress queue.
AXI read and write waiting together        The write is performed first, and the read returns the value after it.
AXI write and core reset                   Answered OKAY in both steppings if it reaches the registers while they are in reset,
                                           and otherwise as section 10 gives for its stepping (section 13.1).
count_clear and a counted event, 1 cycle   The clear wins, and the event is not counted.
Core reset alone (``rst_n``)               Section 13.1.
AXI reset alone (``axi_rst_n``)            Section 13.2.
Both resets together                       Each domain acts as in section 13. No register is written.
First cycle after each reset               Section 13.3.
=========================================  ====================================================================================


13 Resets
=========

13.1 Core Domain
----------------

A reset of the core domain alone discards every pending element, every probe in
flight and the ring state, and returns the control register and the counters to
their reset values. Counting edge 0 as the first edge at which ``rst_n`` is
sampled low, ``wm_drained`` may still change at edges 0 and 1 and is 0 from
edge 2 on. The AXI4-Lite slave is not reset. It answers every transaction that
it accepted before the reset. A request that reaches the registers before the
AXI edge at which the slave sees the core reset is performed normally, and is
answered as section 10 gives for its stepping. A request that reaches them from
that edge on is answered OKAY, with nothing written for a write and data 0 for
a read, whatever its address and in both steppings.

The slave samples the synchronized core reset at every rising edge of
``axi_clk``. Counting edge 0 as the first edge of ``clk`` at which ``rst_n`` is
sampled low (or high), the slave sees the assertion (or the release) at the
first rising edge of ``axi_clk`` from edge 2 on. From the edge at which it sees
the assertion, the AXI4-Lite ready signals are held low and the control
register and counters are in reset, and both end at the edge at which it sees
the release. The registers leave reset at that edge whether or not the AXI
domain is in reset, and count from then on, while the ready signals stay low
until the AXI domain is out of reset as well. The registers are therefore never
in reset while a ready is high.

``rst_n`` passes the top's two-flop synchronizer and two re-timing flops in each
partition. Counting edge 0 as the first edge at which ``rst_n`` is sampled low,
``elem_ready`` and ``probe_ready`` are low from edge 3 on, and the partitions
take their reset from edge 4 on. Elements and probes accepted up to edge 3 are
discarded with the rest of the state. ``probe_resp_valid`` is low from edge 3
on, and ``ret_valid`` is low from edge 4 on.

``rst_n`` must stay low for at least 8 edges of ``clk``, with ``axi_clk_en``
toggling so that at least two ``axi_clk`` edges fall in that time. The control
register and counters take the reset on ``axi_clk`` and are not reset without
it. The core holds ``wm_commit`` unchanged while ``rst_n`` is low, because the
ring takes it in until the reset reaches it.

13.2 AXI Domain
---------------

A reset of the AXI domain alone resets only the AXI4-Lite slave. A transaction
in progress is abandoned with no response. Control registers, counters, pending
elements and the ring are untouched, and an AXI reset never writes a register.

``axi_rst_n`` passes a two-flop synchronizer on ``axi_clk``. Counting edge 0 as
the first rising edge of ``axi_clk`` at which ``axi_rst_n`` is sampled low, the
ready signals are low from edge 1 on, and ``axi_bvalid`` and ``axi_rvalid`` from
edge 2 on. ``axi_bresp`` and ``axi_rresp`` are 2'b00 from edge 2 on as well,
and after the release each stays 2'b00 until the first response on its channel,
that is until the edge at which ``axi_bvalid`` or ``axi_rvalid`` first rises.
This holds after the reset at power-up too. ``axi_rdata`` is not reset.

``axi_rst_n`` must stay low for at least two rising edges of ``axi_clk``. After
a reset seen at one edge only, ``axi_bvalid`` and ``axi_rvalid`` fall one edge
after the master has left reset, so the master could take a response to a
transaction that it never issued.

13.3 First Cycle After a Reset
------------------------------

Counting edge 0 as the first edge at which ``rst_n`` is sampled high,
``elem_ready`` and ``probe_ready`` rise at edge 3, so the first element and the
first probe can be accepted at edge 4. The ring takes in ``wm_commit`` from
edge 2 on. An element accepted at edge 4 is held until ``wm_commit`` has been
sampled at or above its sequence number, and a probe accepted at edge 4 is
answered by section 6.3 with the elements accepted from edge 4 on. The credit
counters start at ``ENTRIES``, and ``wm_drained`` is 0.

Counting edge 0 as the first rising edge of ``axi_clk`` at which ``axi_rst_n``
is sampled high, the slave's ready signals rise at edge 1, provided that the
slave has seen the core domain's release (section 13.1), and the first
transaction can be accepted at edge 2.
