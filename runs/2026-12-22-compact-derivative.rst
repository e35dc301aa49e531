.. ===========================================================================
.. 2026-12-22-compact-derivative.rst : floorplans, layout and sign-off of the compact derivative
.. ===========================================================================

===================================
Compact Derivative at 900 MHz
===================================

The compact derivative carries stepping B at 900 MHz in partitions a fifth
smaller than the released ones, within the die-area goals of
``signoff/LEVEL_compact.limits.toml`` (bank 8,120 um2, distribution 5,976 um2,
top 51,100 um2). Its layout is made anew from the synthesized netlists of
release 1.2 (the partitions') and stepping B's top, by the released flow with
the derivative's settings (``flow/LEVEL/compact.tcl``, ``make compact``) and
its constraints (``constraints/compact``). The floorplans are those of
section 17 of the specification. The figures come from the main build at
commits c95c330 and 14202f7, unless a line names another.

1 Bank Floorplan Trials
=======================

Each trial ran to legal placement, with the derivative's spare clusters
placed, and its global routes were counted at the stage's end (``make
compact-trials``, settings ``flow/scu_bank/compact_trial_N.tcl``; trial 3 is
``flow/scu_bank/compact.tcl`` itself). Every trial has the 160 x 50.75 um
outline, and the overflow counts gcell edges over the adjusted capacity
(``set_global_routing_layer_adjustment`` 0.25). The following table gives the
figures. The pictures are ``runs/images/compact_bank_trial_N.png``; at their
size the viewer leaves the cells out and shows the SRAMs, their halos and the
retire region.

