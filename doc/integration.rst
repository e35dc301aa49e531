===============================
Spondee-SCU Integration Notes
===============================

1 Block
=======

Spondee-SCU is handed to chip integration as one hard block, ``spondee_scu``,
238 x 258 um in ASAP7, with its four bank partitions and its distribution
partition inside it. One copy is placed beside each of the 32 cores. It is
delivered in three revisions from one frozen floorplan: the base signed off at
870 MHz, the ECO revision at 900 MHz, and the 1.0 GHz grade, made from the
routed 900 MHz layouts by resizing, threshold swaps and buffering. Stepping B
follows the grade in two layouts at 1.0 GHz: B0 adds spare cells to every
level in all layers, and B1 changes the AXI4-Lite write response in metal
alone on B0 (section 11). Pins, outline, M7 reservation, partition places,
SRAM places and supply pins are the same in all of them.

The ports and their rules are given in the Spondee-SCU Interface
Specification, and the design in the Spondee-SCU Specification.


2 Clocks
========

The block has one clock pin, ``clk``. It carries the core clock in functional
mode and the 100 MHz scan clock in shift mode. The AXI4-Lite clock is made
inside the block from ``clk`` by a clock gate, so the chip supplies no second
clock. It supplies instead ``axi_clk_en``, which is high in every second core
cycle and gives the phase of the divided clock.

The AXI clock has a rising edge at exactly those rising edges of ``clk`` at
which ``axi_clk_en`` is sampled high, by the usual clock-enable convention. The
chip's AXI4-Lite master must launch and sample its signals at the same edges.
It can do so by using ``axi_clk_en`` as the enable of its own registers, or by a
clock gate of its own with the same enable. The following waveform shows the
convention, with ``axi_clk`` rising at edges 1, 3 and 5.

::

    edge        0     1     2     3     4     5     6
    clk         /‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__
    axi_clk_en  _/‾‾‾‾‾\_____/‾‾‾‾‾\_____/‾‾‾‾‾\_____/‾‾‾‾
    axi_clk     ______/‾‾\________/‾‾\________/‾‾\________

``axi_clk_en`` is driven from a register on ``clk`` and must meet the budget of
section 5 against ``clk``. The block's gate latches it with no register of its
own, so the cluster must not add one either. The AXI4-Lite signals are timed
against the divided clock, with a whole AXI period between the launching and
the sampling edge.

2.1 Clock Tree
--------------

The top's clock tree runs from ``clk`` to the top's own registers and to the
clock pins of the five partitions. Each partition pin is a sink whose
insertion delay is the late end of the partition's own tree, as its timing
view gives it (``max_clock_tree_path``). The tree builder balances the
partitions on that late end, which leaves their registers early against the
top's own. The flow therefore puts a buffer ahead of each partition clock pin
whose registers arrive more than 25 ps before the top's mean at SS, and two
were added, ahead of ``u_bank1`` and ``u_bank2``. The 900 MHz ECO round and
the 1.0 GHz grade's round held every clock buffer, gate and net, so the three
revisions have the same tree.

The following table gives the insertion delay from ``clk`` to the registers of
each level, midway between the early and the late arrival with 5% OCV. The
figure of a partition is the arrival at its clock pin plus the delay of its
own tree from its view, at the slew of that pin. The last two columns give
the late end of each view's tree as the tree stage read it, which is the
latency that the tree was built against. The later revisions keep the tree
that was built against the base views, and their own views change that late
end by 0.3 ps at most.

====================  ========  ========  ========  ========  ========  ========  ==========  ==========
Registers             870 MHz   900 MHz   1.0 GHz   870 MHz   900 MHz   1.0 GHz   Built       Built
                      at SS     at SS     at SS     at FF     at FF     at FF     against SS  against FF
====================  ========  ========  ========  ========  ========  ========  ==========  ==========
top's own, mean       371.3 ps  371.3 ps  371.3 ps  217.9 ps  217.9 ps  217.9 ps  n/a         n/a
``u_bank0``           359.9 ps  359.9 ps  360.1 ps  212.2 ps  212.3 ps  212.3 ps  238.3 ps    135.6 ps
``u_bank1``           374.5 ps  374.5 ps  374.7 ps  218.2 ps  218.3 ps  218.3 ps  234.5 ps    133.3 ps
``u_bank2``           376.4 ps  376.4 ps  376.5 ps  215.1 ps  215.1 ps  215.2 ps  234.4 ps    133.3 ps
``u_bank3``           357.6 ps  357.6 ps  357.7 ps  207.8 ps  207.8 ps  207.8 ps  237.6 ps    135.2 ps
``u_dist``            391.0 ps  391.0 ps  391.0 ps  232.4 ps  232.4 ps  232.4 ps  207.9 ps    127.8 ps
====================  ========  ========  ========  ========  ========  ========  ==========  ==========

These figures are taken with the constraints' driving cell on ``clk``. The
top's timing views are written without it, and there the mean at the top's
own registers at SS is 342.8 ps. The ``clk`` arcs of those views give the
tree's delay at the slew that the chip delivers.

The following table gives the skew across the hierarchy, over the top's own
registers and every partition's. The first three rows compare the partitions'
figures above with the top's own mean. The last two give the worst skew
between two registers joined by a path, as the timer reports it with the
partitions' own trees included and with the clock uncertainty and the common
path pessimism removal counted. The worst setup skew at SS lies inside the
top, between ``u_csr.cycle_event`` and the clock gate ``u_csr.u_counter_gate``,
and differs between the revisions only by their setup uncertainty (35 ps,
34 ps and 30 ps). The worst setup skew at FF runs from ``u_dist`` to
``u_bank3``, and the worst hold skew at both corners from ``u_bank3`` to
``u_dist``.

=============================================  ========  ========  ========  ========  ========  ========
Skew                                           870 MHz   870 MHz   900 MHz   900 MHz   1.0 GHz   1.0 GHz
                                               at SS     at FF     at SS     at FF     at SS     at FF
=============================================  ========  ========  ========  ========  ========  ========
Earliest partition against the top's mean      -13.8 ps  -10.1 ps  -13.8 ps  -10.1 ps  -13.6 ps  -10.1 ps
(``u_bank3``)
Latest partition against the top's mean        +19.7 ps  +14.5 ps  +19.7 ps  +14.5 ps  +19.7 ps  +14.5 ps
(``u_dist``)
Spread of the means                            33.5 ps   24.6 ps   33.5 ps   24.6 ps   33.3 ps   24.6 ps
Worst setup skew                               139.4 ps  94.8 ps   138.4 ps  93.8 ps   134.4 ps  89.8 ps
Worst hold skew                                -99.7 ps  -67.8 ps  -99.7 ps  -67.8 ps  -99.7 ps  -67.8 ps
=============================================  ========  ========  ========  ========  ========  ========

The figures come from the top's clock report
(``flow/lib/top_clock_report.tcl``), which the flow writes at the tree,
routing and finish stages and at the end of the ECO and grade rounds, there on
the final database after its extraction. The routing and finish stages give the
same figures. The clean rebuild of commit f9e0f75 and the release run of
commit 6aa3b35 (``make signoff``) wrote all three reports again byte for byte. The following table gives the
run behind each figure.

==================  =============================  ==========================================  ========
Figures             Make rule                      Report and log, in ``build/``               Commit
==================  =============================  ==========================================  ========
870 MHz             ``finish-spondee_scu``         ``spondee_scu/reports/``                    b471d6c
                                                   ``7_finish_partition_clocks.rpt``,
                                                   ``spondee_scu/7_finish.log``
900 MHz             ``eco-round-spondee_scu``      ``eco/spondee_scu/reports/``                201b18f
                                                   ``eco_partition_clocks.rpt``,
                                                   ``eco/spondee_scu/eco.log``
1.0 GHz             ``grade-round-spondee_scu``    ``1000/spondee_scu/reports/``               44fa3f3
                                                   ``eco_partition_clocks.rpt``,
                                                   ``1000/spondee_scu/grade.log``
