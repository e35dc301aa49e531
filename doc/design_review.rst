=========================
Spondee-SCU Design Review
=========================

1 Findings
==========

The plan was reviewed before any design work, by reviewers who had no part in
it and worked concrete cases through it. The plan review found R1 to R8, and a
second review of the plan found cases C1 to C5. Each was fixed in the plan, and
the fix stands in the Spondee-SCU Specification and the Spondee-SCU Interface
Specification. Testbench runs are named by their ``+test`` argument, and the
models are the Murphi message model and the Murphi bank pipeline model. The
following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A store to word X is picked and waits in the retire FIFO under
       back-pressure. A second store to X links to it as its tail, but the
       unblock was issued when the first was picked, so the second store waits
       forever and the bank fills.
     - High, deadlock
     - An entry in retire is never a predecessor. Every matching entry loses
       its tail bit at insertion, and the unblock of the cycle applies to the
       entry being inserted.
     - ``backpressure`` (stores to one word under retire back-pressure), bank
       pipeline model
   * - R2
     - Loads whose mask is not covered by the stored element probe every cycle.
       Each reads the tail entry, is answered retry and is replayed, so the
       pick never gets the read port and the loads retry forever.
     - High, deadlock
     - The byte mask is kept in flops, and an uncovered mask is answered retry
       without a read. After a probe read that did not forward, and after four
       waiting cycles, the pick takes the port.
     - ``probe`` (replayed uncovered loads, forwarding probes every cycle),
       ``alias``, message model liveness
   * - R3
     - An element still in the ingress queue is passed by the bank's drained
       watermark, because the bank holds no committed entry yet. An element
       inserted after a snapshot is passed in the same way.
     - High, wrong data order
     - The snapshot takes in later insertions at or below its watermark. The
       drained watermark stays below the oldest element that the distribution
       partition holds for the bank and below the bank's own input and
       insertion stages. The reorder buffer commits only after all elements of
       an instruction are accepted.
     - Drained-watermark check of every run, ``backpressure`` (one slice
       held), message model
   * - R4
     - A registered ``ret_ready`` reaches the bank a cycle late, so an accepted
       element is offered again, or ``ret_valid`` must drop every second cycle.
     - High, duplicate data
     - ``ret_ready`` is the one partition input that is not registered. It
       enables the retire output register directly.
     - Scoreboard of every run, ``backpressure`` (ready toggling), retire rate
       in ``workload``, top timing of ``ret_ready``
   * - R5
     - One slice holds ``ret_ready`` low while the other banks follow
       ``wm_commit`` on by more than 128, so a modulo-256 compare turns round
       and an undrained watermark is reported.
     - High, wrong data order
     - Window rule: ``wm_commit`` and every element's sequence number stay
       within 127 of the last ``wm_drained`` seen by the core.
     - ``wrap`` (window edge, one slice held past 128 commits, wrap of 256)
   * - R6
     - After a core reset alone the ring holds 0 for several cycles, and an
       element with sequence number 201 reads as committed.
     - High, wrong data
     - The ring carries a valid bit that reset clears, and no bank commits until
       a watermark has reached it.
     - ``reset_core`` (reset in mid-traffic with a stale watermark, first
       element after it)
   * - R7
     - The partitions' planned areas leave too little for the cells that are
       not flops, so the bank would be 55% and the distribution partition 59%
       full against 48% and 50%.
     - High, floorplan
     - Areas from the cell mix. Banks 175 x 53 um, distribution partition
       45 x 137 um, die 238 x 238 um. The first synthesis then gave larger
       areas, and the outlines became 175 x 58 um and 45 x 166 um in a die of
       238 x 258 um.
     - Synthesis cell count per level, floorplan check of utilization
   * - R8
     - A chain of committed stores to one word retires at half rate, because a
       successor is unblocked only in the cycle after its predecessor's pick.
     - Medium, throughput
     - An entry blocked behind the previous cycle's pick is eligible. The compare
       with the last-pick register is part of the one-cycle pick loop.
     - ``order`` (same-word chains, retire rate), placed timing of the pick loop
   * - C1
     - A load answered retry is younger than a store to its word that was sent
       after its probe. The plan forbade probing it again, which hangs the core,
       and probing it anyway forwards the younger store's data.
     - High, deadlock or wrong data
     - Once a load is probed, no younger element is sent until the load is
       answered no-match or forward, and a retried load is probed again.
     - ``probe`` (retried load with a younger store waiting), ``murphi``
       (younger store behind a probe), message model
   * - C2
     - Lanes with their own ready let lane 0 stall alone while younger elements
       on lanes 1 to 3 are accepted, so a younger store to one word reaches the
       bank first.
     - High, wrong data
     - One ``elem_ready`` for all lanes. The valid lanes of a cycle are accepted
       together and buffered as one group with its empty lanes.
     - ``order`` (lane 0 alone while the crossbar is stalled, then a full
       group)
   * - C3
     - The last-pick register keeps its index through idle cycles. A new element
       written into the freed entry of the last pick makes its younger successor
       eligible first, and the successor retires before it.
     - High, wrong data
     - The last-pick register has a valid bit, set only in the cycle after a
       pick and required by the predecessor compare. The index alone starts the
       round-robin search.
     - ``order`` (last pick left alone while its entry is reused),
       ``murphi`` (stale last pick), bank pipeline model
   * - C4
     - The plan did not say which core edge ``axi_clk_en`` marks, and its extra
       register moved the AXI clock by one cycle against the master, so writes
       could be lost.
     - High, lost writes
     - ``axi_clk`` rises at exactly the edges of ``clk`` at which
       ``axi_clk_en`` is sampled high. The divider's extra register is removed,
       and the testbench makes its AXI clock from that definition.
     - ``axi`` and ``reset_axi``, with the testbench's own ``axi_clk_en``, top
       timing of ``axi_clk_en``
   * - C5
     - ``wm_commit`` has no valid signal, so a core that restarts numbering at 0
       after reset has its first, uncommitted stores retired at once.
     - High, wrong data
     - After a core reset both watermarks are 0. The core numbers its first
       instruction 1 and drives ``wm_commit`` = 0 until it commits.
     - ``reset_core`` (uncommitted first instruction after reset)