=====  ========================================  ==========  ==========  ==========  ==================  ===================
Trial  SRAMs                                     Floorplan   Placed      Overflow    Where               Placed WNS / TNS
=====  ========================================  ==========  ==========  ==========  ==================  ===================
1      Upright (R0), two thirds east, 10 um      60.3%       62.8%       428         x 90-110, y 0-20    +43.8 ps / 0
       apart (the released bank's places)
2      Turned: tag R90 at the north edge,        60.3%       63.0%       398         x 60-90, y 10-30    -12.4 ps / -44 ps
       data R270 at the south edge, two thirds
       east
3      Upright, 80% east, 10 um apart, next to   60.3%       63.3%       44          x 50-70, y 20-40    -17.7 ps / -102 ps
       the retire region (chosen)
4      Upright, 77% east, 18.5 um apart with     60.5%       62.8%       66          x 70-80, y 10-30    +2.2 ps / 0
       tapped rows between them
=====  ========================================  ==========  ==========  ==========  ==================  ===================

Trial 1 overflowed where the trial of the released bank at 52% had, at the
tag SRAM's west face and in the 6 um of rows under the SRAM pair. The SRAMs
block M1 to M4 over 33.6 um, so every east-west wire between the entry logic
west of them and the logic east of them funnels into the rows above and below
them or climbs to M6. The worst edges carry the probe response data
(``probe_resp_data``) from the data SRAM to the west pins and the entries'
read data.

Trial 2 turned the SRAMs on their side, so that each pin face, still 33.6 um
long, opens on to the logic. The band of rows between them is then 30 um high,
and every east-west wire passes through it: the overflow moved west of the
SRAMs and stayed at 398 edges. Turned, the SRAMs' M4 supply pins run upright
and need the core's M6 straps with stacked vias (``sram_strap_layer M6``), and
the router's lead-out of the SRAM pins expects them on the west face.

Trial 3 moved the upright pair east next to the retire region, where the
retire path is nearly the only traffic that passes it, and the overflow fell
to 44 edges spread over the entry logic, the density of the logic itself. East
of the pair there are 16 um of rows, the least that keeps a tap on a row piece
(14 um) and the 5 um retire region. Its placed miss lies on the pick loop
(``u_pick.pick_index``), whose 128 entries now spread over the whole west part
of the bank. The clock-tree stage's repair closed it:

::

   scu_bank 4_place: ... utilization_pct 63.3, ... func_wns_ps -17.7, func_tns_ps -101.5
   scu_bank 5_cts: ... utilization_pct 65.2, ... func_wns_ps 69.5, func_tns_ps 0.0, ... func_hold_FF_ps 0.1

Trial 4 widened the channel between the SRAMs to 18.5 um, enough for tapped
rows, so that the data SRAM's logic could stand in it. The overflow moved back
to the tag SRAM's face (66 edges). Trials 3 and 4 were both taken through
routing before the spare clusters were designed in: setup +43.0 and +39.9 ps,
hold +11.4 and +9.9 ps, and 94 and 62 gcell edges into the router's reserve,
with no router violation in either. Trial 3 was kept, with the least overflow
at placement and the better routed timing.

2 Distribution Partition and Top
================================

The distribution partition kept its released floorplan in the shorter outline.
Its 980 west pins are on M4 at 0.131 um (section 17.4 of the specification).
At floorplan it holds 62.6%, after placement 66.1%, with 4 gcell edges of
overflow, spread over the partition, and +26.4 ps placed setup.

The top's die is 223 x 229 um. Its own logic fills 78.0% of the core at
placement with the partitions counted whole, and its global routes have no
overflow at any stage. The bank halos cut the rows in the channels between
banks and along the die's north and south edges over the column, so no top
cell stands there. The first run of the top failed the floorplan check's unit
places: placement improvement had pulled seven of ring stop 0's drained
watermark flops (``u_ring0.north_drained``) 5 um south, past the end of
bank 0, towards ring stop 1. The ring stops' flops are now held in their
global placement while the stage repairs around them (``hold_ring_stops``),
and the check passes. A first sign-off of the top failed ``electrical`` on
``axi_clk_en``, which setup repair in the clock-tree stage had left with no
buffer (``RSZ-0059 Removed 87 buffers``); a port's single buffer is now held
from repair (``hold_port_buffers``).

3 Spare Cells
=============

The clusters were placed on the legal placement of each level, before the
clock tree (``place_spare_clusters``). The following table gives the spare
check on the final layouts.

===============  ========  =====  ========  ==========  ==============================
Level            Grid      Count  Spares    Share       Farthest cell
===============  ========  =====  ========  ==========  ==============================
``scu_bank``     9 x 3     27     324       1.11%       17.1 um
``scu_dist``     3 x 9     27     324       1.19%       15.7 um
``spondee_scu``  lattice   24     288       3.06%       26.2 um, none beyond 30 um
===============  ========  =====  ========  ==========  ==============================

At the top, a lattice cover of the placed cells alone took 19 clusters, and
372 cells added later (port buffers and their hold buffers at the die's pins)
then lay beyond 30 um, the farthest at 47.9 um. With the die's pins counted as
cells the cover took 24 clusters, and every cell of the final layout lies
within 26.2 um. The same cover of the final layout's cells needs 22 clusters
(42 for B0's layout), so no plan made before the tree can come to the 15 that
2% of the top's 9,417 other cells allows. The cells lie in five strips that the
partitions hold apart by more than 60 um: the port buffers along the 133 um of
the west edge in front of the distribution partition (2,600 cells) and along
the four retire ports on the east edge (1,158), the ring stops and repair
buffers in the channel (420), and the logic north (5,064) and south (175) of
the distribution partition, counted in the final layout. Each strip needs its own clusters within 30 um of
its far end. The share stays in ``signoff/pending`` with 3.06% (B0: 4.14%).

4 ECO Rounds
============

Each level's routed database took one round of the timing ECO script with the
derivative's settings (``make compact``, folders ``build/compact/eco``). The
following table gives each round's changed-instance count and its slack on its
own extraction, functional mode.

===============  ============================  ==================  ==================
Level            Changed instances             Before: WNS / TNS   After: WNS / TNS
===============  ============================  ==================  ==================
``scu_bank``     0 of 29,546                   +46.6 ps / 0        +46.6 ps / 0
``scu_dist``     39 of 27,556 (0.14%),         +9.1 ps / 0         +20.6 ps / 0
                 threshold swaps
``spondee_scu``  104 of 9,639 (1.08%), 90      +96.7 ps / 0        +96.0 ps / 0
                 hold buffers, 14 resized
===============  ============================  ==================  ==================

The distribution partition's routed layout first missed by 13.6 ps on one
path, ``probe_valid[0]`` to the enable of ``u_probe.g_input[0].u_gate.u_icg``,
which takes its enable about 120 ps ahead of the registers. The AND gate on
the path stood 38 um south of the gate and 82 um south of the port, beside
the other logic that it drives. Threshold swaps brought it to +1.8 ps, short of the
round's 20 ps margin, so the partition's budget for the probe valids was
re-split once to 60% of the period outside (``constraints/compact``), as the
grade had done for the element valids at 1.0 GHz. The top's worst setup
slack, those pins included, is +103.1 ps at sign-off. With the new budget the
round ended at +20.6 ps and sign-off at +21.8 ps.

5 Sign-Off
==========

The sign-off command ran in full on each compact configuration in the main
build, with ``--record``, at commit 14202f7 with the configurations of commit
0e973f8: the partitions side by side from 04:33 to 04:47 UTC, the top from
04:50 to 05:03. Its last lines were:

::

   SIGNOFF PASS scu_bank_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_dist_compact: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spondee_scu_compact: 31 passed; not applicable: antenna, rebuilt, record

The bank's configuration has no ``[frozen]`` table, because its ECO round
changed nothing and its layout is the routed one. The distribution's and the
top's hold every cell of the routed layout but those their rounds resized or
added. The top's ``faults`` check planted stepping B's stuck response bit
(``tests/faults/b1_slverr_stuck.patch``) and the bench caught it. The first
runs, by configurations still on ``constraints/eco``, failed the
distribution's setup by 3.24 ps on the ``probe_valid`` path above, and the
top's ``electrical`` on ``axi_clk_en`` (section 2).

6 Against the 900 MHz Revision
==============================

The following table sets each level of the derivative beside release 1.2's
900 MHz revision. Sign-off figures come from ``build/signoff/LEVEL_900`` (full
runs in the main build at commit 14202f7 on the released layouts, which equal
release 1.2's) and ``build/signoff/LEVEL_compact``. Utilization counts cells,
taps and SRAMs against the core, at the floorplan, after legal placement and
in the final layout. Overflow is at legal placement, then the gcell edges of
the final global routes that go into the router's reserve; none is over
capacity. Arrival is the mean clock arrival at the level's registers, skew
the clock skew of the level and, in parentheses, the spread of arrivals at its
port registers. Power is at TT on the testbench's workload. Cells are counted
in the final layout with the fill left out: logic, buffers and inverters,
clock tree (cells that drive clock nets, clock gates included), tap cells and
spare cells with their ties, then by threshold (spares left out). The times
are the stages' wall-clock seconds at four threads, floorplan to finish, then
the ECO round, in builds that shared the machine with other runs.

========================  ==========================  ==========================
Bank partition            900 MHz revision            Compact
========================  ==========================  ==========================
Outline                   175 x 58 um, 10,150 um2     160 x 50.75 um, 8,120 um2
Utilization               48.1%, 49.8%, 53.0%         60.3%, 63.3%, 66.8%
Overflow                  35 edges; 21 into reserve   44 edges; 76 into reserve
Wire length               239,309 um                  210,534 um
Setup, SS, func           +38.2 ps, TNS 0             +63.7 ps, TNS 0
Hold, FF, func / shift    +11.6 / +11.6 ps            +9.95 / +9.95 ps
Arrival, SS / FF          199.5 / 114.9 ps            224.0 / 128.7 ps
Skew (port registers)     43.0 ps (19.1 ps)           33.4 ps (16.2 ps)
Power                     20.11 mW                    20.08 mW
Drop, VDD / VSS           0.406% / 0.422%             0.399% / 0.447%
Cells by kind             18,590 / 9,994 / 982 /      18,574 / 9,618 / 1,001 /
                          1,272 / 0                   1,067 / 351
Cells by threshold        RVT 26,748, LVT 2,818,      RVT 26,130, LVT 3,063,
                          SLVT 0                      SLVT 0
Stage times               1, 6, 1, 7, 10, 21, 5; 12   1, 9, 1, 12, 18, 30, 5; 9
========================  ==========================  ==========================

========================  ==========================  ==========================
Distribution partition    900 MHz revision            Compact
========================  ==========================  ==========================
Outline                   45 x 166 um, 7,470 um2      45 x 132.8 um, 5,976 um2
Utilization               50.1%, 52.5%, 57.8%         62.6%, 66.1%, 72.2%
Overflow                  15 edges; 16 into reserve   4 edges; 7 into reserve
Wire length               228,182 um                  200,712 um
Setup, SS, func           +21.1 ps, TNS 0             +21.8 ps, TNS 0
Hold, FF, func / shift    +11.4 / +11.4 ps            +10.4 / +10.4 ps
Arrival, SS / FF          207.6 / 122.1 ps            193.1 / 113.0 ps
Skew (port registers)     19.0 ps (8.1 ps)            23.1 ps (14.1 ps)
Power                     4.52 mW                     4.39 mW
Drop, VDD / VSS           0.120% / 0.120%             0.170% / 0.175%
Cells by kind             16,996 / 10,120 / 405 /     17,025 / 9,747 / 433 /
                          1,526 / 0                   1,218 / 351
Cells by threshold        RVT 23,269, LVT 4,198,      RVT 22,538, LVT 4,628,
                          SLVT 54                     SLVT 39
Stage times               1, 5, 1, 6, 23, 26, 5; 11   1, 5, 1, 6, 24, 20, 4; 10
========================  ==========================  ==========================

========================  ==========================  ==========================
Top level                 900 MHz revision            Compact
========================  ==========================  ==========================
Outline                   238 x 258 um, 61,404 um2    223 x 229 um, 51,067 um2
Utilization (1)           80.6%, 80.7%, 81.5%         77.9%, 78.0%, 78.5%
Overflow                  0 edges; 1 into reserve     0 edges; 0 into reserve
Wire length               91,697 um                   87,588 um
Setup, SS, func           +99.6 ps, TNS 0             +103.1 ps, TNS 0
Hold, FF, func / shift    +11.5 / +11.5 ps            +15.6 / +15.6 ps
Arrival, SS / FF (2)      371.3 / 217.9 ps            324.0 / 184.4 ps
Spread of means (3)       33.4 / 24.6 ps              8.2 / 8.1 ps
Skew (port registers)     28.5 ps (18.1 ps)           16.6 ps (13.9 ps)
Power (4)                 87.48 mW                    86.88 mW
Drop, VDD / VSS           1.742% / 1.818%             0.949% / 0.366%
Cells by kind             4,281 / 7,510 / 85 /        4,316 / 5,024 / 77 /
                          5,507 / 0                   4,724 / 312
Cells by threshold        RVT 9,044, LVT 2,832,       RVT 7,664, LVT 1,753,
                          SLVT 0                      SLVT 0
Stage times               1, 8, 1, 4, 9, 9, 4; 6      1, 5, 0, 6, 7, 8, 2; 6
========================  ==========================  ==========================

(1) With the partitions counted whole. (2) At the top's own registers, from the
top's clock report of its last round (``eco_partition_clocks.rpt``). (3) The
largest difference between the mean arrivals at the registers of any two of
the top and its five partitions, at SS and FF, from the same report. (4) The top with its
partitions.

The derivative's partitions hold the same cells on a fifth less area, so the
utilization rose by 12 to 15 points and the wire length fell by 12%. The
bank's setup slack rose by 25.5 ps, on the same kind of path from the insertion
stage to the allocator, with its cells closer together. The
top's tree is 47 ps shorter at SS, since the die is smaller, and it balances
the partitions and its own registers within 8.2 ps of one another, against
33.4 ps in the released top. The top's own drop fell to 0.949% on VDD although a bank
now meets the top's M7 straps through fewer via arrays: at the 5.4 um pitch
of its M6 supply pins, a 50.75 um bank holds ten VSS straps and nine VDD
straps, and the top joins them at ``u_bank0`` through 110 and 99 arrays,
against 132 for each rail in the released bank. That accounts for part of the
difference between the top's VDD and VSS drops (0.949% and 0.366%); the rest
was not traced.

7 Release Bars, Own Checks and CI
=================================

With the records written, the sign-off command ran again on the three
configurations with ``--release``, at commit 1af1966 in the main build: the
partitions side by side from 05:04 to 05:19 UTC, the top from 05:19 to 05:32.

::

   SIGNOFF PASS scu_bank_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist_compact: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu_compact: 32 passed; not applicable: antenna, rebuilt

``make own-checks-compact`` then passed (05:33). The scan shift simulation
shifted every chain end to end: four of 1,717 flops in a bank, 1,337, 1,337,
1,337 and 1,336 in the distribution partition, and at the top chains 20 to 23
of 290, 289, 289 and 289 flops, 33,976 in all, with the 318 spare flops on no
chain. The top stitches its own flops by place, so its chain 20 holds stepping
B's ``b_fail`` register and reads true, and chains 21 to 23 read inverted. The
four-state simulation of the RTL and of the netlists had every control output
known from core edge 8 of reset. Flat timing across the hierarchy passed in
both modes at SS and FF: setup +62.5 ps at SS, hold +31.4 ps at SS and +9.9 ps
at FF in both modes. The SLVT share is 0.03% (39 of 155,461 cells), the
starting utilization 60.3% and 62.6%, and the worst summed drop 1.348% (bank
and top, VDD). The placed floorplans passed at every level, with the channels
at 10.01 um and the M7 reservation over 34.4% of the width. The spare check
passed but for the top's share, which is open (3.06%, ``signoff/pending``).
``make own-checks-compact-bad`` failed every bad case on its named item.

The standalone hand-off constraints of the derivative (12 rows of level,
mode and corner) agreed with the source constraints within 0.001 ps, and
their bad case failed by 5.000 ps. CI (``.ci/run``) passed on a fresh clone
of commit 300bdd3 with an empty home folder, 14 steps and none failed, among
them the compact partitions' placement and floorplan check. ``make compact``
in a fresh clone of commit e0cf4f7 with an empty build folder synthesized the
partitions and stepping B's top and built the derivative in 3 min 45 s at
four threads, and its six final DEF and GDS files equal the main build's bit
for bit.

8 Open
======

- The top's spare share, 3.06% against 2% (section 3), in
  ``signoff/pending`` as ``spares/spondee_scu_compact_share``.
- The SRAM figures rest on the kit's typical-only view.
- The top's drops on VDD and VSS differ by a factor of 2.6. A bank's nine VDD
  and ten VSS supply straps explain part of it; the rest was not traced.