Built against       ``cts-spondee_scu``            ``spondee_scu/reports/``                    b471d6c
                                                   ``5_cts_partition_clocks.rpt``,
                                                   ``spondee_scu/5_cts.log``
Mean without the    ``views-spondee_scu``,         ``spondee_scu/views/SS.log``,               b471d6c,
driving cell        ``eco-views-spondee_scu``      ``eco/spondee_scu/views/SS.log``            201b18f
==================  =============================  ==========================================  ========

Stepping B keeps the grade's tree. B0 adds no clocked cell, since the spare
flops' clocks are tied off, and B1 adds one sink, the new response register,
to the AXI leaf net ``clknet_leaf_3__02210_``. The following table gives the
insertion delays of both, from the top's clock reports of the B0 stage
(``b0/spondee_scu/reports/spares_partition_clocks.rpt``) and the B1 stage
(``b1/spondee_scu/reports/change_partition_clocks.rpt``), at commit 984097b.
The partitions' views of B0 move the late end of their trees by 0.3 ps at
most, and the spread of the means is 33.2 ps at SS and 24.6 ps at FF.

====================  ==========  ==========  ==========  ==========
Registers             B0 at SS    B1 at SS    B0 at FF    B1 at FF
====================  ==========  ==========  ==========  ==========
top's own, mean       371.4 ps    371.4 ps    217.9 ps    217.9 ps
``u_bank0``           360.2 ps    360.2 ps    212.3 ps    212.3 ps
``u_bank1``           374.9 ps    374.9 ps    218.3 ps    218.3 ps
``u_bank2``           376.7 ps    376.7 ps    215.2 ps    215.2 ps
``u_bank3``           357.9 ps    357.9 ps    207.9 ps    207.9 ps
``u_dist``            391.1 ps    391.1 ps    232.4 ps    232.4 ps
====================  ==========  ==========  ==========  ==========

B1's new sink raises the latest arrival on its leaf net at SS from 398.0 ps
to 399.8 ps, and the AXI domain's worst setup skew from 108.2 ps to 110.0 ps
(section 11.4).


3 Resets
========

The block has two resets, both active low. ``rst_n`` resets the core domain and
``axi_rst_n`` resets the AXI domain. Each can be asserted at any time, also
alone, and is synchronized inside the block, so the chip may drive them from any
source. The block's flops have no asynchronous reset, so ``clk`` and the enable
``axi_clk_en`` must run while a reset is asserted. Neither reset has a timing
relation to a clock at the pins. Inside the block the path from each reset pin
to its synchronizer is bounded to 60% of a core period. After a core reset the
core must number its first instruction 1 and hold ``wm_commit`` at 0 until that
instruction has committed. The least width of each reset and its timing at the
ports are given in the Spondee-SCU Interface Specification, section 13.


4 Scan and Test
===============

The block has full scan with 24 chains, shifted at 100 MHz on ``clk`` with
``scan_en`` and ``test_mode`` both high. ``test_mode`` opens every clock gate,
the gate of the AXI clock included, so ``axi_clk_en`` is ignored in shift mode.
In functional mode ``scan_en`` and ``test_mode`` must be held low. The
following table gives the chains, with lengths from the flop counts of the
first synthesis and placement. The scan stitching of the first full pass gives
the final lengths.

=================  ==================  =======================
Chains             Level               Flops per chain
=================  ==================  =======================
[3:0]              ``u_bank0``         about 1,715
[7:4]              ``u_bank1``         about 1,715
[11:8]             ``u_bank2``         about 1,715
[15:12]            ``u_bank3``         about 1,715
[19:16]            ``u_dist``          about 1,337
[23:20]            top's own logic     about 290
=================  ==================  =======================

ASAP7's scan flop has only an inverted output, so a chain can invert its data.
The polarity of each chain is given by the scan shift simulation of the
netlist that is handed off.


5 Port Budgets
==============

Each interface is given a share of its clock's period outside the block, as an
input delay for inputs and an output delay for outputs, counted from the mean
clock arrival at the block's registers. The block meets the rest inside. The
share is the binding figure. The constraints round each budget up to a whole
picosecond. The following table gives the budgets of the three revisions and
of stepping B, which runs at 1.0 GHz with the grade's constraints, to the
nearest picosecond.

==========================  =======  ==========  ======  ===========  ===========  ===========  ===========
Interface                   Edge     Clock       Share   870 MHz      900 MHz      1.0 GHz      B0, B1
==========================  =======  ==========  ======  ===========  ===========  ===========  ===========
``elem_*``, in and out      west     core_clk    40%     460 ps       444 ps       400 ps       400 ps
``probe_*``, in              west     core_clk    45%     517 ps       500 ps       450 ps      450 ps
``probe_*``, out             west     core_clk    50%     575 ps       556 ps       500 ps      500 ps
``ret_*``, in and out       east     core_clk    40%     460 ps       444 ps       400 ps       400 ps
``wm_*``, in and out        north    core_clk    55%     632 ps       611 ps       550 ps       550 ps
``axi_clk_en``, in          north    core_clk    50%     575 ps       556 ps       500 ps       500 ps
``axi_*``, in and out       north    axi_clk     50%     1,149 ps     1,111 ps     1,000 ps     1,000 ps
``scan_*``, in and out      south    scan_clk    40%     4,000 ps     4,000 ps     4,000 ps     4,000 ps
==========================  =======  ==========  ======  ===========  ===========  ===========  ===========

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output
to drive 4 fF. ``wm_commit`` comes from the distant reorder buffer, which is why
the watermark ports have the largest share. ``ret_ready`` reaches the bank's
retire register with no register of its own, so the slice must deliver it
within the budget above.

5.1 Partition Budgets
---------------------

The ports of the partitions have budgets of their own inside the block, each
a share of the period counted from the mean clock arrival at the partition's
own registers. Every partition port but ``ret_ready`` is registered at the
partition boundary, and 70% of the period lies outside it, in the top's wires
and the other partition. ``ret_ready`` enables the bank's retire register with
no register of its own. The top leaves it 60% of the period inside the block,
of which the wire from the east edge takes 5%, so 45% lies outside the bank.
In scan shift every port has 70% of the 10 ns scan period outside. Hold is
checked with no delay outside.

The 1.0 GHz grade re-splits one group with the top. Each ``elem_valid`` bit
enables the two clock gates of its lane in the distribution partition, and a
gate near the root of the tree takes its enable about 125 ps ahead of the
registers, so at 1.0 GHz these inputs missed by 3 ps after the grade's first
threshold swaps. The top reaches those pins with over 200 ps to spare at 1.0
GHz, so the grade counts 60% of the period outside them, and the partition
gets 400 ps in place of 300 ps. The grade also holds every output of the
distribution partition to a 250 ps transition at its pin. In the 900 MHz
layout its element address outputs were driven over wires of up to 157 um
inside the partition, and the top's first cell on ``elem_bank_addr[29]`` saw
295 ps at SS, 92% of the cells' 320 ps limit. With the bound, the slowest
transition at the top is 217 ps.

The following table gives each port group with its shares and its budgets,
outside / inside, the outside budget rounded up to a whole picosecond.

============  =================================================  =====  =======  ========  =================  =================  =================
Partition     Ports                                              Mode   Outside  Inside    870 MHz            900 MHz            1.0 GHz
============  =================================================  =====  =======  ========  =================  =================  =================
``scu_bank``  ``elem_*`` in, ``elem_credit`` out                 func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
``scu_bank``  ``probe_*`` in and out                             func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
``scu_bank``  ``ret_valid``, ``ret_addr``, ``ret_data``,         func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
              ``ret_mask`` out
``scu_bank``  ``ret_ready`` in                                   func   45%      55%       518 / 631 ps       500 / 611 ps       450 / 550 ps
``scu_bank``  ``wm_commit_valid``, ``wm_commit`` in,             func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
              ``wm_drained`` out
``scu_bank``  ``rst_n``, ``scan_en``, ``scan_in``,                func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
              ``test_mode`` in, ``scan_out`` out
``scu_dist``  ``elem_valid`` in                                  func   70%,     30%,      805 / 344 ps       778 / 333 ps       600 / 400 ps
                                                                        60% at   40% at
                                                                        1.0 GHz  1.0 GHz