2 Review of Later Changes
=========================

The changes made after the plan review were reviewed in the same way, by a
reviewer who had no part in them: the partition outlines taken from the
synthesized area, the AXI clock gate enabled directly by ``axi_clk_en``, the
register reset taken from the AXI side's copy of the core reset, the probe
retry rule and the bank's read of a captured tail, the element path and reset
timing, and the rounding of budgets up to a whole picosecond. The outlines, the
AXI clock, the element path and the rounding held under every case tried. The
following table gives the faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A probe captures entry E as the tail, E's retire is accepted two cycles
       later and E is allocated again at once. An element sent after the probe
       is written into E at the edge at which the probe reads E, and the answer
       then depends on the macro's behaviour for a read and a write of one
       word, which no view of the kit states.
     - Medium, wrong data
     - A freed entry rests one cycle out of the free-entry search, so its
       rewrite comes after any such read.
     - ``probe``, ``full`` and ``random`` runs; bank pipeline model
   * - D2
     - A read accepted one AXI cycle before a core reset reaches the registers
       before they see the reset and returns the live value, and one issued in
       the first core cycles of the reset is answered with data 0, where the
       interface said every such read returns 0.
     - Low, documents
     - The interface states both outcomes.
     - ``reset_core`` (AXI write and read across the reset)
   * - D3
     - With ``axi_clk_en`` held low through a core reset, the registers never
       see it and keep their values.
     - Low, documents
     - The interface requires at least two AXI clock edges during a core reset.
     - None: a rule at the ports, stated in the interface
   * - D4
     - The distribution partition's element inputs reach logic ahead of their
       first flop (lane clock-gate enables, target decode, oldest sequence
       number), so the 30% inside budget rests on their timing, not on a flop.
     - Low, timing
     - None in the RTL. The paths are timed against the partition budget at
       every level and corner.
     - Partition sign-off slack of ``scu_dist``


3 Review of the Compact Derivative
==================================

