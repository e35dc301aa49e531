.. ===========================================================================
.. 2026-12-22-split-memory-derivative.rst : layout and sign-off of the split-memory derivative
.. ===========================================================================

==========================================
Split-Memory Derivative at 900 MHz
==========================================

The split-memory derivative builds each 128 x 64 array of a bank from two
``fakeregfile_64x64`` macros, four a bank and sixteen in the block, with
stepping B's function at 900 MHz and the limits of
``signoff/LEVEL_rf64.limits.toml`` (bank 11,100 um2, distribution 7,470 um2,
top 66,100 um2, drop shares 2% and 1%, 3 mW a macro). Section 18 of the
specification describes it. The figures come from the main build at commits
acb24fa and later, at four threads, unless a line names another.

1 RTL and Netlists
==================

The second wrapper (``rtl/bank/rf64/scu_sram_1r1w_128x64.sv``) and the
define ``SCU_RF64`` in ``scu_bank`` and ``scu_bank_probe`` were synthesized
into ``build/rf64``: the bank with 22,826 cells and 6,870 registers, two more
than the released bank (the read selects), and eight clock gates. The
released levels' netlists, synthesized again with the new RTL and the SRAM
derate written for every register file, equal their hashes from a build of
commit d0cb09c (``runs/released-netlists.sha256``), and the derivative's
distribution partition and top equal the released netlists:

::

   scu_bank/synth/synth.v: OK
   scu_dist/synth/synth.v: OK
   spondee_scu/synth/synth.v: OK
   b1/spondee_scu/synth/synth.v: OK
   scu_dist: the derivative's netlist equals the released one
   spondee_scu: the derivative's netlist equals stepping B's

With one byte appended to the derivative's distribution netlist, and then to
the released bank's, ``make check-rf64-netlists`` failed on each.

The lockstep simulation of the two wrappers with behavioural macros
(``make check-rf64-wrapper``) compared 107,460 reads in 200,000 cycles with no
difference. Its two bad cases failed: a select never loaded (X from the
first cycle) and a select loaded in every cycle (46,244 mismatches, the first
at cycle 68). In scan shift every macro clock pin pulsed on each of 200 shift
edges (``make check-rf64-shift-clocks``); with the gates' test enable tied
low, all 16 pin stretches missed edges.

2 Bank Floorplan Trials
=======================

Each trial ran to legal placement with the derivative's spare clusters, and
its global routes were counted at the stage's end (``make rf64-trials``,
settings ``flow/scu_bank/rf64.tcl`` for trial 1 and ``rf64_trial_N.tcl``).
Every trial has the 193 x 57.5 um outline. The following table gives the
figures; the pictures are ``runs/images/rf64_bank_trial_N.png``.

=====  ==========================================  =========  ======  ========  =======================  ==================
Trial  Macros                                      Floorplan  Placed  Overflow  Where                    Placed WNS / TNS
=====  ==========================================  =========  ======  ========  =======================  ==================
1      Upright (R0) in a row, pins west, 8 um      47.6%      49.5%   25        x 60-100, y 20-40        -42.7 / -247 ps
       apart, centred 75% east (chosen)
2      Two back-to-back pairs (R0 and MY), tag     47.6%      49.5%   34        x 80-100, y 20-40        -36.3 / -203 ps
       pair west, 12 um channel, 78% east
3      Turned: tag halves R90 along the north      47.6%      50.0%   49        x 80-100, y 20-40        -41.0 / -259 ps
       edge, data halves R270 along the south,
       4 um apart, 75% east
=====  ==========================================  =========  ======  ========  =======================  ==================

No trial overflowed at the macros' pin faces, although they carry 832 pins at
pitches down to 0.096 um. In each the overflow sat in the entry logic west of
the macros, the density of the 128 entries and their pick tree, at most two
tracks over on a gcell edge. The placed miss in each lay on the pick loop
(``u_pick.pick_index`` to itself), which the clock-tree stage's repair closes,
as in the compact bank. Trial 3 put every east-west wire through a 37 um band
between the turned macros and overflowed most. Trials 1 and 2 were both taken
through routing: setup +49.8 and +50.5 ps, hold +11.9 and +12.7 ps, and 26 and
21 gcell edges into the router's reserve. Trial 1 was kept, with the least
overflow at placement, every pin face on the logic side, and the floorplan
check's rule that macros face west.