``scu_dist``  ``elem_addr``, ``elem_data``, ``elem_mask``,       func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
              ``elem_seq``, ``elem_idx`` in, ``elem_ready`` out
``scu_dist``  ``elem_bank_*`` out, ``elem_bank_credit`` in       func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
``scu_dist``  ``probe_valid``, ``probe_addr``, ``probe_mask``    func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
              in, ``probe_ready``, ``probe_resp_*`` out
``scu_dist``  ``probe_bank_*`` out, ``probe_bank_resp_*`` in     func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
``scu_dist``  ``rst_n``, ``scan_en``, ``scan_in``,                func   70%      30%       805 / 344 ps       778 / 333 ps       700 / 300 ps
              ``test_mode`` in, ``scan_out`` out
both          every port but ``clk``, in and out                 shift  70%      30%       7,000 / 3,000 ps   7,000 / 3,000 ps   7,000 / 3,000 ps
============  =================================================  =====  =======  ========  =================  =================  =================

The functional shares come from ``constraints/scu_bank.sdc`` and
``constraints/scu_dist.sdc``, the shift shares from their ``.shift.sdc`` twins.
The 900 MHz constraints in ``constraints/eco/`` read these files with the
core period set to 1,111.1 ps, and the grade's in ``constraints/1000/`` with
1,000 ps, where ``scu_dist_ports.sdc`` then sets the re-split budget and the
output transition. The sign-off configurations are ``signoff/scu_bank.toml``,
``signoff/scu_dist.toml`` and their ``_900`` and ``_1000`` twins, which hold
the same shares by mode. The ECO revision needed no re-split of these
budgets.


6 Pins and Layers
=================

The pins are placed by interface on the edges given in section 5. The element
and probe pins face the load-store unit on the west edge, and the retire ports
lie on the east edge in slice order, port 0 to the north. The watermark and
AXI4-Lite pins are on the north edge. ``clk``, ``rst_n``, ``axi_rst_n``,
``test_mode`` and the scan pins are on the south edge.

Pins on the west and east edges are on M4, and pins on the north and south
edges on M5. The AXI4-Lite pins lie at the west end of the north edge, and
``axi_clk_en`` and the watermark pins further east, above the channel between
the distribution partition and the banks. ``clk``, the resets, ``test_mode`` and
``scan_en`` lie at the south end of that channel. The block routes on M1 to M7.
The chip may route over it on M8 and above, and on the reserved M7 tracks of
section 7.


7 M7 Reservation
================

One third of the M7 tracks over the whole block is kept free for the cluster's
refill buses that cross it, in vertical stripes over the full height of the
die. The block's own M7 wires and supply straps use only the tracks between
the stripes. In the block's own layout database the stripes are routing
obstructions, which keep its router out of them. The top's LEF shows the
reverse: M7 is blocked over every column outside the stripes, and the stripes
themselves are left open, so that the chip's router can place the refill
buses there and nowhere else on M7. The following table gives the figures of
the reservation. The floorplan script sets them, and the layout database and
the built LEF of the three revisions agree with it.

=========================  ======================================================
Figure                     Value
=========================  ======================================================
Stripes                    17, from the bottom of the die to its top (0 to 258 um)
Width                      4.8 um, 75 M7 tracks
Pitch                      14.4 um, 225 M7 tracks
First stripe               1.392 um to 6.192 um from the west edge
Last stripe                231.792 um to 236.592 um, 1.408 um from the east edge
Share of the width         34.3%, 81.6 of 238 um
Share of the M7 tracks     34.3%, 1,275 of 3,719
Tracks per stripe          75 whole tracks, each edge half a track (32 nm) from the
                           nearest one
Blocked in the LEF         M1 to M6 and the threshold implant layers over the
                           whole die, M7 over the 18 columns outside the stripes,
                           nothing above M7
=========================  ======================================================

The stripe count follows from the die width. The 17 stripes on their pitch
span 235.2 um, which is centred on the 238 um die and then moved 8 nm west, so
that the first edge lies halfway between two M7 tracks. The M7 tracks run
vertically from x = 0.016 um on a 0.064 um pitch, numbered from 0 there. The
following table gives the x range of each stripe and the tracks that it
holds.

======  ===========  ===========  ============  ===========  ===========
Stripe  West edge    East edge    M7 tracks     First track  Last track
======  ===========  ===========  ============  ===========  ===========
0       1.392 um     6.192 um     22 to 96      1.424 um     6.160 um
1       15.792 um    20.592 um    247 to 321    15.824 um    20.560 um
2       30.192 um    34.992 um    472 to 546    30.224 um    34.960 um
3       44.592 um    49.392 um    697 to 771    44.624 um    49.360 um
4       58.992 um    63.792 um    922 to 996    59.024 um    63.760 um
5       73.392 um    78.192 um    1147 to 1221  73.424 um    78.160 um
6       87.792 um    92.592 um    1372 to 1446  87.824 um    92.560 um
7       102.192 um   106.992 um   1597 to 1671  102.224 um   106.960 um
8       116.592 um   121.392 um   1822 to 1896  116.624 um   121.360 um
9       130.992 um   135.792 um   2047 to 2121  131.024 um   135.760 um
10      145.392 um   150.192 um   2272 to 2346  145.424 um   150.160 um
11      159.792 um   164.592 um   2497 to 2571  159.824 um   164.560 um
12      174.192 um   178.992 um   2722 to 2796  174.224 um   178.960 um
13      188.592 um   193.392 um   2947 to 3021  188.624 um   193.360 um
14      202.992 um   207.792 um   3172 to 3246  203.024 um   207.760 um
15      217.392 um   222.192 um   3397 to 3471  217.424 um   222.160 um
16      231.792 um   236.592 um   3622 to 3696  231.824 um   236.560 um
======  ===========  ===========  ============  ===========  ===========


8 Supply and IR Drop
====================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the SS corner.
Its supply pins are the M7 straps of the top's grid, and the chip joins them
from M8. Inside, the M7 straps feed the partitions' M6 supply pins, and the
partitions carry the supply down through M5 and M6 straps to the M1 rails.
The SRAMs' M4 supply pins are joined by M5 straps.

8.1 Supply Pins
---------------

The following table gives the supply pins of the top's LEF, which are the same
in all three revisions. The x figures are the west edges of the straps.

=====  =====  ========  =====  ========================================  ==========================
Net    Layer  Width     Count  x                                         y
=====  =====  ========  =====  ========================================  ==========================
VDD    M7     0.544 um  16     10.992 um to 226.992 um, 14.4 um pitch    0.531 um to 257.319 um
VSS    M7     0.544 um  16     9.904 um to 225.904 um, 14.4 um pitch     0.531 um to 257.319 um
VDD    M7     0.160 um  2      0.640 um (west), 236.928 um (east)        44.109 um to 217.581 um
                                                                         (west), 0.909 um to
                                                                         257.319 um (east)
VSS    M7     0.160 um  2      0.896 um (west), 237.184 um (east)        as for VDD
=====  =====  ========  =====  ========================================  ==========================

Each wide VSS and VDD pair lies in one of the 16 gaps between the reserved
stripes, VSS to the west, 0.544 um apart. The pair stands 0.272 um west of
the middle of its gap, 3.712 um from the stripe to its west and 4.256 um from
the one to its east. The narrow straps lie in the blocked columns at the west
and east edges, over the rows between the partitions and the die edge, where
the grid generator added them. The LEF's M7 obstruction covers the supply
pins too, and the chip joins them by vias from M8.

8.2 Static IR Drop
------------------

Static IR drop inside the block is at most 3% of the supply per rail, 18.9 mV,
counted from the M7 pins. It is shared as 2% (12.6 mV) in the top's grid and
1% (6.3 mV) inside each partition, because the drops of the levels add. The
drop in the chip's grid above M7 is outside this budget. The sign-off
command measures each level from ideal supplies at its own pins, and the
project's target check (``scripts/targets.py``) adds each partition's drop to
the top's. The following table gives the shares and the measured drops of
the three revisions, VDD / VSS, with the commit of the layout flow that made
each level's layout.

