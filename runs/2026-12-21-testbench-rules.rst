.. ===========================================================================
.. 2026-12-21-testbench-rules.rst : queue room and unaccepted lanes, checked
.. ===========================================================================

=====================================================
Testbench Rules for Queue Room and Lanes Not Accepted
=====================================================

Two mutants survived the base sign-off runs because they change behaviour that
the interface specification did not state (run record Surviving Mutants). In
the distribution partition, bank 0's ingress queue counted its room without the
entry that it sends at the same edge, so a group behind a burst to bank 0
waited one cycle more. At the top, ``lane_ready`` stuck at 1 in the credit
accept let a lane shown while ``elem_ready`` is low count in its bank's oldest
held sequence number, which holds ``wm_drained`` back when the lane carries a
committed sequence number.

Both were settled as a user of the block expects and written into the
Spondee-SCU Interface Specification (commit 80ccd3a):

1. A group leaves slot 0 of the group buffer at the first edge at which every
   queue that it needs has room, and a queue counts the entry that it sends at
   that edge as free. ``elem_ready`` is high in the cycle after an edge exactly
   when the buffer holds at most one group after it (sections 5.1 and 9.1).
2. A lane that is not accepted has no effect, whatever it carries, except on
   the ELEM_STALL count (section 5.1). To make that checkable, ``wm_drained``
   must equal a ``wm_commit`` that stops at W within 32 edges of the later of
   the stop and the last retire at or below W (section 8.2). The stages take
   at most 12 edges, on bank 3's commit path.

Checks
======

The partition ports could not be watched. The top's mutant netlist is flat,
and in the final netlist that gate simulation reads the partition instance is
renamed, so a reference to ``dut.u_dist`` does not elaborate in either. The
reference model therefore follows the group buffer, the queues and the credit
counters from the top-level ports alone (commit a869efd). It derives the sends
from the queues and counters, and the credits from the retire ports, by the
send rule and credit timing that section 9.1 now gives. The testbench (commit
f0ec843) compares its ``elem_ready`` with the port at every edge of every run,
and holds ``wm_drained`` to the 32-edge bound in every run. ELEM_STALL is now
counted from the lanes as shown.

Two runs were extended. ``full`` sends, to each bank in turn, 48 groups of four
elements, then fills the bank with uncommitted elements and lets 48 groups of
one to four elements wait behind it until commit resumes. It fails unless at
least 16 of a bank's groups fit their queue only by the entry sent at their
edge (126 were seen for each bank). ``backpressure`` fills each bank in turn
with uncommitted elements until the lanes stop, then shows lanes to every bank
with sequence numbers at or below ``wm_commit`` for 64 cycles, moves
``wm_commit`` past an instruction held in the other banks and waits for
``wm_drained``, then shows other lanes for 64 cycles and withdraws them.

Each survivor was applied by hand to a copy of the RTL, with the edits kept as
``tests/cases/bench_bad_queue_room_send.sed`` and
``tests/cases/bench_bad_lane_ready_accept.sed``. Each fails the new check:

::

   queue room:  BENCH FAIL test full cycle 62: elem_ready 0, expected 1 with 1 group(s) buffered,
                queue 0 holds 6 with 126 credits, ...
   lane_ready:  BENCH FAIL test backpressure cycle 5140: wm_drained 129, not 130, 32 edges after
                wm_commit stopped there with nothing held at or below it

The queue room mutant fails 11 of the 12 runs and the ``lane_ready`` mutant
only ``backpressure``. The burst and the shown lanes, each run by itself, also
caught them. The queue room that ignores the send for a single element, a
variant of the first, fails 6 of the 12 runs.

Results
=======

The bench passed on the RTL with the sign-off command, and the workload run
kept its 6,863 cycles:

::

   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        15 of 15 items passed, 170 s
   figures: bench_elem_per_cycle=4 bench_retire_per_cycle=4 bench_probe_per_cycle=4 bench_probe_latency=8 bench_cycles=6863

The top's gate simulation, on the synthesized and the final netlist from three
random starts and from all ones, also passed with the new checks:

::

   PASS  gatesim      24 of 24 items passed, 313 s

The largest latency of ``wm_drained`` to a stopped ``wm_commit`` was 8 edges
(7 in eight runs, 8 in four, and the same in every gate simulation), against
12 by the stages and the bound of 32.
The 12-edge commit path did not set the largest figure, because the testbench
raises ``wm_commit`` only over elements already accepted, so the last retire
always comes after the stop.

The mutant check of each level, one at a time, gave the following scores.

======================  ============  ============  ================  ================
Level                   All, before   All, after    Control, before   Control, after
======================  ============  ============  ================  ================
scu_bank                27/30         27/30         20/20             20/20
scu_dist                26/30         27/30         19/20             19/20
spondee_scu             26/30         27/30         20/20             20/20
======================  ============  ============  ================  ================

The queue room survivor (``scu_dist`` 10) is now caught by ``alias``, the
first of the runs in the check's order, and ``lane_ready`` stuck at 1
(``spondee_scu`` 18) by ``backpressure``:

::

   scu_dist     PASS  mutants      2 of 2 items passed, 233 s
   spondee_scu  PASS  mutants      2 of 2 items passed, 548 s
   scu_bank     PASS  mutants      2 of 2 items passed, 237 s
   10,all,caught,test=alias,"rtl/dist/scu_dist_queue.sv:89: u_xbar.g_bank[0].u_queue.send stuck at 0 ...
   18,all,caught,test=backpressure,"rtl/dist/scu_dist.sv:180: u_dist.lane_ready stuck at 1 ...

Open
====

The other survivors stand as the run record Surviving Mutants argues them:
``scu_dist`` 4 and ``spondee_scu`` 11 change the oldest sequence number for one
cycle while the element is above ``wm_commit``, ``scu_dist`` 5 and 97 and
``spondee_scu`` 19 pop an empty slot, which is equivalent, ``scu_dist`` 14
flips an element index bit that no port returns, and ``spondee_scu`` 23 reads
the data SRAM when nothing takes the data. In ``scu_bank``, 10 clocks entry
fields half a cycle early with the same data, and 27 holds the committed
watermark's valid bit at 1, which matters only while no entry is valid.
Survivor 20 flips bit 5 of the snapshot watermark in the compare of the input
or the insertion stage. Both were tried by hand against the new checks and
pass every run. An element stays one cycle in each stage, so in one direction
the drained watermark waits a cycle or two, well inside the bound. The other
direction needs an element at or below the snapshot watermark in that stage in
the cycle in which the snapshot drains, which no run produced, and it stays
open.

Not run with the new checks at the time of this record: the gate simulation
of each partition at its own level, coverage, the power workload and the
900 MHz configurations. The drain bound holds only while ``wm_commit`` stays
put. While it keeps moving, a bank reports a value only
once its whole snapshot has retired, and the specification gives no bound.
