.. ===========================================================================
.. 2026-12-21-grade-1000-spondee_scu.rst : 1.0 GHz grade of the top level
.. ===========================================================================

====================================
1.0 GHz Grade of the Top Level
====================================

The routed 900 MHz top layout (``build/eco/spondee_scu/final``) was timed at
1.0 GHz with the grade's constraints in ``constraints/1000``. One scripted
round (``make grade-spondee_scu``, flow of commit 44fa3f3) then ran on it with
the partitions' views of the grade, and the sign-off command was run in full
with ``signoff/spondee_scu_1000.toml``. The project's own checks of the grade
(``make own-checks-1000``) closed the run. The partitions' rounds are in the
records ``2026-12-21-grade-1000-scu_bank.rst`` and
``2026-12-21-grade-1000-scu_dist.rst``.

Before the round
================

With the 900 MHz views of the partitions, the top missed by 7.4 ps at SS in
functional mode, at two endpoints (``make grade-before``, one mode and one
corner a session). Hold met at both corners (+35.1 ps at SS, +11.8 ps at FF),
and scan shift met setup and hold. The following table gives the classes.
No path between the partitions (top wires) and no port path failed. The
elements' inputs into ``u_dist`` had 230 ps to 277 ps to spare, which allowed
the re-split of the distribution partition's lane valid budget.

============================  =========  =========  ===========  ==========================================
Class                         Failing    WNS        TNS          Worst path
                              endpoints
============================  =========  =========  ===========  ==========================================
Counters (``u_csr``)          2          -7.4 ps    -12.9 ps     ``u_csr.bank_count[2][0][1]`` to
                                                                 ``u_csr.bank_count[2][0][31]``
============================  =========  =========  ===========  ==========================================

The two paths are the carry chains of 32-bit event counters, gate delay in
the top's own logic. The method is a scripted round on the routed database.

What the round changed
======================

The round is ``flow/lib/top_eco.tcl`` with the settings of
``flow/spondee_scu/grade_1000.tcl``, with the clock tree held. The
threshold-swap step reached the 20 ps margin at once. Hold repair then
padded ten endpoints that met hold by less than its margin for coupling
and variation, nine in functional mode and one in shift. The round's log
gives these lines.

::

   spondee_scu eco start: SS setup -7.4 ps (TNS -12.9), hold 35.1 ps (TNS 0.0),
                          FF setup 268.0 ps (TNS 0.0), hold 11.8 ps (TNS 0.0), shift hold FF 11.8 ps
   spondee_scu eco after vt_swap: SS setup 20.4 ps (TNS 0.0), hold 34.7 ps (TNS 0.0), ...
   spondee_scu eco: 35 of 11876 instances changed (0.29%): 10 added, 0 removed,
                    25 resized (23 threshold swaps), 0 moved
   spondee_scu eco: 26 nets routed again
   spondee_scu eco extracted: SS setup 20.3 ps (TNS 0.0), hold 35.1 ps (TNS 0.0),
                              FF setup 268.0 ps (TNS 0.0), hold 11.8 ps (TNS 0.0), shift hold FF 11.8 ps
   spondee_scu eco: 16 SLVT cells of 11886 (0.13%)

The clock tree is the released one. The partitions' clock pins are reached
as at 900 MHz, and the grade's views move the late end of their trees by
0.2 ps at most, so the registers of every partition lie within 19.7 ps of
the top's mean at SS, as before (``doc/integration.rst`` section 2.1).

Transitions at the top
======================

``make grade-slews`` lists the ten slowest transitions of the top at SS, with
the driver and the top's wire length of each net
(``flow/lib/top_slews.tcl``). On the 900 MHz layout every one of them lies at
the first cell after an output of the distribution partition, on a top wire
of under 3.1 um:

=========  ====================  =================================  ========  =====  =======
Net        Slowest pin           Driver                             Slew      Limit  Wire
=========  ====================  =================================  ========  =====  =======
_01922_    ``wire23487/A``       ``u_dist/elem_bank_addr[29]``      294.7 ps  92%    2.9 um
_01924_    ``wire23489/A``       ``u_dist/elem_bank_addr[31]``      270.8 ps  85%    3.1 um
_01930_    ``wire23495/A``       ``u_dist/elem_bank_addr[37]``      256.0 ps  80%    1.9 um
_01931_    ``wire23496/A``       ``u_dist/elem_bank_addr[38]``      241.2 ps  75%    1.5 um
_01921_    ``wire23486/A``       ``u_dist/elem_bank_addr[28]``      235.6 ps  74%    1.7 um
_01932_    ``wire23497/A``       ``u_dist/elem_bank_addr[39]``      225.4 ps  70%    1.7 um
_01928_    ``wire23493/A``       ``u_dist/elem_bank_addr[35]``      221.4 ps  69%    1.5 um
_01927_    ``wire23492/A``       ``u_dist/elem_bank_addr[34]``      221.2 ps  69%    2.0 um
_01925_    ``wire23490/A``       ``u_dist/elem_bank_addr[32]``      220.7 ps  69%    2.9 um
_01731_    ``wire23643/A``       ``u_dist/probe_bank_addr[30]``     219.6 ps  69%    2.3 um
=========  ====================  =================================  ========  =====  =======

The cause lies inside the partition, where these ports are driven over 100
um to 157 um of wire. Its grade holds every output to 250 ps at the pin, and
its round buffered the long nets (record of the distribution partition). On
the grade's layout the ten slowest are:

