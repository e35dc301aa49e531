.. ===========================================================================
.. 2026-12-21-release-1.1.rst : release run of the three revisions from a clean clone
.. ===========================================================================

==========================
Release 1.1 Run
==========================

Commit 8bf2105 was cloned into an empty folder beside the locked limits, so
that the sign-off command's ``lock`` check compared them. The run started with
no build folder and with an empty home folder, at a pinned thread count:

::

   make signoff THREADS=4 SIGNOFF_JOBS=8
   make handoff check-handoff-sdc check-handoff-sdc-bad THREADS=4

``make signoff`` synthesized every level and took the partitions and the top
to GDS and views. It then ran the 900 MHz ECO rounds on the routed base
layouts and the 1.0 GHz grade's rounds on the routed 900 MHz layouts. Next it
ran the sign-off command with ``--release`` on the nine configurations,
partitions first within each revision, and then ``make own-checks``,
``make own-checks-eco`` and ``make own-checks-1000``. The second command
gathered the hand-off files of the three revisions, wrote the standalone
constraints and compared them with the source constraints. It also ran the
comparison once on its bad input. ``make signoff`` ran from 14:50 to 17:22 UTC,
152 minutes, and ended with exit status 0. CI ran on a fresh clone of the
same commit during the first 15 minutes, and the hand-off command once more
beside the sign-off runs (section Standalone Constraints).

Verdicts
========

The sign-off command's last lines were:

::

   SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scu_bank_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu_900: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS scu_bank_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist_1000: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu_1000: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks PASS
   own-checks PASS
   own-checks PASS
   make signoff exit 0

The ``lock`` check passed at every level: none of the five locked files (the
three limits, the testbench and the reference model) was missing or changed,
and each base configuration includes its locked limits. No row stands in
``signoff/pending``, and the locked ``tb/pending`` leaves the project's lists
free. The grade's limits files differ from the locked ones only in the clock
periods and their setup uncertainties:

::

   signoff/scu_bank.limits.toml -> signoff/scu_bank_1000.limits.toml (scu_dist the same)
   -period_ns = 1.1494                  # 870 MHz
   -uncertainty_ns = [0.008, 0.0345]    # hold 8 ps, setup 3% of the period
   +period_ns = 1.0000                  # 1.0 GHz
   +uncertainty_ns = [0.008, 0.0300]    # hold 8 ps, setup 3% of the period

   signoff/spondee_scu.limits.toml -> signoff/spondee_scu_1000.limits.toml
   -period_ns = 1.1494                  # 870 MHz
   -uncertainty_ns = [0.008, 0.0345]    # hold 8 ps, setup 3% of the period
   +period_ns = 1.0000                  # 1.0 GHz
   +uncertainty_ns = [0.008, 0.0300]    # hold 8 ps, setup 3% of the period
    ...
   -period_ns = 2.2988                  # half the core clock
   -uncertainty_ns = [0.008, 0.069]
   +period_ns = 2.0000                  # half the core clock
   +uncertainty_ns = [0.008, 0.060]

The following table gives the main figures of each configuration. Setup is
the worst slack at SS and hold the worst at FF, in every mode. IR is the worse
rail of the level's own grid, power is that of the workload run at TT, and
mutants are caught out of 30 and out of 20 in the control draw.

================  =========  ========  ======  ========  ===========  ===  ========
Configuration     Setup      Hold      IR      Power     Cell area    DRC  Mutants
================  =========  ========  ======  ========  ===========  ===  ========
scu_bank          +59.0 ps   +11.6 ps  0.41%   19.65 mW  4,629 um2    0    27, 20
scu_dist          +15.3 ps   +11.4 ps  0.12%   4.37 mW   4,132 um2    0    27, 19
spondee_scu       +121.7 ps  +11.5 ps  1.78%   85.42 mW  1,323 um2    0    27, 20
scu_bank_900      +38.2 ps   +11.6 ps  0.42%   20.11 mW  4,629 um2    0    27, 20
scu_dist_900      +21.1 ps   +11.4 ps  0.12%   4.52 mW   4,132 um2    0    27, 19
spondee_scu_900   +99.6 ps   +11.5 ps  1.82%   87.48 mW  1,324 um2    0    27, 20
scu_bank_1000     +27.1 ps   +10.9 ps  0.45%   21.67 mW  4,629 um2    0    27, 20
scu_dist_1000     +14.8 ps   +7.6 ps   0.13%   5.03 mW   4,133 um2    0    27, 19
spondee_scu_1000  +26.8 ps   +11.5 ps  1.96%   94.52 mW  1,325 um2    0    27, 20
================  =========  ========  ======  ========  ===========  ===  ========

Every figure equals that of the recorded runs (``runs/signoff.csv``), and
the base and 900 MHz rows equal those of the release 1.0 run. Every goal
passed at each level and revision, with the same figures as in release 1.0:
the outlines at 10,150, 7,470 and 61,404 um2, 4 elements, 4 retires and 4
probes a cycle, and a probe latency of 8 cycles against at most 11. At 1.0
GHz the top's own drop is 1.96% against its 2% share, and the worst slew at
the top is 216.3 ps (``u_dist/elem_bank_addr[39]`` at SS) against 320 ps.

Own Checks
==========

The three own-check runs passed. The following table gives their figures.

=============================  ===================  ===================  ===================
Check                          870 MHz base         900 MHz ECO          1.0 GHz grade
=============================  ===================  ===================  ===================
Scan shift                     24 chains, 33,975    24 chains, 33,975    24 chains, 33,975
                               flops                flops                flops
Four-state reset               10 outputs known,    10 outputs known,    10 outputs known,
                               RTL and netlists     RTL and netlists     RTL and netlists