=====================  =====  =======  ================  ================  ================  ================  ===================================
Level                  Share  Limit    870 MHz           900 MHz           1.0 GHz           B0 and B1         Layouts
=====================  =====  =======  ================  ================  ================  ================  ===================================
``spondee_scu``        2%     12.6 mV  1.703% / 1.777%   1.742% / 1.818%   1.877% / 1.959%   1.877% / 1.959%   b471d6c, 201b18f, 44fa3f3, 984097b
``scu_bank``           1%     6.3 mV   0.397% / 0.413%   0.406% / 0.422%   0.433% / 0.450%   0.433% / 0.450%   9054ad3, 7ab8c25, 44fa3f3, 984097b
``scu_dist``           1%     6.3 mV   0.116% / 0.116%   0.120% / 0.120%   0.133% / 0.133%   0.133% / 0.133%   9054ad3, 7ab8c25, 44fa3f3, 984097b
bank and top, summed   3%     18.9 mV  2.100% / 2.190%   2.148% / 2.240%   2.311% / 2.409%   2.311% / 2.409%
distribution and top,  3%     18.9 mV  1.819% / 1.893%   1.862% / 1.938%   2.011% / 2.092%   2.011% / 2.092%
summed
=====================  =====  =======  ================  ================  ================  ================  ===================================

The level figures are the sign-off command's ``ir`` check in each
configuration's report (``build/signoff/CONFIG/report.json``), from the
recorded sign-off runs of ``signoff/LEVEL.toml``, ``signoff/LEVEL_900.toml``
and ``signoff/LEVEL_1000.toml`` on those layouts, and of the ``_b0``
configurations and ``spondee_scu_b1`` in the main build at commit 984097b. The
sums are those of ``make own-checks`` (``build/checks/targets.rpt``), ``make
own-checks-eco`` (``build/checks/eco/targets.rpt``), ``make own-checks-1000``
(``build/checks/1000/targets.rpt``) and ``make own-checks-b0`` and ``-b1``,
which read the same reports. The spares of B0 switch nothing, and B1's six
joined cells switch only with the AXI write responses, so neither changes a
drop in its last digit. At 1.0 GHz
the top's own drop comes within 0.041 points of its 2% share, because every
level draws more current. The clean
rebuild of commit f9e0f75 and the release run of commit 6aa3b35 (``make
signoff``) gave every figure again. The
worst point inside a bank lies at its data SRAM, 2.89 mV on VSS at 870 MHz,
2.95 mV at 900 MHz and 3.15 mV at 1.0 GHz, and the worst point of the top's
grid at ``u_bank0``, 12.4 mV, 12.7 mV and 13.7 mV.

The drop analysis takes each SRAM at the power of its typical view in the
testbench's workload with the 3 mW of the sign-off configuration added, 7.87
mW and 7.83 mW for a bank's data and tag SRAM at 870 MHz, 8.03 mW and 7.99
mW at 900 MHz, and 8.58 mW and 8.54 mW at 1.0 GHz. The top takes each partition at the power of its own run, which
includes these. The drops rest on that estimate (section 10).


9 Hand-Off Views
================

``make handoff`` builds the views of every level of the five layouts and
gathers each level's into ``build/handoff/REVISION/LEVEL/``, where REVISION is
``base`` for the 870 MHz base, ``900`` for the 900 MHz ECO revision,
``1000`` for the 1.0 GHz grade, ``b0`` and ``b1`` for stepping B,
``compact`` for the compact derivative (section 12) and ``rf64`` for the
split-memory derivative (section 13). They are built from
``build/LEVEL/``, ``build/eco/LEVEL/``, ``build/1000/LEVEL/``,
``build/b0/LEVEL/``, ``build/compact/eco/LEVEL/`` and
``build/rf64/eco/LEVEL/``, with B1's top from
``build/b1/spondee_scu/`` among B0's partitions. The SPEF files come from the sign-off runs, so ``make handoff``
follows ``make signoff``. The following table gives the
files of one level, with paths under its folder. The partitions' folders are
handed off with the top's.

=======================  ========  ========================================  ==============================================
View                     Revision  File                                      Content
=======================  ========  ========================================  ==============================================
GDS                      all       ``LEVEL.gds``                             Layout, with the partitions and SRAMs merged
                                                                             in at the top
LEF                      all       ``LEVEL.lef``                             Abstract with outline, pins, supply pins and
                                                                             obstructions. At the top, M7 is left open
                                                                             over the reserved stripes (section 7).
Liberty                  all       ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,       Timing model of one corner, written in a
                                   ``LEVEL_FF.lib``                          session of its own from constraints without
                                                                             a driving cell
Netlist                  all       ``LEVEL.v``                               Verilog netlist after routing, or after the
                                                                             ECO round
SPEF                     all       ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,     The sign-off command's extraction of each
                                   ``LEVEL_FF.spef``                         corner, with via resistance, from its run of
                                                                             the revision's configuration
Source constraints       all       ``constraints/scu_common.sdc``,           Constraints of each mode at 870 MHz. They
                                   ``LEVEL.sdc``, ``LEVEL.func.sdc``,        read the sign-off installation and count the
                                   ``LEVEL.shift.sdc``                       port budgets from the clock tree of the
                                                                             layout that they are timed with.
Source constraints       900       ``constraints/eco/LEVEL.sdc``,            The 900 MHz period, set before the base files
                                   ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   beside them are read
Source constraints       1000      ``constraints/1000/LEVEL.sdc``,           The 1,000 ps period, set before the base files
                                   ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``,  are read, and the distribution's re-split
                                   ``scu_dist_ports.sdc``                    budget and output transition (section 5.1)
Standalone constraints   all       ``constraints_standalone/``               Constraints of one mode and one corner that
                                   ``LEVEL.MODE.CORNER.sdc``, with MODE      read alone (section 9.1)
                                   ``func`` or ``shift`` and CORNER ``SS``
                                   or ``FF``
ECO scripts              900       ``eco.tcl``, ``top_eco.tcl``,             The ECO rounds of the partitions and the top,
                                   ``LEVEL_eco.tcl``                         in ``build/handoff/900/scripts/`` beside the
                                                                             levels' folders
Grade scripts            1000      ``eco.tcl``, ``top_eco.tcl``,             The grade's rounds, the same scripts with the
                                   ``LEVEL_grade_1000.tcl``                  grade's settings, in
                                                                             ``build/handoff/1000/scripts/``
Source constraints       b0, b1    ``constraints/1000/``, as for ``1000``    Stepping B runs at 1.0 GHz with the grade's
                                                                             constraints
Spare scripts            b0        ``spares.tcl``, ``spare_sites.py``,       The spare stage and its cluster sites, in
                                   ``stepping_b.mk``                         ``build/handoff/b0/scripts/``
Metal change scripts     b1        ``metal_eco.tcl``, ``b1_slverr.tcl``,     The metal-only stage and the settings of B1's
                                   ``stepping_b.mk``                         change, in ``build/handoff/b1/scripts/``
Source constraints       compact   ``constraints/compact/LEVEL.sdc``,        The 900 MHz period, set before the base files
                                   ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``,  are read, and the distribution's re-split
                                   ``scu_dist_ports.sdc``                    ``probe_valid`` budget (section 12.2)
Derivative settings      compact   ``compact.mk``, ``LEVEL_compact.tcl``,    The derivative's flow settings and its spare
                                   ``spare_cluster.tcl``,                    placement, in
                                   ``spare_sites.py``                        ``build/handoff/compact/scripts/``
Source constraints       rf64      ``constraints/eco/LEVEL.sdc``,            The 900 MHz constraints, as for ``900``
                                   ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
Derivative settings      rf64      ``rf64.mk``, ``scu_bank_rf64.tcl``,       The derivative's flow settings, spare
                                   ``spondee_scu_rf64.tcl``,                 placement and SRAM path report, in
                                   ``spare_cluster.tcl``,                    ``build/handoff/rf64/scripts/``
                                   ``spare_sites.py``, ``sram_paths.tcl``