The first clock-tree run stopped (``the tree on _07132_ has no leaf that
drives flops``): the flow took each macro clock pin off its net to hang it on
a register leaf, but here the pins sit behind their own clock gates. A pin on
a net that no port drives now stays on its gate, and the tree reaches it
through the gate (``flow/lib/cts.tcl``).

3 Bank Timing, SRAM Paths and Gating Power
==========================================

``make rf64-sram-paths`` reports each macro's paths and its gates' enables on
the final bank at SS with the flow's extraction:

::

   scu_bank sram SS u_tag_sram.g_half[0].u_macro/rclk: gate ICGx1_ASAP7_75t_L, enable slack 478.5 ps
   scu_bank sram SS u_tag_sram.g_half[1].u_macro: read data 113.8 ps, read enable and address 167.5 ps, write 488.0 ps
   scu_bank sram SS u_data_sram.g_half[1].u_macro/wclk: gate ICGx2_ASAP7_75t_L, enable slack 358.0 ps

The worst SRAM path runs from the high tag half's read data through the
read multiplexer and the probe's compare to the low half's read address,
+113.8 ps with the 10% SRAM derate. The same report on the compact bank gives
+89.9 ps for its worst, from the tag SRAM's read data to the data SRAM's read
address. Every macro gate's enable has 358 ps or more, because it comes from
registers alone. The round of the ECO script on the routed bank changed no
instance.

The bank's power on the workload at TT, as signed off, is 21.51 mW with 3 mW
added for each macro. The workload keeps fewer than 64 elements in a bank,
so the high halves' clocks ran on 0.01% of edges and the low halves' read and
write clocks on 54% and 42%. With every macro clock running, the same run's
activity and the kit's 1.345 pJ a clock edge give 36.21 mW
(``make rf64-gating-power``, an estimate): gating saves 14.70 mW a bank and
58.8 mW in the block, which would draw 151.7 mW ungated against 92.94 mW.

4 Distribution Partition and Top
================================

The distribution partition's netlist is the released one, so B0's routed
layout is used whole, with its spares: its DEF and GDS equal release 1.2's
hashes of ``build/b0/scu_dist``. Signed off at 1.0 GHz with 60% of the period
outside ``elem_valid``, it meets the released 70% budgets at 900 MHz with
+23.0 ps, and hold +7.6 ps at FF as in B0. Its views were written anew from the
900 MHz constraints.

The top's die is 256 x 256 um. Its own logic fills 81.4% of the core at
placement with the partitions counted whole, and its global routes had no
overflow at any stage. The first top, with the M7 strap pairs centred in the
gaps as released, signed off with a drop of 0.827% on VDD and 0.365% on VSS
(section 5). The second, with one pair over the banks' middle, is the
derivative's layout; its placement moved with the grid, and its round added
62 hold buffers (0.64% of 9,689 instances). The first top's round had added 73.

The following table gives each ECO round on the routed database (``make
rf64``, folders ``build/rf64/eco``), with its slack on its own extraction,
functional mode. The bank's round found nothing to mend; the top's added hold
buffers at the die's pins. The distribution partition is B0's layout and took
no round.

===============  ============================  ==================  ==================
Level            Changed instances             Before: WNS / TNS   After: WNS / TNS
===============  ============================  ==================  ==================
``scu_bank``     0 of 30,031                   +49.8 ps / 0        +49.8 ps / 0
``spondee_scu``  62 of 9,689 (0.64%), hold     +111.5 ps / 0       +111.5 ps / 0
                 buffers
===============  ============================  ==================  ==================

5 Supply and Drop
=================