Flat setup, func SS            +58.9 ps             +34.2 ps             +22.2 ps
Flat hold, func FF             +11.3 ps             +11.3 ps             +7.6 ps
Flat hold, shift FF            +11.3 ps             +11.3 ps             +7.6 ps
SLVT share                     0.00%                0.03% (54 of         0.61% (956 of
                                                    157,661)             157,678)
Utilization, bank and dist     48.1% and 50.1%      48.1% and 50.1%      48.1% and 50.1%
Worst summed drop              2.190% (bank VSS)    2.240% (bank VSS)    2.409% (bank VSS)
=============================  ===================  ===================  ===================

Layouts
=======

Every final DEF and GDS of the three revisions is bit for bit equal to those
of the main build folder, from which the grade's recorded sign-off runs were
made, and those of the base and the 900 MHz revision are equal to the ones
of the release 1.0 run (SHA-256 compared). The following table gives the
first digits of each file's hash.

==================  ===================  ===================
Layout              DEF, SHA-256         GDS, SHA-256
==================  ===================  ===================
scu_bank, 870       8094191d1cba...      f667340b0a29...
scu_dist, 870       ec6449910795...      b412d57e312b...
spondee_scu, 870    1d438afd0497...      31403b8cefa8...
scu_bank, 900       f65c23b7d0a1...      3c5046417c94...
scu_dist, 900       25aa2e66121b...      5969065ccd96...
spondee_scu, 900    9ed8346bbdd8...      00c40ddf4453...
scu_bank, 1000      52ae6c8826ad...      3a953342ce24...
scu_dist, 1000      1a17225b44f1...      fbea0704072e...
spondee_scu, 1000   089a236069e1...      498ca94552e4...
==================  ===================  ===================

Standalone Constraints
======================

The hand-off command ran once more beside the sign-off runs, in the same
clone and build folder, as soon as the layouts were built (16:13 to 16:44
UTC, exit status 0), and again at the end of the run (17:22 to 17:35 UTC,
exit status 0, the same table). ``make
check-handoff-sdc`` timed each level's final netlist and SPEF twice, each
time with one corner loaded: once with the source constraints and once with
the standalone constraints alone, for each revision, mode and corner. All 36
rows passed. No difference exceeds 0.001 ps in the base and the 900 MHz
revision, nor 0.006 ps in the grade, and the table is byte for byte the one
of the main build. The rows of the grade:

::

   Level        Revision Mode   Corner  Setup src Setup alone    Diff   Hold src Hold alone    Diff   Ports  Result
   ------------ -------- ------ ------ ---------- ---------- ------- ---------- ---------- ------- -------  ------
   scu_bank     1000     func   SS         19.958     19.958   0.000     29.308     29.308   0.000   0.000  PASS
   scu_bank     1000     func   FF        143.826    143.826   0.000     12.136     12.136   0.000   0.000  PASS
   scu_bank     1000     shift  SS       2337.089   2337.089   0.000     20.241     20.241   0.000   0.000  PASS
   scu_bank     1000     shift  FF       2517.860   2517.860   0.000      6.800      6.800   0.000   0.000  PASS
   scu_dist     1000     func   SS         14.009     14.009   0.000     24.579     24.579   0.000   0.000  PASS
   scu_dist     1000     func   FF        112.492    112.492   0.000      7.835      7.835   0.000   0.000  PASS
   scu_dist     1000     shift  SS       2422.981   2422.981   0.000     32.022     32.022   0.000   0.000  PASS
   scu_dist     1000     shift  FF       2543.048   2543.048   0.000     16.879     16.879   0.000   0.000  PASS
   spondee_scu  1000     func   SS         20.482     20.482   0.000     35.097     35.097   0.000   0.000  PASS
   spondee_scu  1000     func   FF        270.896    270.896   0.000     11.813     11.813   0.000   0.000  PASS
   spondee_scu  1000     shift  SS       5191.832   5191.832   0.000     40.237     40.237   0.000   0.001  PASS
   spondee_scu  1000     shift  FF       5435.335   5435.335   0.000     14.480     14.480   0.000   0.006  PASS

``make check-handoff-sdc-bad`` moved the bank's ``ret_ready`` budget 5 ps
later in one standalone file of the base, and the comparison failed on that
port by 5.000 ps, as it should.

Findings Closed in This Release
===============================

The stage logs' timing figures now name what they time. The flow's own
constraints leave scan free, so the slack that they gave timed shift paths
at the core clock and read like a failing block (the bank's route stage
printed ``wns_ps -417.3`` beside a functional ``func_wns_ps`` of +42.5 ps).
Each stage now prints only the functional figures, ``func_wns_ps``,
``func_tns_ps`` and ``func_hold_ps``, and those of each corner. A first
version also printed scan shift figures from the shift constraints read in
the same session, but constraints read later keep the exceptions of those
read before, and the top's reset bounds then gave shift slacks of -3,350 ps to -4,005 ps
that sign-off, timing each mode alone, does not see. Shift is therefore left
to sign-off and to ``make grade-before``, which time one mode a session.

The top's slowest transitions are listed with their drivers and wire lengths
in the grade's top record. At 900 MHz the worst was 294.7 ps, 92% of the
limit, caused by long wires inside the distribution partition to its bank
address outputs. The grade holds those outputs to 250 ps at their pins, and
the worst at the top is 216.6 ps, 68% of the limit.

Not in This Run
===============

CI (``.ci/run``) was run separately, on a fresh clone of commit 8bf2105 with
an empty home folder: 11 steps passed and none failed, in 15 minutes. The
protocol models (``make model``) were not run again. The commits after
8bf2105 touch only run records, the README and one figure of the integration
notes (a summed drop, 2.310% for 2.311%).