=======================  ========  ========================================  ==============================================

9.1 Standalone Constraints
--------------------------

The source constraints cannot be read without the sign-off installation,
because each port budget counts from the clock arrival at one register of the
layout, which the installation's procedures look up in the timer once the
clock tree is built. ``make handoff-sdc`` therefore writes constraints that
read alone, one file for each level, revision, mode and corner, into
``build/handoff-sdc/REVISION/LEVEL/``. The script ``flow/lib/handoff_sdc.tcl``
reads the level's final netlist and SPEF at one corner in OpenSTA, with the
partitions' views of that corner at the top, and reads the source constraints
as sign-off does after the tree. It writes their clocks (with ``axi_clk``
generated at the top), uncertainties, derates, case values, driving cells,
loads and exceptions, each exception with its reason. A budget that the source
counts from a register becomes a plain delay from the ideal clock edge. The
register's network latency at the corner is added for an input and subtracted
for an output, early for ``-min`` and late for ``-max``, so each file holds at
its own corner only, as a timing view takes it.

``make check-handoff-sdc`` times every file against its source constraints on
the same final netlist and sign-off's parasitics of that corner, in two
OpenSTA sessions with the one corner loaded, and writes the table
``build/handoff-sdc/compare.txt``. A row fails when the worst setup or hold
slack, or the worst slack through any port, differs by more than 1 ps, when a
figure is missing, or when a register clock pin misses a clock edge (the
spare flops, whose clocks are tied off, aside). On the layouts of this
release all 52 rows of the five layouts pass, no difference exceeds 0.001 ps,
and every worst hold slack at FF equals the sign-off command's (main build,
commit 984097b, with the released revisions' parasitics from sign-off runs of
their configurations). ``make check-handoff-sdc-bad`` moves the bank's
``ret_ready`` budget 5 ps later in one file, and the comparison fails on that
port by 5.000 ps while both worst slacks stay the same. It then times the
bank's scan shift at FF with the kit's own views, and the comparison fails on
the 5,829 register clock pins left without a rising edge.

Both scripts read copies of the kit's sequential views in which the clock
gates pass the rising edge in scan shift. The kit gives the falling arc of
each clock gate the condition ``(ENA) + (!ENA * SE)``, which ``test_mode``
holds true in scan shift, and OpenSTA then disables the gate's plain arc, so
that no rising edge reaches a register behind a gate. The sign-off command
times with the same correction. Release 1.1's standalone files were written
and compared with the kit's views and the flow's own extraction. In scan
shift their port budgets therefore counted from a mean clock arrival over the
ungated registers alone, 6.1 ps early in the banks, 0.5 ps in the
distribution and 12.3 ps at the top, and the top's functional budgets 6.4 ps
early through the extraction. Their comparison agreed to 0.006 ps, since both
sets were timed alike, but its scan-shift rows left out every register behind
a clock gate (section 9.2).

9.2 Hold at the FF Corner
-------------------------

Every hold figure of these notes and of the README is the sign-off command's,
timed on its own extraction, with via resistance, and with every clock gate
passing the clock. The worst hold slack at FF is the same in functional mode
and in scan shift at every level. The following table gives it with its
source, and the figures that release 1.1's standalone scan-shift files gave.

==============================  ========  ========  ========  ==================================
Hold at FF                      870 MHz   900 MHz   1.0 GHz   Source
==============================  ========  ========  ========  ==================================
Bank, worst                     +11.6 ps  +11.6 ps  +10.9 ps  Sign-off ``slack``, every mode
Distribution, worst             +11.4 ps  +11.4 ps  +7.6 ps   Sign-off ``slack``, every mode
Top, worst                      +11.5 ps  +11.5 ps  +11.5 ps  Sign-off ``slack``, every mode
Bank ``elem_*`` inputs, scan    +6.5 ps   +6.6 ps   +6.4 ps   Release 1.1 standalone constraints,
shift                                                         timed on sign-off's parasitics
                                                              with the corrected views
Bank, scan shift, release 1.1   +6.9 ps   +6.9 ps   +6.8 ps   Release 1.1 comparison table, the
comparison                                                    flow's extraction and the kit's
                                                              views
==============================  ========  ========  ========  ==================================

Where a chip times a bank with release 1.1's standalone scan-shift files, the
fourth row binds, at the bank's element-lane inputs: the chip must then hold
those inputs 6.1 ps longer than the files ask, or take the files of this
release, which carry sign-off's budgets and give the first row. The
distribution's and the top's release 1.1 files give sign-off's figures at
FF, so their lower figure is sign-off's. The comparison's scan-shift rows of
release 1.1 (bank +6.9 ps, distribution +16.7 ps, top +14.5 ps) are no hold
figures of the block, because they leave out the registers behind clock
gates.

10 Estimates
============

The following figures rest on estimates and are marked as such wherever they
are quoted:

- Cell counts, areas and chain lengths until the first synthesis and scan
  stitching replace them.
- Every figure that rests on the SRAM's typical view, as given below.

The kit gives the SRAM (``fakeregfile_128x64``) a typical Liberty view only.
The bank times it at SS, TT and FF with that view, and the constraints derate
its cell delays by 10% (0.90 early, 1.10 late), twice the OCV of the other
cells, to cover the corners that it lacks. Its power has no corner
either, and the sign-off configurations add 3 mW to each SRAM. The following
table gives the figures that rest on that view, for the three revisions,
with how each is covered and where it is quoted.

================================  ================  ================  ================  ================  ==================
Figure                            870 MHz           900 MHz           1.0 GHz           Cover             Quoted in
================================  ================  ================  ================  ================  ==================
Worst setup on an SRAM path at    +66.1 ps          +47.7 ps          +43.6 ps          10% derate on     this section
SS, from the tag SRAM's read                                                            both SRAMs
data to the data SRAM's read
address
Worst setup on an SRAM path at    +428.4 ps         +391.1 ps         +326.3 ps         10% derate on     this section
FF, between the same SRAMs                                                              both SRAMs
Worst hold into an SRAM input at  +24.4 ps          +24.4 ps          +10.8 ps          10% derate, 6 ps  this section
FF (``waddr_in``)                                                                       routed hold
                                                                                        margin
Hold repair on the SRAM inputs    138 of the 288    unchanged, the    unchanged, the    10% derate, 6 ps  this section
                                  input pins of a   round added no    round added no    routed hold
                                  bank's two SRAMs  hold cell in the  hold cell in the  margin
                                  behind 145 hold   bank              bank
                                  cells
SRAM power in the workload        7.87 and 7.83 mW  8.03 and 7.99 mW  8.58 and 8.54 mW  3 mW added to     section 8.2
(data, tag)                                                                             each SRAM
Bank power                        19.65 mW, of it   20.11 mW, of it   21.67 mW, of it   3 mW added to     run records of the
                                  15.70 mW in the   16.02 mW in the   17.12 mW in the   each SRAM         sign-off runs
                                  SRAMs             SRAMs             SRAMs
Static drop inside a bank, VSS    0.413%, worst at  0.422%, worst at  0.450%, worst at  3 mW added to     section 8.2,
                                  the data SRAM     the data SRAM     the data SRAM     each SRAM         README
Summed drop, bank and top, VSS    2.190%            2.240%            2.409%            3 mW added to     section 8.2,
                                                                                        each SRAM         README
Arcs of the partitions' views     none              none              none              not needed        this section
through an SRAM
================================  ================  ================  ================  ================  ==================

The timing figures of the first two revisions come from the sign-off
command's timing check of each bank configuration in the clean rebuild of
commit f9e0f75, in functional mode, and the power figures from its power
check in the same runs. The 1.0 GHz timing figures come from a timing
session on the grade's bank layout with the SPEF that its sign-off run
extracted for each corner, and its power figures from that run's power
check. The hold cells were counted in the bank's final netlist, ahead of the
SRAM input pins. The 900 MHz round changed ten of the bank's cells and added
none. The grade's round added none either, but its threshold swaps on the
allocation path sped up the write address, and the worst hold into an SRAM
input fell from 24.4 ps to 10.8 ps, from ``u_alloc.alloc_index[0]`` to
``waddr_in[0]`` of the data SRAM. The sign-off command's hold item of the
grade is that path (+10.9 ps).

