.. ===========================================================================
.. 2026-12-21-grade-1000-scu_dist.rst : 1.0 GHz grade of the distribution partition
.. ===========================================================================

==================================================
1.0 GHz Grade of the Distribution Partition
==================================================

The routed 900 MHz layout of the distribution partition
(``build/eco/scu_dist/final``) was timed at 1.0 GHz with the grade's
constraints in ``constraints/1000``. Two rounds ran on that routed database,
the second with one port budget re-split and the outputs' transition bound,
and the sign-off command was run in full on its result with
``signoff/scu_dist_1000.toml`` (flow of commit 44fa3f3).

Before the rounds
=================

At SS in functional mode the 900 MHz layout missed by 39.8 ps, with a TNS of
-1,034.7 ps over 76 endpoints (``make grade-before``, one mode and one corner
a session). Hold met at both corners (+28.1 ps at SS, +12.5 ps at FF), and
scan shift met setup and hold. The following table gives the classes. No
allocator, SRAM or top wire path lies in this partition.

============================  =========  =========  ===========  ==========================================
Class                         Failing    WNS        TNS          Worst path
                              endpoints
============================  =========  =========  ===========  ==========================================
Crossbar (``u_xbar``,         29         -39.8 ps   -768.6 ps    ``u_xbar.g_bank[3].u_queue.write_ptr[1]``
``u_credit``)                                                    to ``...g_entry[2].entry_reg[71]``
Probe steering                2          -25.1 ps   -39.6 ps     ``u_probe.g_input[1].addr_reg[11]`` to
(``u_probe``)                                                    ``u_probe.probe_bank_inflight[1]``
Ports                         41         -9.1 ps    -216.4 ps    ``elem_addr[127]`` to
                                                                 ``u_credit.oldest_seq[13]``
Lane slots (``u_lane``)       4          -4.7 ps    -10.1 ps     ``u_lane.slot_target[19]`` to
                                                                 ``u_lane.g_lane[1].first_reg[93]``
============================  =========  =========  ===========  ==========================================

The crossbar's worst paths run from a queue's write pointer through its
decode to the 126-bit entry registers, gate delay with short wires, and the
port paths have 300 ps inside the partition. As for the bank, the method is
a scripted round on the routed database.

First round
===========

The first round used the bank's settings (``flow/scu_dist/grade_1000.tcl``,
margin 20 ps, threshold swaps, then sizing, then buffering) with the
constraints as at 900 MHz. It ran by hand, with the round script as
committed in e3d7a24 and the grade's settings and constraints as committed
in 44fa3f3 less ``scu_dist_ports.sdc``, and its database was not kept. It
stopped short at -3.3 ps (TNS -4.7 ps) after extraction:

::

   scu_dist eco after vt_swap: func SS setup -9.5 ps
   scu_dist eco after vt_swap, sizeup: func SS setup -3.2 ps
   scu_dist eco after vt_swap, sizeup, buffer: func SS setup -3.2 ps

The two endpoints left were the enables of the lane clock gates:

::

   Startpoint: elem_valid[0] (input port clocked by core_clk)
   Endpoint: u_lane.g_lane[0].u_first_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
      225.0  225.0   clock network delay (propagated)
      700.0  925.0 ^ input external delay
     ...
                1020.1   data arrival time
       99.3 1099.3   clock network delay (propagated)
                              -3.3   slack (VIOLATED)

A lane's clock gate sits near the root of the tree and takes its enable at
99 ps, against the registers' mean of 225 ps from which the budget counts,
so the 300 ps inside the partition is 125 ps shorter for this path. The path
runs through SLVT gates after the swaps, the gate's own setup of 52 ps
stays, and the gate is part of the held clock tree. The top reaches the ``elem_valid`` pins of
``u_dist`` with 230 ps to 277 ps to spare at 1.0 GHz (top layout of 900 MHz
with its views). The budget of these four inputs was therefore re-split with
the top: 60% of the period outside in place of 70%
(``constraints/1000/scu_dist_ports.sdc``, and the matching
``[[timing.port]]`` entry of ``signoff/scu_dist_1000.toml``).

Output transitions
==================

The top's slowest transition at 900 MHz is 294.7 ps at SS, 92% of the
cells' 320 ps limit, at the first cell on ``u_dist/elem_bank_addr[29]`` (the
top's ten worst are listed in the top's record of the grade). The top's
wire there is 2.9 um long, so the slow edge comes from inside the partition.
A query of the partition's layouts at SS gave these port nets:

