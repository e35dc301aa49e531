.. ===========================================================================
.. 2026-12-21-grade-1000-scu_bank.rst : 1.0 GHz grade of the bank partition
.. ===========================================================================

============================================
1.0 GHz Grade of the Bank Partition
============================================

The routed 900 MHz layout of the bank partition (``build/eco/scu_bank/final``)
was timed at 1.0 GHz (1,000 ps, setup uncertainty 30 ps) with the grade's
constraints in ``constraints/1000``, which set the core period and read the
base files unchanged. One scripted round (``make grade-scu_bank``, flow of
commit 44fa3f3) then ran on that routed database and its SPEF, and the
sign-off command was run in full on the result with
``signoff/scu_bank_1000.toml``.

Before the round
================

``make grade-before`` times the 900 MHz layout with the flow's SPEF, one mode
and one corner in each session, and sorts every failing endpoint by the class
of its path (``flow/lib/timing_classes.tcl``). At SS in functional mode the
layout missed by 85.8 ps, with a TNS of -12,403.8 ps over 386 endpoints. Hold
met at both corners (+29.4 ps at SS, +12.2 ps at FF), and scan shift met
setup and hold. The following table gives the classes. No crossbar, top wire
or port path failed in the bank.

============================  =========  =========  ===========  ==========================================
Class                         Failing    WNS        TNS          Worst path
                              endpoints
============================  =========  =========  ===========  ==========================================
Allocator loop (``u_pick``,   151        -85.8 ps   -4,385.2 ps  ``u_alloc.alloc_index[2]`` to
``u_alloc``, pick clear)                                         ``u_alloc.alloc_index[4]``
Insertion snapshot            126        -84.1 ps   -4,043.2 ps  ``u_entries.entry_valid[109]`` to
(``u_entries``)                                                  ``u_entries.entry_snapshot[43]``
Insertion address compare     88         -83.1 ps   -3,466.9 ps  ``u_insert.input_addr[14]`` to
(``u_insert``)                                                   ``u_insert.insert_match[14]``
SRAM address and data         10         -76.2 ps   -348.9 ps    tag SRAM ``rdata_out[7]`` to data SRAM
                                                                 ``raddr_in[3]``
Probe match (``u_probe``)     11         -27.0 ps   -159.6 ps    ``u_probe.request_word[2]`` to
                                                                 ``u_probe.match_tail[93]``
============================  =========  =========  ===========  ==========================================

Every class is a path between registers or SRAM pins inside the partition,
and the worst misses 8.6% of the period. The 900 MHz layout has no SLVT cell
in the bank, and these paths are LVT and RVT gates with short wires. A
threshold swap gains more than that on a gate and keeps its footprint, pins
and wires, so the method is a scripted round on the routed database, as for
900 MHz. A new placement would have thrown away the routed, signed-off
layout for nothing that the classes show.

What the round changed
======================

The round is ``flow/lib/eco.tcl`` with the settings of
``flow/scu_bank/grade_1000.tcl``: a setup margin of 20 ps on its own
extraction, moves widened from threshold swaps to sizing and buffering, the
clock tree held, and no bound on changed instances. The threshold-swap step
reached the margin at once, so sizing and buffering did not run. Hold met
the routed margin in both modes, so no hold cell was added. The round's log
gives these lines.

::

   scu_bank eco start: func SS setup -85.8 ps (TNS -12403.8), hold 29.2 ps (TNS 0.0),
                       func FF setup 143.9 ps (TNS 0.0), hold 12.2 ps (TNS 0.0), ...
   scu_bank eco after vt_swap: func SS setup 20.1 ps
   scu_bank eco: 465 of 29568 instances changed (1.57%): 0 added, 0 removed,
                 465 resized (432 threshold swaps), 0 moved
   scu_bank eco: 1309 nets routed again
   scu_bank eco: 157 SLVT cells of 29566 (0.53%)
   scu_bank eco extracted: func SS setup 19.0 ps (TNS 0.0), hold 29.1 ps (TNS 0.0),
                           func FF setup 143.9 ps (TNS 0.0), hold 12.2 ps (TNS 0.0), ...

A comparison of the two DEFs' components, fill and taps left out, splits the
465 changes: 150 threshold swaps to SLVT, 281 from RVT to LVT, one from LVT
to RVT, and 33 new sizes, seven of them SLVT.

Figures before and after
========================

The following table compares the 900 MHz layout at 1.0 GHz with the grade.
The round's figures are the flow's, with SS and FF loaded in one session; the
class figures are those of ``make grade-before`` and ``make grade-after``, one
corner a session.

================================  ====================  ===================
Figure                            900 MHz layout        Grade
================================  ====================  ===================
Setup at SS, TNS (classes)        -85.8 ps, -12,403.8   +19.0 ps, 0
Failing endpoints at SS           386                   0
Hold at FF (classes)              +12.2 ps              +12.1 ps
Setup at SS (sign-off)            not run               +27.1 ps
Setup at FF (sign-off)            not run               +141.9 ps
Hold at SS (sign-off)             not run               +29.3 ps
Hold at FF (sign-off)             not run               +10.9 ps
SLVT cells                        0                     157 (0.53%)
Instances changed                 n/a                   465 (1.57%)
Power (sign-off, TT, workload)    20.11 mW at 900 MHz   21.67 mW
Static drop, VDD / VSS            0.406% / 0.422%       0.433% / 0.450%
================================  ====================  ===================

The 900 MHz column's power and drop come from that revision's recorded
sign-off run (``runs/signoff.csv`` and the release 1.0 record), at its own
clock.

Sign-off
========

The full run ended as follows.

::

   SIGNOFF PASS scu_bank_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
       setup/func/SS  0.027147 ns, u_drain.commit_watermark[3] to u_entries.entry_snapshot[122]
       hold/func/FF   0.010905 ns, u_alloc.alloc_index[0] to u_data_sram.u_macro/waddr_in[0]
   PASS  frozen       logic, pins, pin_order, outline: 0 changes
                      (cells_resized 465, cells_added 0, cells_moved 0)

``equiv`` and ``rtl`` proved the grade's netlist against the synthesized
netlist and the RTL with ``scan_en`` at 0, which is the proof of the round
against the frozen RTL. The bench caught 27 of 30 mutants (control 20 of
20), DRC found no violation outside the rules that stock blocks break, and
the run wrote its figures to ``runs/signoff.csv`` with ``--record``. A first
run of this configuration stopped on a configuration fault: its ``[frozen]``
start named the grade's own DEF, which the command refuses. The start is now
the 900 MHz DEF.

The project's own checks on the grade run on the three levels together and are
recorded with the top's grade (2026-12-21-grade-1000-spondee_scu.rst).