No arc of the partitions' timing views passes through an SRAM. Every bank
input but ``ret_ready`` ends at a boundary register, ``ret_ready`` ends at the
retire registers and the retire output clock gate, and every bank output is
driven by a register, as traced in the final netlists of the first two
revisions. The grade keeps that logic, as its sign-off ``frozen`` check shows,
and adds no cell in the bank. The ``minimum_period`` of the bank views'
``clk`` pin at SS (1,106.9 ps at 870 MHz, 1,089.8 ps at 900 MHz, 981.0 ps at
1.0 GHz) matches the period less the worst slack in the flow's own timing
(42.5 ps, 21.3 ps and 19.0 ps), not an SRAM path.


11 Stepping B
=============

Stepping B answers a write to a read-only register with SLVERR, where
stepping A answers OKAY (section 11.1). It is made in two layouts on the
routed 1.0 GHz grade. B0 places spare cells in every level and keeps the
function and every cell of the grade, so B0 is still stepping A. B1 joins six
of the top's spares in metal to make stepping B. The base layers of B1 are
those of B0, so one set of base masks serves both steppings.

The RTL of both steppings is kept on one branch. The define
``SCU_STEPPING_B`` selects stepping B in ``rtl/top/scu_axi_slave.sv``,
``rtl/top/scu_csr.sv`` and ``rtl/top/spondee_scu.sv``, and without it the
source reads exactly as stepping A did, so the synthesized netlists of every
level and the released layouts are unchanged. The design file of each
configuration gives the define to the RTL and to the testbench: only
``designs/spondee_scu_b1.json`` sets it.

11.1 Register Map
-----------------

The register map and every read are the same in both steppings. The
following table gives the write responses.

==================================  ====================  ====================
Write                               Stepping A            Stepping B
==================================  ====================  ====================
CTRL, any strobes                   OKAY (2'b00)          OKAY (2'b00)
Read-only register (every mapped    OKAY (2'b00),         SLVERR (2'b10),
register but CTRL), any strobes     nothing written       nothing written
Unmapped address                    DECERR (2'b11)        DECERR (2'b11)
Any address, reaching the           OKAY (2'b00),         OKAY (2'b00),
registers during a core reset       nothing written       nothing written
==================================  ====================  ====================

In stepping A one register, ``b_error``, drives both bits of ``axi_bresp``.
Stepping B gives bit 1 a register of its own, ``b_fail``, loaded with each
write response: set for every write but one to CTRL, and clear for a write
that meets a core reset. ``b_error`` keeps bit 0, which is set for DECERR
alone. A driver that must run on both steppings can treat SLVERR and OKAY
alike for a write to a read-only register.

11.2 Spare Cells
----------------

Every level holds spare clusters in B0. A cluster contains the cells of the
following table, every input tied low through the cluster's own tie cell
(``TIELOx1``), outputs open, and the flops' clock, data, scan input and scan
enable tied off, so no spare flop is on a scan chain. The cells are fixed and
held from every repair (``dont_touch``), and their names begin with
``spare_NN_``, NN being the cluster. The library's scan flop has no reset pin,
and every register of the design is reset through the logic ahead of its D
input, so a spare flop is reset in the same way through a spare NAND2 or
NOR2.

=========  ========================  =====
Kind       Cell                      Count
=========  ========================  =====
NAND2      ``NAND2xp5_ASAP7_75t_R``  2
NOR2       ``NOR2xp33_ASAP7_75t_R``  2
Inverter   ``INVx1_ASAP7_75t_R``     2
Buffer     ``BUFx2_ASAP7_75t_R``     1
AO22       ``AO22x1_ASAP7_75t_R``    1
OA22       ``OA22x2_ASAP7_75t_R``    1
XOR2       ``XOR2xp5_ASAP7_75t_R``   1
Scan flop  ``SDFHx1_ASAP7_75t_R``    2
Tie        ``TIELOx1_ASAP7_75t_R``   1
=========  ========================  =====

The clusters stand on a regular grid of each level's rows and were placed in
free sites only, with every cell of the 1.0 GHz layout locked. The grid of a
partition divides its rows into columns and lines, and a point that falls on
an SRAM is moved to the nearest row. The top's cells lie in strips around the
partitions, so its clusters stand on the fewest points of a 5 um lattice of
its rows that bring every top cell within 26 um, which leaves 4 um for the
spread of a cluster's cells. The following table gives the inventory of each
level, with the cells counted in the 1.0 GHz layout. The place of every
cluster is listed in the companion document Spondee-SCU Spare Cluster Places,
which ``make spare-table`` writes from the layouts.

=================  ========  ==========================  ======  ======  =======  ==========  ============  ==============
Level              Clusters  Grid                        Spares  Ties    Share    Farthest    Used by B1    Left after B1
                                                                                  cell
=================  ========  ==========================  ======  ======  =======  ==========  ============  ==============
``scu_bank``       27        9 columns, 19.3 um apart,   324     27      1.10%    19.1 um     0             324
                             by 3 lines, 18.9 um apart
``scu_dist``       27        3 columns, 14.3 um apart,   324     27      1.18%    17.7 um     0             324
                             by 9 lines, 18.4 um apart
``spondee_scu``    41        cover from a 5 um lattice   492     41      4.14%    26.6 um     6             486
=================  ========  ==========================  ======  ======  =======  ==========  ============  ==============

The share counts the spares without their tie cells against the level's cells
in the 1.0 GHz layout (29,566, 27,528 and 11,886). The target is 1% to 2%
with every cell within 30 um. The partitions meet both. The top meets the
reach, and its share is 4.14%, an open item of the project's spare check
(``scripts/check_spares.py``), because its 11,886 cells are spread along the
edge columns and channels around the partitions. After B1 the top has 81
NAND2, 82 NOR2, 80 inverters, 41 buffers, 40 AO22, 40 OA22, 41 XOR2 and 81
scan flops left.

11.3 Metal-Only Changes
-----------------------

A change in metal alone starts from the routed B0 database of the level and
is a settings file for ``flow/lib/metal_eco.tcl``, as
``flow/spondee_scu/b1_slverr.tcl`` is for B1. The settings name the change,
the register beside which it works (the anchor), each spare by role and kind
with the cell nearest which it is taken, every pin to connect with its net
or its driving spare, and the layers of the global routes. The stage then
releases the spares it takes, connects the pins, puts a new flop into the
nearest scan chain on its own clock net right after that chain's register,
checks that no cell was added, moved, resized or removed, and routes only
the nets that changed. A net that only gains a pin keeps its wire, and the
router adds the branch. The steps of the next change are:

1. Write the new RTL behind a define and synthesize it (``make synth-b`` does
   this for stepping B).
2. Find in the routed netlist the nets that carry the new logic's inputs. For
   B1 the cones of the candidate nets were simulated over every value of the
   address, ``req_write`` and ``ack_in_reset`` registers, with a script kept
   outside the project, and the sign-off ``equiv`` and ``rtl`` checks prove
   the result.
3. Write the settings, naming spares near the logic they join, and run the
   stage (``make b1-round`` for B1).
4. Sign off with ``[frozen]`` from the B0 DEF, keeping ``base_layers``,
   ``pins``, ``pin_order`` and ``outline``, with ``layers`` listing every
   metal and via layer that must stay, and with ``equiv`` and ``rtl`` against
   the new RTL. The B1 sign-off holds M6 to M9 and V5 to V8.

The stage is written for the top. A change inside a partition needs the same
stage opened with the partition's settings (``flow/lib/open.tcl``), which has
not been run. The spares' outputs are open, so a taken spare whose output
drives a port needs a buffer or pad at that port, as the sign-off command
checks: B1 moved the input of the existing port buffer instead.

11.4 B1
-------

B1 takes six spares at the top, five from cluster 38, 7 um or less from
``b_error``, and the OA22 from cluster 35, nearest the address decode. The
following table gives each.