=======================  ========================================  ========================================
Port                     900 MHz layout                            Grade
=======================  ========================================  ========================================
``elem_bank_addr[29]``   BUFx3 LVT, 148.8 um of wire, 301.7 ps     BUFx4f RVT, 82.6 um, 135.4 ps
``elem_bank_addr[31]``   BUFx3 LVT, 157.4 um, 281.8 ps             BUFx6f RVT, 81.2 um, 81.9 ps
``elem_bank_addr[37]``   BUFx3 LVT, 134.2 um, 274.1 ps             BUFx4f RVT, 98.0 um, 174.2 ps
``elem_bank_addr[39]``   BUFx3 LVT, 122.8 um, 234.7 ps             BUFx3 SLVT, 122.8 um, 224.8 ps
``probe_bank_addr[30]``  BUFx2 LVT, 104.2 um, 235.0 ps             BUFx6f RVT, 85.9 um, 123.3 ps
=======================  ========================================  ========================================

The drivers stand about 40 um from the south of the partition, and the
ports on its east edge about 120 um to the north. The grade's constraints
hold every output to a 250 ps transition at its pin, and the round's limit
repair then put a buffer halfway along each long net. The top's slowest
transition fell to 216.6 ps, 68% of the limit.

Second round
============

With the re-split budget and the transition bound, the round's log gives
these lines.

::

   scu_dist eco start: func SS setup -39.8 ps (TNS -1012.8), hold 28.7 ps (TNS 0.0),
                       func FF setup 95.7 ps (TNS 0.0), hold 12.5 ps (TNS 0.0), ...
   scu_dist eco after vt_swap: func SS setup 9.5 ps
   scu_dist eco after vt_swap, sizeup: func SS setup 12.1 ps
   scu_dist eco after vt_swap, sizeup, buffer: func SS setup 12.1 ps
   scu_dist eco after repair: func SS setup 10.8 ps (TNS 0.0), hold 24.5 ps (TNS 0.0),
                              func FF setup 112.0 ps (TNS 0.0), hold 7.8 ps (TNS 0.0), ...
   scu_dist eco: 319 of 27521 instances changed (1.16%): 7 added, 0 removed,
                 312 resized (300 threshold swaps), 4 moved
   scu_dist eco: 892 nets routed again
   scu_dist eco: 312 SLVT cells of 27528 (1.13%)
   scu_dist eco extracted: func SS setup 9.6 ps (TNS 0.0), hold 24.6 ps (TNS 0.0),
                           func FF setup 111.9 ps (TNS 0.0), hold 7.9 ps (TNS 0.0), ...

The seven added cells are the transition buffers. The round stays 10 ps
under its own margin of 20 ps: the sizing and buffering steps found nothing
more on the crossbar's decode. The sign-off figure below is 14.8 ps, and the
flat timing of the grade (top's record) gives the partition's paths inside
the hierarchy.

Figures before and after
========================

================================  ====================  ===================
Figure                            900 MHz layout        Grade
================================  ====================  ===================
Setup at SS, TNS (classes)        -39.8 ps, -1,034.7    +8.7 ps, 0
Failing endpoints at SS           76                    0
Hold at FF (classes)              +12.5 ps              +7.9 ps
Setup at SS (sign-off)            not run               +14.8 ps
Setup at FF (sign-off)            not run               +113.1 ps
Hold at SS (sign-off)             not run               +23.3 ps
Hold at FF (sign-off)             not run               +7.6 ps
SLVT cells                        54 (0.20%)            312 (1.13%)
Instances changed                 n/a                   319 (1.16%)
Power (sign-off, TT, workload)    4.52 mW at 900 MHz    5.03 mW
Static drop, VDD / VSS            0.120% / 0.120%       0.133% / 0.133%
================================  ====================  ===================

Sign-off
========

::

   SIGNOFF PASS scu_dist_1000: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  slack        30 of 30 items passed
       setup/func/SS  0.014768 ns, elem_addr[46] to u_credit.oldest_seq[0]
       hold/func/FF   0.007557 ns, u_xbar.g_bank[1].u_queue.bank_reg[110] to
                      u_xbar.g_bank[3].u_queue.g_entry[2].entry_reg[111]/SI
   PASS  frozen       logic, pins, pin_order, outline: 0 changes
                      (cells_added 7, cells_resized 312, cells_moved 4, nets_rerouted 433)

``equiv`` and ``rtl`` proved the grade's netlist against the synthesized
netlist and the RTL with ``scan_en`` at 0. The bench caught 27 of 30 mutants
(control 19 of 20), DRC found no violation outside the rules that stock
blocks break, and the run wrote its figures to ``runs/signoff.csv``.

Hold at FF is 7.6 ps, from a scan input of the crossbar queues, and the
round's hold margin of 6 ps left it there. The top's flat timing adds the
partition's hold inside the hierarchy, and its figure is in the top's
record.