The compact top's VDD drop (0.949%) was 2.6 times its VSS drop (0.366%). The
trace (``make drop-trace-compact``, ``flow/lib/top_drop_trace.tcl``) read the
drop of each rail by kind of point, the supply pins, the straps by layer and
the via arrays per partition. The rails are built alike: 15 M7 straps each,
0.544 um wide on the 14.4 um pitch, each VSS strap 1.088 um west of its VDD
partner, none under a reserved stripe, and each rail entering over its 17 M7
pin shapes. The cause lies in how the sign-off's analysis takes a partition:
it draws the partition's whole current at the middle of its supply pin
strips, x = 138.966 um in every compact bank. The nearest VSS strap stood
0.490 um from that point and the nearest VDD strap 1.578 um, a factor of 2.33
in the M6 strip's resistance, and a compact bank has ten VSS strips against
nine VDD, 99 and 110 via arrays (1.11). The two give 2.60. A hand model of
each strip and one via array reproduced 6.65 / 2.57 mV against the sign-off's
6.64 / 2.56 mV, and for the released top 1.740% / 1.817% against its
1.742% / 1.818%. In a scratch session the compact grid moved 1.034 um west
gave the banks 0.435% / 0.391%; that grid was not routed or signed off.

The figure that the sign-off judges thus swings with where a strap falls
against the banks' middle, which the released grid design left to the
reserved stripes. The compact top stands as released. The derivative's top
moves its pairs together so that one stands over the banks' middle
(``strap_pair_on_banks``, 1.020 um west), each rail 0.54 um from it. The
following table gives the drops of the derivative from its sign-off runs,
with the worst point of each, and the sums from ``make own-checks-rf64``.

=====================  ========  =====================================  =====================================
Level                  Share     VDD                                    VSS
=====================  ========  =====================================  =====================================
``spondee_scu``,       2%        0.827%, ``u_bank0``                    0.365%, a clock buffer in the channel
first grid
``spondee_scu``        2%        0.382% (2.68 mV), ``u_bank0``          0.380% (2.66 mV), ``u_bank0``
``scu_bank``           1%        0.479% (3.36 mV), data low macro       0.511% (3.57 mV), data low macro
``scu_dist``           1%        0.120%, a clock leaf buffer            0.120%, a clock buffer
bank and top, summed   3%        0.862%                                 0.891%
=====================  ========  =====================================  =====================================