================  ===================  ===========================================
Spare             Role                 Function
================  ===================  ===========================================
spare_38_flop0    ``b_fail``           Response bit 1, on ``b_error``'s clock net
spare_35_oa220    refused              not CTRL, and no core reset
spare_38_ao220    hold or load         next value when a write is acknowledged
spare_38_nand20   reset                clears with the slave's reset
spare_38_inv1     data                 D of the flop, true polarity
spare_38_inv0     output               ``b_fail`` from the flop's QN, to the
                                       port buffer and the hold input
================  ===================  ===========================================

The existing port buffer of ``axi_bresp[1]`` now takes ``b_fail``, so the
port's own net keeps its wire. The new flop joins chain 21 between
``u_axi_slave.r_error`` and ``u_axi_slave.ar_full``, on the same clock net,
which makes that chain 290 flops long. Like every scan flop of the kit, the
new flop has only an inverted output, so chain 21 turns from inverted in B0 to
true in B1, as the scan shift simulation of each netlist reads it
(``make own-checks-b0`` and ``make own-checks-b1``); the chip's scan patterns
for chain 21 change with B1. Its clock net, ``clknet_leaf_3__02210_``,
gains a sixth sink, and its latest arrival at SS rises by 1.8 ps
(398.0 to 399.8 ps) and its earliest at FF by 0.7 ps. Eighteen nets changed:
six new, ten joined or left by a pin, and the two tie nets of the clusters.
The change lies in M1 to M5 and V1 to V4. M5 carries short jogs of four
nets, which the detailed router took outside their M2 to M4 global routes.


12 Compact Derivative
=====================

The compact derivative is stepping B at 900 MHz in a die of 223 x 229 um, for
a chip with less room per core. Its function, registers, pins by interface
and edge, clocks, resets, scan chains, port budgets at the block's edge and
constraints are those of the released block at 900 MHz with stepping B's
register map (section 11.1), so the chip integrates it as it does the 900 MHz
revision. Its partitions are a fifth smaller and its layout is its own, so
its LEF, timing views, GDS and the figures of this section are its own too.
The figures come from the derivative's sign-off runs and its run record
(``runs/2026-12-22-compact-derivative.rst``).

12.1 Outline and Pins
---------------------

The following table gives the outlines and places.

=============================  ============  =====================================================
Object                         Size (um)     Place (lower left, um)
=============================  ============  =====================================================
Die                            223 x 229     Origin
``u_bank0`` to ``u_bank3``     160 x 50.75   x = 58.992, y = 174.240, 117.504, 60.768 and 4.032
``u_dist``                     45 x 132.8    x = 3.984, y = 48.096, 10.008 um from the banks
=============================  ============  =====================================================

The pins stand on the edges of section 6, as the following table gives.
Pins on the west and east edges are on M4 and those on the north and south
edges on M5.

=======  =====  ===============================================================
Edge     Pins   Ports, in order
=======  =====  ===============================================================
West     980    ``elem_*`` and ``probe_*``, lane 0 to the north, facing the
                distribution partition's west pins, y = 49.4 to 179.6 um
East     456    ``ret_*``, port 0 to the north, each facing its bank's retire
                pins
North    123    ``axi_*``, then ``axi_clk_en`` and ``wm_*`` over the channel,
                x = 2.0 to 57.5 um
South    53     ``scan_*`` of the chains, ``rst_n``, ``axi_rst_n``, ``clk``,
                ``test_mode`` and ``scan_en`` at the mouth of the channel,
                x = 8.6 to 65.9 um
=======  =====  ===============================================================

The M7 reservation keeps 16 stripes of 4.8 um on the 14.4 um pitch, centred
on the die, which cover 34.4% of its width. The supply pins are 15 pairs of
M7 straps, 0.544 um wide, one pair in each gap between stripes (VDD from
x = 10.672 to 212.272 um, VSS from 9.584 to 211.184 um), and a narrow strap of
each net near the west and east edges.

The scan chains are those of section 4, with the partitions' chains as in
the released block: four of 1,717 flops in each bank and 1,337, 1,337, 1,337
and 1,336 in the distribution partition. The derivative's top stitches its
1,157 flops by place, so its chains 20 to 23 hold 290, 289, 289 and 289
flops, chain 20 with stepping B's ``b_fail`` register reads true and the
others read inverted. The chip's patterns for chains 20 to 23 are therefore
the derivative's own, not B1's.

12.2 Port Budgets
-----------------

The block's port budgets are those of the 900 MHz column of section 5. Inside
the block, the partition budgets are those of section 5.1, with one re-split:
the distribution partition's ``probe_valid`` inputs have 60% of the period
outside (667 ps) in place of 70%, because each enables its lane's input clock
gate, which takes its enable about 120 ps ahead of the registers.

12.3 Clock Tree
---------------

The following table gives the mean clock arrival at each level's registers,
as the sign-off command measures it on each level alone, and the largest
spread of arrivals at a level's port registers, against the 900 MHz revision.

===============  ========================  ========================  ==================  ==================
Level            Mean arrival SS / FF      Mean arrival SS / FF      Port skew, 900 MHz  Port skew, compact
                 (900 MHz)                 (compact)
===============  ========================  ========================  ==================  ==================
``scu_bank``     199.5 / 114.9 ps          224.0 / 128.7 ps          19.1 ps             16.2 ps
``scu_dist``     207.6 / 122.1 ps          193.1 / 113.0 ps          8.1 ps              14.1 ps
``spondee_scu``  380.6 / 224.6 ps          331.4 / 189.1 ps          18.1 ps             13.9 ps
===============  ========================  ========================  ==================  ==================

The top's figures are over its own registers, with the partitions as views.
The top's tree brings each partition's registers to within 8.2 ps of the
top's own mean arrival at SS, by the flow's clock report.

12.4 Supply and IR Drop
-----------------------

The derivative shares the 3% limit per rail as 2.3% at the top and 0.7% in
each partition. The following table gives the drops, VDD / VSS, from the
sign-off command's ``ir`` check of each configuration, and their sums.

=====================  =====  =======  ==================  ==================
Level                  Share  Limit    900 MHz             Compact
=====================  =====  =======  ==================  ==================
``spondee_scu``        2.3%   14.5 mV  1.742% / 1.818%     0.949% / 0.366%
``scu_bank``           0.7%   4.4 mV   0.406% / 0.422%     0.399% / 0.447%
``scu_dist``           0.7%   4.4 mV   0.120% / 0.120%     0.170% / 0.175%
bank and top, summed   3%     18.9 mV  2.148% / 2.240%     1.348% / 0.813%
=====================  =====  =======  ==================  ==================

The 900 MHz figures were measured against that revision's shares of 2% and 1%.
The worst point of the compact top's grid on VDD lies over ``u_bank0``
(6.64 mV), and that of a compact bank at a clock buffer beside its tag SRAM
(3.13 mV on VSS). At the 5.4 um pitch of its M6 supply pins, a
50.75 um bank holds ten VSS straps and nine VDD straps, and the top joins them
at ``u_bank0`` through 110 and 99 via arrays, against 132 for each rail in the
released bank. The drops rest on the typical-only SRAM view (section 10).

12.5 Spare Cells
----------------

The derivative carries B0's cluster (section 11.2), placed with the standard
cells before the clock tree. The following table gives the inventory.

=================  ========  ===============================  ======  ======  =======  ==========
Level              Clusters  Places                           Spares  Ties    Share    Farthest
                                                                                       cell
=================  ========  ===============================  ======  ======  =======  ==========
``scu_bank``       27        9 columns by 3 lines             324     27      1.11%    17.1 um
``scu_dist``       27        3 columns by 9 lines             324     27      1.19%    15.7 um
``spondee_scu``    24        cover from a 5 um lattice,       288     24      3.06%    26.2 um
                             the die's pins counted
=================  ========  ===============================  ======  ======  =======  ==========