The compact derivative's plan was reviewed against the requirements and its
limits by a reviewer who had no part in it, who recomputed its budgets. The
review found K1 to K3, each fixed in the derivative's limits or its plan. Rows
K4 to K7 are the derivative's own risks, each answered by a run. The
derivative's run record is ``runs/2026-12-22-compact-derivative.rst``. The
following table gives the findings and risks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The top's die is (63 + w)(26 + 4h) for banks of w x h = 8,120 um2
       beside a 45 um distribution partition. A die of 50,400 um2 needs w of
       174 um or more, so h is 46.4 um at most, and upright SRAMs 33.6 um tall
       with 2 um halos leave about 4 um of rows above and below them, where
       the first bank trial at 52% already overflowed.
     - Medium, area
     - The top's goal is 51,100 um2, which admits banks from 160 x 50.75 um to
       175 x 46.4 um. The bank is 160 x 50.75 um, and upright and turned SRAMs
       were both tried at placement and global route.
     - Bank floorplan trials 1 to 4, with utilization, overflow and placed
       timing, in the run record
   * - K2
     - At 900 MHz the top's own drop is 1.818% on VSS, worst at bank 0. The
       same bank current through about 8 rows of crossings between the top's
       M7 straps and the bank's M6 supply pins, in place of 10, gives about
       2.27%, over the top's 2% share.
     - Medium, power
     - The derivative's shares are 2.3% at the top and 0.7% in each
       partition, so the sum stays 3% per rail.
     - Sign-off ``ir`` of each compact configuration; summed drop per rail of
       ``make own-checks-compact``
   * - K3
     - The top's 11,353 cells allow 19 clusters at 2%. Of B0's 41 clusters,
       15 serve cells in the channels between banks and along the die's
       north and south edges, under the banks' clock, reset and scan pins
       spread along their south edges, so packing the top's own logic cannot
       alone bring the share to 2%.
     - Low, spares
     - The banks' clock, reset and scan pins stand at the west end of their
       south edges, and bank halos keep every top cell out of the channels
       between banks and the strips north and south of the column. The
       clusters were counted again.
     - Spare check of the compact top (share and reach)
   * - K4
     - Bank congestion. At 60% the bank has 21% less core than the released
       bank, and the SRAM wall, which blocks M1 to M4 over 33.6 um, funnels
       every east-west wire into the 6 um of rows above and below it.
     - Medium, routing
     - The SRAM pair stands next to the retire region, 80% of the way east,
       so that only the retire path passes it.
     - Bank trials at placement and global route; detailed route of
       ``make compact`` with no router violation; sign-off ``routing`` and
       ``drc`` of ``scu_bank_compact``
   * - K5
     - Pin density on the distribution partition's west edge. Its 980 west
       pins stand on 132.8 um in place of 166 um, and its 1,016 bank pins on
       the east edge likewise.
     - Low, routing
     - The pins stay on M4, at 0.131 um on the west edge and 0.127 um on the
       east edge, one pin to every 2.7 tracks.
     - Global route of ``scu_dist`` at placement; sign-off ``routing``,
       ``drc`` and ``lvs`` of ``scu_dist_compact``
   * - K6
     - Drop at the higher density. The partitions draw about the same power on
       a fifth less area, through fewer straps.
     - Medium, power
     - As K2, with the partitions' grids unchanged in pitch.
     - Sign-off ``ir`` of each compact configuration and the summed drop per
       rail
   * - K7
     - Spare reach at the top. Port buffers and their hold buffers are placed
       at the die's pins after the clusters, so a plan made from the placed
       cells alone left 372 cells beyond 30 um.
     - Medium, spares
     - The top's plan counts the die's pins with its placed cells.
     - Spare check of the compact top, reach item


4 Review of the Split-Memory Derivative
=======================================