=========  ====================  =================================  ========  =====  =======
Net        Slowest pin           Driver                             Slew      Limit  Wire
=========  ====================  =================================  ========  =====  =======
_01932_    ``wire23497/A``       ``u_dist/elem_bank_addr[39]``      216.6 ps  68%    1.7 um
_01928_    ``wire23493/A``       ``u_dist/elem_bank_addr[35]``      212.9 ps  67%    1.5 um
_01927_    ``wire23492/A``       ``u_dist/elem_bank_addr[34]``      208.8 ps  65%    2.0 um
_01925_    ``wire23490/A``       ``u_dist/elem_bank_addr[32]``      208.7 ps  65%    2.9 um
_01673_    ``wire23583/A``       ``u_dist/elem_bank_data[228]``     206.1 ps  64%    1.2 um
_01729_    ``wire23641/A``       ``u_dist/probe_bank_addr[28]``     205.7 ps  64%    2.5 um
_01733_    ``wire23645/A``       ``u_dist/probe_bank_addr[32]``     205.1 ps  64%    2.8 um
_01730_    ``wire23642/A``       ``u_dist/probe_bank_addr[29]``     204.5 ps  64%    1.7 um
_01726_    ``wire23639/A``       ``u_dist/probe_bank_addr[25]``     198.7 ps  62%    1.5 um
_01732_    ``wire23644/A``       ``u_dist/probe_bank_addr[31]``     197.6 ps  62%    1.4 um
=========  ====================  =================================  ========  =====  =======

None is above 90% of the limit. The sign-off command's ``electrical`` check
agrees: worst slew 216.3 ps at SS, at ``u_dist/elem_bank_addr[39]``.

Figures before and after
========================

================================  ====================  ===================
Figure                            900 MHz layout        Grade
================================  ====================  ===================
Setup at SS, TNS (classes)        -7.4 ps, -12.9        +20.3 ps, 0
Failing endpoints at SS           2                     0
Hold at FF (classes)              +11.8 ps              +11.8 ps
Setup at SS (sign-off)            not run               +26.8 ps
Setup at FF (sign-off)            not run               +263.0 ps
Hold at SS (sign-off)             not run               +35.0 ps
Hold at FF (sign-off)             not run               +11.5 ps
Worst slew at SS                  294.7 ps              216.6 ps
SLVT cells                        0                     16 (0.13%)
Instances changed                 n/a                   35 (0.29%)
Power (sign-off, TT, workload)    87.48 mW at 900 MHz   94.52 mW
Static drop, VDD / VSS            1.742% / 1.818%       1.877% / 1.959%
================================  ====================  ===================

The top's drop comes within 0.041 points of its 2% share, on VSS at
``u_bank0``, because every partition draws more current at 1.0 GHz. The
partitions' power in the top's run is that of their own runs (21.67 mW for a
bank and 5.03 mW for the distribution partition).

Power of each level, from the recorded sign-off runs (TT, the testbench's
workload, 3 mW added to each SRAM):

=================  ==========  ==========  ==========
Level              870 MHz     900 MHz     1.0 GHz
=================  ==========  ==========  ==========
``scu_bank``       19.65 mW    20.11 mW    21.67 mW
``scu_dist``       4.37 mW     4.52 mW     5.03 mW
``spondee_scu``    85.42 mW    87.48 mW    94.52 mW
=================  ==========  ==========  ==========

Sign-off
========

::

   SIGNOFF PASS spondee_scu_1000: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  slack        setup/func/SS 0.026804 ns, u_csr.forwards_event[3] to u_csr.bank_count[3][4][31]
                      hold/func/FF  0.011466 ns, u_axi_slave.ar_addr[6] to u_axi_slave.aw_addr[11]/SI
   PASS  frozen       logic, pins, pin_order, outline: 0 changes
                      (cells_added 10, cells_resized 25, cells_moved 0, nets_rerouted 55)
   PASS  ir           drop/VSS 1.959% (at most 2), 13.7 mV at u_bank0

The bench caught 27 of 30 mutants (control 20 of 20), the outline goal and
the throughput and probe latency goals held (4 elements, 4 retires and 4
probes a cycle, latency 8), and the run wrote its figures to
``runs/signoff.csv``. The ``min_period`` item of ``u_bank0/clk`` at SS passed
with 19.0 ps, the bank view's minimum period against the 1,000 ps clock.

Own checks
==========

``make own-checks-1000`` ran on the grade's netlists and the three sign-off
runs and ended ``own-checks PASS``:

::

   SCAN SHIFT PASS: spondee_scu, 24 chains ..., all 33975 scan flops
   FOUR-STATE PASS: rtl, 10 control outputs known through 127 core cycles
   PASS  setup  func  SS  WNS   0.0222 ns   PASS  hold   func  FF  WNS   0.0076 ns
   PASS  setup  shift SS  WNS   5.1808 ns   PASS  hold   shift FF  WNS   0.0076 ns
   PASS  slvt-share  0.61% SLVT, 956 of 157678 cells across the block (limit 25%)
   PASS  ir-drop/scu_bank/VSS  2.409% = 0.450% inside + 1.959% at the top (limit 3%)
   TARGETS PASS

Flat timing across the hierarchy gives +22.2 ps of setup at SS and +7.6 ps of
hold at FF in both modes. The hold figure is the distribution partition's
own (+7.6 ps), which the hierarchy leaves unchanged.

The grade's layout picture, made as the base's (``flow/lib/top_picture.tcl``),
is ``runs/images/spondee_scu_1000.png``. It shows the floorplan of the
released picture; the grade changed cells in place and rerouted 26 nets in
the channel.