The share counts the spares without their tie cells against the level's
other cells in the final layout (29,193, 27,205 and 9,417). The partitions
meet the 1% to 2% share and the 30 um reach. The top meets the reach, and its
share of 3.06% is an open item: its cells lie in five strips
that the partitions hold more than 60 um apart, which need 22 clusters or more
at 30 um, where 2% allows 15.

12.6 Hand-Off Views
-------------------

``make handoff`` gathers the derivative in ``build/handoff/compact`` as it does
the other revisions (section 9), with the constraints of
``constraints/compact`` and the derivative's settings.


13 Split-Memory Derivative
==========================

The split-memory derivative is stepping B at 900 MHz for a chip whose memory
set offers the 64-word register file ``fakeregfile_64x64`` and not the
128-word one. Each bank holds four such macros, and the block sixteen. Its
function, registers, pins by interface and edge, clocks, resets, scan
chains, port budgets at the block's edge and constraints are those of the
released block at 900 MHz with stepping B's register map (section 11.1), so
the chip integrates it as it does the 900 MHz revision. Its banks and top are
laid out anew in a square die, and its distribution partition is B0's layout,
so its LEF, timing views, GDS and the figures of this section are its own.
The figures come from the derivative's sign-off runs and its run record
(``runs/2026-12-22-split-memory-derivative.rst``).

13.1 Outline and Pins
---------------------

The following table gives the outlines and places.

=============================  ============  =====================================================
Object                         Size (um)     Place (lower left, um)
=============================  ============  =====================================================
Die                            256 x 256     Origin
``u_bank0`` to ``u_bank3``     193 x 57.5    x = 58.992, y = 194.496, 130.992, 67.488 and 3.984
``u_dist``                     45 x 166      x = 3.984, y = 45.024, 10.008 um from the banks
=============================  ============  =====================================================

The pins stand on the edges of section 6, as the following table gives.
Pins on the west and east edges are on M4 and those on the north and south
edges on M5.

=======  =====  ===============================================================
Edge     Pins   Ports, in order
=======  =====  ===============================================================
West     980    ``elem_*`` and ``probe_*``, lane 0 to the north, facing the
                distribution partition's west pins, y = 46.3 to 209.7 um
East     456    ``ret_*``, port 0 to the north, each facing its bank's retire
                pins, y = 12.0 to 244.0 um
North    123    ``axi_*``, then ``axi_clk_en`` and ``wm_*`` over the channel,
                x = 2.0 to 57.5 um
South    53     ``scan_*`` of the chains, ``rst_n``, ``axi_rst_n``, ``clk``,
                ``test_mode`` and ``scan_en`` at the mouth of the channel,
                x = 8.6 to 65.9 um
=======  =====  ===============================================================

The M7 reservation keeps 18 stripes of 4.8 um on the 14.4 um pitch, which
cover 33.8% of the die's width. The supply pins are 17 pairs of M7 straps,
0.544 um wide, one pair in each gap between stripes (VDD centred from
x = 12.036 to 242.436 um, VSS from 10.948 to 241.348 um), and a strap of each
net near the west and east edges. The pairs stand 1.020 um west of the middle
of their gaps, so that one pair lies over the middle of the banks (section
13.4).

The scan chains are those of section 4. A bank's four chains hold 1,718,
1,718, 1,717 and 1,717 flops, the wrappers' read selects among them, and the
distribution partition's 1,337, 1,337, 1,337 and 1,336. The derivative's top
stitches its 1,157 flops by place into chains 20 to 23 of 290, 289, 289 and
289 flops, so the chip's patterns for them are the derivative's own.

13.2 Port Budgets
-----------------

The block's port budgets are those of the 900 MHz column of section 5, and the
partition budgets those of section 5.1 with no re-split. The distribution
partition, signed off in B0 at 1.0 GHz with 60% outside its ``elem_valid``
inputs, meets the released 70% at 900 MHz.

13.3 Clock Tree
---------------

The following table gives the mean clock arrival at each level's registers
from the flow's clock report, and the spread of arrivals at a level's port
registers from the sign-off command, against the compact derivative.

===============  ========================  ========================  ==================  ==================
Level            Mean arrival SS / FF      Mean arrival SS / FF      Port skew,          Port skew,
                 (compact)                 (split-memory)            compact             split-memory
===============  ========================  ========================  ==================  ==================
``scu_bank``     224.0 / 128.7 ps          236.2 / 136.2 ps          16.2 ps             16.7 ps
``scu_dist``     193.1 / 113.0 ps          184.7 / 113.2 ps          14.1 ps             8.1 ps
``spondee_scu``  324.0 / 184.4 ps          329.5 / 188.9 ps          13.9 ps             6.1 ps
===============  ========================  ========================  ==================  ==================

The top's figures are over its own registers, with the partitions as views.
The top's tree brings each partition's registers to within 12.4 ps of the
top's own mean arrival, by the flow's clock report. In a bank each macro
clock pin is reached through its clock gate, about 33 ps after the bank's
mean register arrival at SS.

13.4 Supply and IR Drop
-----------------------

The derivative shares the 3% limit per rail as 2% at the top and 1% in each
partition, with 3 mW taken for each of the sixteen macros. The following
table gives the drops, VDD / VSS, from the sign-off command's ``ir`` check of
each configuration, and their sums.

=====================  =====  =======  ==================  ==================
Level                  Share  Limit    Compact             Split-memory
=====================  =====  =======  ==================  ==================
``spondee_scu``        2%     12.6 mV  0.949% / 0.366%     0.382% / 0.380%
``scu_bank``           1%     6.3 mV   0.399% / 0.447%     0.479% / 0.511%
``scu_dist``           1%     6.3 mV   0.170% / 0.175%     0.120% / 0.120%
bank and top, summed   3%     18.9 mV  1.348% / 0.813%     0.862% / 0.891%
=====================  =====  =======  ==================  ==================

The compact figures were measured against that derivative's shares of 2.3%
and 0.7%. The sign-off's analysis draws a partition's current at the middle
of its supply pins, so the figure at the top depends on how far the nearest
strap of each rail stands from that point. In the compact top VSS stood
0.49 um from it and VDD 1.58 um, which made its VDD drop 2.6 times its VSS
drop. The derivative's top moves its strap pairs together so that one pair
stands over the banks' middle (x = 155.49 um), each rail 0.54 um from it. The
worst point of each rail at the top is ``u_bank0`` (2.68 and 2.66 mV), and in
a bank its low data macro (3.36 and 3.57 mV). The drops rest on the
typical-only SRAM view (section 10).

The block draws 92.94 mW at TT on the workload, the banks 21.51 mW each with
their macro clocks gated. With every macro clock running the bank would draw
about 36.21 mW and the block about 151.7 mW, by the same run's activity.

13.5 Spare Cells
----------------

The bank and the top carry B0's cluster (section 11.2), placed with the
standard cells before the clock tree; the distribution partition carries
B0's own clusters. The following table gives the inventory.

=================  ========  ===============================  ======  ======  =======  ==========
Level              Clusters  Places                           Spares  Ties    Share    Farthest
                                                                                       cell
=================  ========  ===============================  ======  ======  =======  ==========
``scu_bank``       30        10 columns by 3 lines            360     30      1.21%    19.1 um
``scu_dist``       27        B0's, 3 columns by 9 lines       324     27      1.18%    17.7 um
``spondee_scu``    29        cover from a 5 um lattice,       348     29      3.71%    26.4 um
                             the die's pins counted
=================  ========  ===============================  ======  ======  =======  ==========

The share counts the spares without their tie cells against the level's
other cells in the final layout (29,637, 27,528 and 9,374). The partitions
meet the 1% to 2% share and the 30 um reach. The top meets the reach, and its
share of 3.71% is an open item, for the reason given in section 12.5.

13.6 Hand-Off Views
-------------------

``make handoff`` gathers the derivative in ``build/handoff/rf64`` as it does
the other revisions (section 9), with the constraints of ``constraints/eco``
and the derivative's scripts and settings (``rf64.mk``, ``scu_bank_rf64.tcl``,
``spondee_scu_rf64.tcl``, the spare and SRAM path scripts). Its SPEF files
come from the sign-off runs of the ``_rf64`` configurations.