The split-memory derivative's plan was reviewed against the requirements, its
limits, its modes and ordinary operation by a reviewer who had no part in it.
The review found S1 to S3, each fixed in the plan or the limits. Rows S4 to S7
are the derivative's own risks and the trace of the compact top's drop, each
answered by a run. The derivative's run record is
``runs/2026-12-22-split-memory-derivative.rst``. The following table gives the
findings and risks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The worst SRAM path of the 900 MHz bank (+47.7 ps with the SRAM
       derate) runs from the tag read data through the probe's compare to the
       read enable and address. A macro read-clock gate enabled from that
       enable needs about 60 ps of setup ahead of a delayed clock, which with
       a decode gate and the new read multiplexer leaves about -27 ps.
     - High, timing
     - Each read-clock gate's enable is decoded from registers alone, as a
       superset of the reads (the pick register's valid and index bit 6, and
       the probe lookup's). The late read enable stays on the macros'
       ``ren_in``, and the write clocks are gated from the allocation
       registers.
     - ``make rf64-sram-paths`` on the routed bank at SS: every macro gate's
       enable with 358 ps or more, the tag read data to the read address
       +113.8 ps; sign-off ``slack`` of ``scu_bank_rf64``
   * - S2
     - With the released wrapper's ports the eight macro clock gates of a bank
       get a test enable tied low, so in scan shift the macro clocks follow
       enables from flops that change at every shift edge.
     - High, test
     - The derivative's wrapper has a ``test_mode`` port, connected in
       ``scu_bank`` under ``SCU_RF64``, and every released level's synthesis
       stays byte for byte the same.
     - ``make check-rf64-shift-clocks`` (every macro clock pin pulses on each
       shift edge; its bad case with the test enable tied low fails);
       ``make check-rf64-netlists``; the scan shift simulation of every chain
       in ``make own-checks-rf64``
   * - S3
     - The die is (w + 63)(4h + 26) for banks of w x h = 11,100 um2. A goal of
       66,600 um2 was met first by 175 um banks, 63.4 um tall, in a
       238 x 279.7 um die, 17.5% taller than wide.
     - Medium, floorplan
     - The top's goal is 66,100 um2, which needs banks about 184 um wide or
       wider. The banks are 193 x 57.5 um and the die 256 x 256 um.
     - ``near-square`` item of the top's floorplan check (its bad case, a die
       17.5% taller than wide, fails); the bank trials at 193 um
   * - S4
     - Macro pin faces. The four macros carry 832 signal pins a bank on their
       28 um west faces, at pitches down to 0.096 um against 0.144 um on the
       128-word macro.
     - Medium, routing
     - Three arrangements were placed and routed globally. The macros stand
       upright in a row, each pin face with an 8 um channel of its own.
     - Bank trials in the run record (overflow 25, 34 and 49 gcell edges, all
       in the entry logic and none at the faces); sign-off ``routing``,
       ``drc`` and ``lvs`` of ``scu_bank_rf64``
   * - S5
     - The SRAM path with the multiplexer. The read data pass a 2:1
       multiplexer after the macro, and the read and write addresses and
       enables fan out to two macros.
     - Medium, timing
     - The multiplexer's select is a flop, loaded with the read address bit 6
       at each read, not decoded after the macro.
     - ``make rf64-sram-paths`` (tag read data through the multiplexer and the
       compare to the read address, +113.8 ps at SS); the wrapper lockstep
       simulation ``make check-rf64-wrapper`` and its two bad cases
   * - S6
     - Drop at sixteen macros. The block draws about 150 mW with its macro
       clocks running and about 111 mW gated, against 87 mW in the released
       block, and the released top's grid gave 1.82% at 87 mW.
     - Medium, power
     - The macro clocks are gated, and the top's M7 strap pairs are moved so
       that one pair stands over the banks' pin middle (S7).
     - Sign-off ``power`` and ``ir`` of each ``_rf64`` configuration;
       ``make rf64-gating-power``; summed drop per rail in
       ``make own-checks-rf64``
   * - S7
     - The compact top's VDD drop (0.949%) was 2.6 times its VSS drop
       (0.366%), with the cause left open in release 1.3.
     - Low, power
     - Traced: the sign-off's analysis draws a bank's current at the middle
       of its supply pins, where the nearest VSS strap stood 0.49 um away and
       the nearest VDD strap 1.58 um (a factor of 2.33), and a compact bank
       has ten VSS pin strips against nine VDD (1.11). The compact top's grid
       stands as released; the derivative's top centres a pair on the banks.
     - ``make drop-trace-compact`` and ``make drop-trace-rf64``, with their
       drop maps per rail