The drop maps are ``runs/images/rf64_drop_vdd.png`` and ``rf64_drop_vss.png``
(and the compact top's, ``compact_drop_*.png``). They show the M1 nodes of the
top's rows, with each partition labelled by its figure, since the analysis
takes a partition as one node.

6 Spare Cells
=============

The following table gives the spare check on the final layouts
(``make own-checks-rf64``).

===============  ========  =====  ======  ======  =====================================
Level            Grid      Count  Spares  Share   Farthest cell
===============  ========  =====  ======  ======  =====================================
``scu_bank``     10 x 3    30     360     1.21%   19.1 um
``scu_dist``     B0's      27     324     1.18%   17.7 um
``spondee_scu``  lattice   29     348     3.71%   26.4 um, none beyond 30 um
===============  ========  =====  ======  ======  =====================================

The top's share is open, with the cause of the compact top: its 9,374 other
cells lie in strips that the partitions hold apart, the port buffers along
the west edge and at the four retire ports, the channel, and the logic north
and south of the distribution partition. A cover of the finished layout's
cells at the full 30 um needs 22 clusters, where 2% allows 15. The first top
took 27 clusters (3.34%); the share stands in ``signoff/pending``.

7 Sign-Off
==========

The sign-off command ran in full on each configuration with ``--record``:
the partitions side by side from 16:23 to 16:39 UTC, the first top from
16:40 to 17:02, and the derivative's top from 17:08 to 17:27. Their last
lines were:

::

   SIGNOFF PASS scu_bank_rf64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_dist_rf64: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spondee_scu_rf64: 31 passed; not applicable: antenna, rebuilt, record

The top's items that bear on the derivative read:

::

   PASS  ir           2 of 2 items passed, 336 s
           drop/VDD 0.38229 % (at most 2), 2.68 mV at u_bank0 (155.49, 222.933)
           drop/VSS 0.38029 % (at most 2), 2.66 mV at u_bank0 (155.49, 222.549)
   PASS  slack        setup/func/SS 0.11225 ns, ret_ready[3] to u_bank3/ret_ready
                      hold/func/FF 0.014718 ns, u_csr.bank_count[2][1][12] to u_ring_exit.wm_drained[7]/SI
   PASS  goals        die_area_um2 65536 (at most 66100)
   PASS  mutants      28 of 30 caught; control 20 of 20

A first run of the distribution partition stopped at ``frozen``: its table
named B0's DEF, of which the derivative's is a copy (``frozen.start is the
final layout itself``). The configuration now has no ``[frozen]`` table. The
top's ``faults`` check planted stepping B's stuck response bit and the bench
caught it.

The bank's mutants were 27 of 30 and 19 of 20 in control, the distribution
partition's 27 and 19, the top's 28 and 20. The bank's survivors 10, 20 and
27 are those of the released bank (``runs/2026-12-21-mutant-survivors.rst``).
Its control survivor 105 loads the data wrapper's read select in every cycle,
not only at reads. At the bank's ports it is not observable, since retire and
forward data are taken only in the cycle after a granted read, as with the
released bank's survivor on the read enable. The wrapper lockstep check
catches it, and its bad case ``wrapper_bad_select_every_cycle`` fails; a bench
test for it needs the locked bench to look at the read data between reads,
which it cannot take now.

``make own-checks-rf64`` passed. The scan shift simulation shifted every
chain end to end: four of 1,718, 1,718, 1,717 and 1,717 flops in a bank (the
read selects among them), 1,337, 1,337, 1,337 and 1,336 in the distribution
partition, and 33,984 in all at the top. The four-state simulation of the RTL
and the netlists had every control output known from core edge 8 of reset.
Flat timing passed in both modes at SS and FF: setup +68.0 ps at SS, hold
+7.6 ps at FF. The SLVT share is 0.20% (312 of 157,738, all in B0's
distribution partition), and the starting utilization 47.6% and 50.1%. The
placed floorplans passed, the top's 256 x 256 um with its longer side 0.0%
over the shorter, channels at 10.01 um and the M7 reservation at 18 stripes
over 33.8% of the width. ``make own-checks-rf64-bad`` failed each bad case on
its named item.

The standalone hand-off constraints of the derivative (12 rows of level,
mode and corner) agreed with the source constraints within 0.001 ps.

With the records written, the sign-off command ran again on the three
configurations with ``--release`` at commit acb24fa, the partitions side by
side from 17:37 to 17:57 UTC and the top from 17:57 to 18:19, while other runs
shared the machine:

::

   SIGNOFF PASS scu_bank_rf64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist_rf64: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu_rf64: 32 passed; not applicable: antenna, rebuilt

CI (``.ci/run``) passed on a fresh clone of commit efa2ec0 with an empty home
folder: 20 steps, none failed, among them the derivative's bench
(``function-scu_bank_rf64``), its wrapper checks, the netlist comparison, its
placed bank with the floorplan check, and ``--early`` on its placed bank.

8 Against the 900 MHz Revision and the Compact Derivative
=========================================================

The following tables set each level beside release 1.2's 900 MHz revision
and release 1.3's compact derivative, whose figures are those of
``runs/2026-12-22-compact-derivative.rst``. The derivative's come from its
sign-off runs and its build. Utilization counts cells, taps and macros
against the core at the floorplan, after legal placement and in the final
layout. Overflow is at legal placement, then the gcell edges of the final
global routes that go into the router's reserve. Arrival is the mean clock
arrival at the level's registers from the flow's clock report, and skew the
spread of arrivals at its port registers from the sign-off command. Power is
at TT on the workload, with 3 mW added for each macro. Cells are counted in
the final layout with the fill left out (``scripts/cell_census.py``): logic,
buffers and inverters, clock tree (cells that drive clock nets, clock gates
included), tap cells, and spare cells with their ties, then by threshold
(spares left out). The times are the stages' wall-clock seconds at four
threads, floorplan to finish, then the ECO round.

========================  ====================  ====================  ==========================
Bank partition            900 MHz revision      Compact               Split-memory
========================  ====================  ====================  ==========================
Outline                   175 x 58 um,          160 x 50.75 um,       193 x 57.5 um, 11,098 um2
                          10,150 um2            8,120 um2
Macros                    2 x 128 words         2 x 128 words         4 x 64 words
Utilization               48.1, 49.8, 53.0%     60.3, 63.3, 66.8%     47.6, 49.5, 52.6%
Overflow                  35; 21 into reserve   44; 76 into reserve   25; 26 into reserve
Wire length               239,309 um            210,534 um            244,570 um
Setup, SS, func           +38.2 ps, TNS 0       +63.7 ps, TNS 0       +61.6 ps, TNS 0
Hold, FF, func / shift    +11.6 / +11.6 ps      +9.95 / +9.95 ps      +11.8 / +11.8 ps
Arrival, SS / FF          199.5 / 114.9 ps      224.0 / 128.7 ps      236.2 / 136.2 ps
Skew, SS                  19.1 ps               16.2 ps               16.7 ps (FF 11.3 ps)
Worst SRAM path, SS       +47.7 ps (5)          +89.9 ps              +113.8 ps
Power                     20.11 mW              20.08 mW              21.51 mW gated, 36.21 mW
                                                                      with every macro clock
                                                                      running (estimate)
Drop, VDD / VSS           0.406 / 0.422%        0.399 / 0.447%        0.479 / 0.511%
Cells by kind             18,590 / 9,994 /      18,574 / 9,618 /      18,861 / 9,727 / 1,049 /
                          982 / 1,272 / 0       1,001 / 1,067 / 351   1,218 / 390
Cells by threshold        RVT 26,748,           RVT 26,130,           RVT 24,417, LVT 5,220,
                          LVT 2,818, SLVT 0     LVT 3,063, SLVT 0     SLVT 0
Stage times               1, 6, 1, 7, 10,       1, 9, 1, 12, 18,      2, 9, 1, 12, 18, 34, 9;
                          21, 5; 12             30, 5; 9              17
========================  ====================  ====================  ==========================

========================  ====================  ====================  ==========================
Distribution partition    900 MHz revision      Compact               Split-memory (B0's layout)
========================  ====================  ====================  ==========================
Outline                   45 x 166 um,          45 x 132.8 um,        45 x 166 um, 7,470 um2
                          7,470 um2             5,976 um2
Utilization               50.1, 52.5, 57.8%     62.6, 66.1, 72.2%     50.1, 52.5, 58.4%
Wire length               228,182 um            200,712 um            228,529 um
Setup, SS, func           +21.1 ps, TNS 0       +21.8 ps, TNS 0       +23.0 ps, TNS 0
Hold, FF, func / shift    +11.4 / +11.4 ps      +10.4 / +10.4 ps      +7.6 / +7.6 ps
Arrival, SS / FF          207.6 / 122.1 ps      193.1 / 113.0 ps      184.7 / 113.2 ps
Skew, SS                  8.1 ps                14.1 ps               8.1 ps
Power                     4.52 mW               4.39 mW               4.53 mW
Drop, VDD / VSS           0.120 / 0.120%        0.170 / 0.175%        0.120 / 0.120%
Cells by kind             16,996 / 10,120 /     17,025 / 9,747 /      16,996 / 10,127 / 405 /
                          405 / 1,526 / 0       433 / 1,218 / 351     1,526 / 351
Cells by threshold        RVT 23,269,           RVT 22,538,           RVT 23,229, LVT 3,987,
                          LVT 4,198, SLVT 54    LVT 4,628, SLVT 39    SLVT 312
Stage times               1, 5, 1, 6, 23,       1, 5, 1, 6, 24,       none: B0's layout, views
                          26, 5; 11             20, 4; 10             written anew
========================  ====================  ====================  ==========================

========================  ====================  ====================  ==========================
Top level                 900 MHz revision      Compact               Split-memory
========================  ====================  ====================  ==========================
Outline                   238 x 258 um,         223 x 229 um,         256 x 256 um, 65,536 um2
                          61,404 um2            51,067 um2
Utilization (1)           80.6, 80.7, 81.5%     77.9, 78.0, 78.5%     81.3, 81.4, 81.8%
Overflow                  0; 1 into reserve     0; 0 into reserve     0; 0 into reserve
Wire length               91,697 um             87,588 um             87,694 um
Setup, SS, func           +99.6 ps, TNS 0       +103.1 ps, TNS 0      +112.3 ps, TNS 0
Hold, FF, func / shift    +11.5 / +11.5 ps      +15.6 / +15.6 ps      +14.7 / +14.7 ps
Arrival, SS / FF (2)      371.3 / 217.9 ps      324.0 / 184.4 ps      329.5 / 188.9 ps
Spread of means (3)       33.4 / 24.6 ps        8.2 / 8.1 ps          16.7 / 12.4 ps
Skew, SS                  18.1 ps               13.9 ps               6.1 ps
Power (4)                 87.48 mW              86.88 mW              92.94 mW gated, 151.7 mW
                                                                      ungated (estimate)
Drop, VDD / VSS           1.742 / 1.818%        0.949 / 0.366%        0.382 / 0.380%
Cells by kind             4,281 / 7,510 / 85 /  4,316 / 5,024 / 77 /  4,242 / 5,048 / 84 /
                          5,507 / 0             4,724 / 312           5,347 / 377
Cells by threshold        RVT 9,044,            RVT 7,664,            RVT 7,088, LVT 2,286,
                          LVT 2,832, SLVT 0     LVT 1,753, SLVT 0     SLVT 0
Stage times               1, 8, 1, 4, 9, 9, 4;  1, 5, 0, 6, 7, 8, 2;  1, 7, 1, 7, 10, 10, 3;
                          6                     6                     6
========================  ====================  ====================  ==========================

(1) With the partitions counted whole. (2) At the top's own registers, from
the top's clock report of its last round (``eco_partition_clocks.rpt``). (3)
The largest difference between the mean arrivals at the registers of any two
of the top and its five partitions, at SS and FF, from the same report. (4)
The top with its partitions; ungated adds the bank's saving of section 3 four
times. (5) The figure of review finding S1, not measured in this build,
which holds no 900 MHz layout.

The derivative's bank is 9% larger than the released one for four macros of
28 um in place of two of 33.6 um, and it keeps the released 48% at the
floorplan. Its setup slack is 23 ps better than the released bank's at 900
MHz and its worst SRAM path 66 ps better, with the read selects taken from
flops and the gates' enables from registers. The macros hang behind their
gates, so the bank's tree reaches them about 33 ps after the mean register
arrival at SS. The top's spread of means (16.7 ps) is wider than the compact top's
(8.2 ps), from ``u_bank3``, whose registers arrive 7.4 ps before the top's
mean at SS.

The pictures of the final layouts are ``runs/images/rf64_scu_bank.png``,
``rf64_scu_dist.png`` (B0's layout) and ``rf64_spondee_scu.png``, made by
``make rf64-pictures``.

9 Open
======

- The top's spare share, 3.71% against 2% (section 6), in ``signoff/pending``
  as ``spares/spondee_scu_rf64_share``.
- Bank control survivor 105 needs a bench test that reads the data between
  reads, which the locked bench cannot take now (section 7).
- The SRAM figures, the macros' power and the drop rest on the kit's
  typical-only view, so they are estimates; the ungated power is an estimate
  from the gated run's activity.
- The compact top's grid stands as released, with its 0.949% / 0.366% drop.
- The shifted compact grid of section 5 was not routed or signed off.
