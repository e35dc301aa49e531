.. ===========================================================================
.. 2026-12-21-release-1.0.rst : release run of both revisions from a clean clone
.. ===========================================================================

==========================
Release 1.0 Run
==========================

Commit 6aa3b35 was cloned into an empty folder beside the locked limits, so
that the sign-off command's ``lock`` check compared them. The run started with
no build folder and with an empty home folder, at a pinned thread count:

::

   make signoff THREADS=4 SIGNOFF_JOBS=8
   make handoff check-handoff-sdc check-handoff-sdc-bad THREADS=4

``make signoff`` synthesized every level and took the partitions and the top
to GDS and views. It then ran the 900 MHz ECO rounds on the routed base
layouts. Next it ran the sign-off command with ``--release`` on the six
configurations, partitions first, and then ``make own-checks`` and ``make
own-checks-eco``. The second command gathered the hand-off files of both
revisions, wrote the standalone constraints and compared them with the source
constraints. It also ran the comparison once on its bad input.
``make signoff`` ran from 06:32 to 09:10 UTC, 158 minutes, and ended with exit
status 0. The hand-off command took the run to 190 minutes and also ended
with exit status 0. Other work shared the machine during the first 50 minutes.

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
   own-checks PASS
   own-checks PASS
   make signoff exit 0

The ``lock`` check passed at every level: none of the three locked files was
missing or changed, and each configuration includes its locked limits. The
``_900`` limits files carry the same goals as the locked ones, with the
900 MHz period and its setup uncertainty. No row stands in
``signoff/pending``. These runs were the first with the testbench of commit
6aa3b35 on the gate simulation of each partition, on coverage, on the power
workload and on the 900 MHz configurations, and each of those checks passed.

The following table gives the main figures of each configuration. Setup is
the worst slack at SS and hold the worst at FF, in every mode. IR is the worse
rail of the level's own grid, power is that of the workload run, and mutants
are caught out of 30 and out of 20 in the control draw.

================  =========  ========  ======  ========  ===========  ===  ========
Configuration     Setup      Hold      IR      Power     Cell area    DRC  Mutants
================  =========  ========  ======  ========  ===========  ===  ========
scu_bank          +59.0 ps   +11.6 ps  0.41%   19.7 mW   4,629 um2    0    27, 20
scu_dist          +15.3 ps   +11.4 ps  0.12%   4.4 mW    4,132 um2    0    27, 19
spondee_scu       +121.7 ps  +11.5 ps  1.78%   85.4 mW   1,323 um2    0    27, 20
scu_bank_900      +38.2 ps   +11.6 ps  0.42%   20.1 mW   4,629 um2    0    27, 20
scu_dist_900      +21.1 ps   +11.4 ps  0.12%   4.5 mW    4,132 um2    0    27, 19
spondee_scu_900   +99.6 ps   +11.5 ps  1.82%   87.5 mW   1,324 um2    0    27, 20
================  =========  ========  ======  ========  ===========  ===  ========

The timing, IR, power and area figures equal those of the recorded runs. The
mutant scores are those of the testbench of commit 6aa3b35, which catches one
more mutant at the distribution partition and at the top than the recorded
runs did (run record Testbench Rules for Queue Room and Lanes Not Accepted).
The top's worst slew is 311 ps in the base and 294 ps in the ECO revision,
against 320 ps (``u_dist/elem_bank_addr[29]`` at SS).

Goals
=====

The following table gives each goal of the limits and its measured figure at
each level, from the ``goals`` check of the release runs. The partitions have
only the outline goal, and the bench goals are the top's.

==========================  ========  ========  ===========  ===========================
Goal                        scu_bank  scu_dist  spondee_scu  Bound
==========================  ========  ========  ===========  ===========================
``die_area_um2``            10,150    7,470     61,404       at most 10,150, 7,470, 61,404
``bench_elem_per_cycle``                        4            at least 3.95
``bench_retire_per_cycle``                      4            at least 3.95
``bench_probe_per_cycle``                       4            at least 3.95
``bench_probe_latency``                         8            at most 11
==========================  ========  ========  ===========  ===========================

Each goal passed, with the same figure in both revisions.

The probe latency goal now names ``bench_probe_latency``, the figure that the
testbench prints as ``FIGURE probe_latency``. The testbench also printed the
largest delay of ``wm_drained`` behind a stopped ``wm_commit`` in each run. It
was 8 cycles at most at every level, against the bound of 32 that the
interface specification sets.

Own Checks
==========

Both own-check runs passed. The following table gives their figures, base
first and the ECO revision second.

=============================  =========================  =========================
Check                          870 MHz base               900 MHz ECO revision
=============================  =========================  =========================
Scan shift                     24 chains, 33,975 flops    24 chains, 33,975 flops
Four-state reset               10 outputs known, RTL      10 outputs known, RTL
                               and netlists               and netlists
Flat setup, func SS            +58.9 ps                   +34.2 ps
Flat hold, func FF             +11.3 ps                   +11.3 ps
Flat hold, shift FF            +11.3 ps                   +11.3 ps
SLVT share                     0.00%                      0.03% (54 of 157,661)
Utilization, bank and dist     48.1% and 50.1%            48.1% and 50.1%
Worst summed drop              2.190% (bank VSS)          2.240% (bank VSS)
=============================  =========================  =========================

Standalone Constraints
======================

``make check-handoff-sdc`` timed each level's final netlist and SPEF twice,
each time with one corner loaded: once with the source constraints and once
with the standalone constraints alone. It did so for each revision, mode and
corner (``build/handoff-sdc/compare.txt``). Every row passed within 0.001 ps,
on the worst setup and hold slack and on the slack through every port. The
figures use the flow's final SPEF, not the sign-off command's own extraction,
so they differ from the sign-off slacks.

::

   Level        Revision Mode   Corner  Setup src Setup alone    Diff   Hold src Hold alone    Diff   Ports  Result
   ------------ -------- ------ ------ ---------- ---------- ------- ---------- ---------- ------- -------  ------
   scu_bank     base     func   SS         42.439     42.439   0.000     29.397     29.397   0.000   0.000  PASS
   scu_bank     base     func   FF        183.336    183.336   0.000     12.195     12.195   0.000   0.000  PASS
   scu_bank     base     shift  SS       2336.815   2336.815   0.000     20.614     20.614   0.000   0.000  PASS
   scu_bank     base     shift  FF       2517.926   2517.926   0.000      6.887      6.887   0.000   0.000  PASS
   scu_dist     base     func   SS         14.032     14.032   0.000     27.940     27.940   0.000   0.000  PASS
   scu_dist     base     func   FF        139.751    139.751   0.000     12.504     12.504   0.000   0.000  PASS
   scu_dist     base     shift  SS       2407.480   2407.480   0.000     40.436     40.436   0.000   0.000  PASS
   scu_dist     base     shift  FF       2533.528   2533.528   0.000     16.694     16.694   0.000   0.000  PASS
   spondee_scu  base     func   SS        133.668    133.668   0.000     35.097     35.097   0.000   0.000  PASS
   spondee_scu  base     func   FF        340.281    340.281   0.000     11.813     11.813   0.000   0.000  PASS
   spondee_scu  base     shift  SS       5191.964   5191.964   0.000     40.237     40.237   0.000   0.001  PASS
   spondee_scu  base     shift  FF       5435.391   5435.390   0.000     14.480     14.480   0.000   0.000  PASS
   scu_bank     900      func   SS         21.576     21.576   0.000     29.097     29.097   0.000   0.000  PASS
   scu_bank     900      func   FF        172.954    172.954   0.000     12.187     12.187   0.000   0.000  PASS
   scu_bank     900      shift  SS       2336.743   2336.743   0.000     20.677     20.677   0.000   0.000  PASS
   scu_bank     900      shift  FF       2517.904   2517.904   0.000      6.930      6.930   0.000   0.000  PASS
   scu_dist     900      func   SS         19.232     19.232   0.000     27.929     27.929   0.000   0.000  PASS
   scu_dist     900      func   FF        135.556    135.556   0.000     12.504     12.504   0.000   0.000  PASS
   scu_dist     900      shift  SS       2422.983   2422.983   0.000     40.428     40.427   0.000   0.000  PASS
   scu_dist     900      shift  FF       2539.401   2539.401   0.000     16.702     16.702   0.000   0.000  PASS
   spondee_scu  900      func   SS         99.820     99.820   0.000     35.097     35.097   0.000   0.000  PASS
   spondee_scu  900      func   FF        321.981    321.981   0.000     11.813     11.813   0.000   0.000  PASS
   spondee_scu  900      shift  SS       5192.034   5192.034   0.000     40.237     40.237   0.000   0.001  PASS
   spondee_scu  900      shift  FF       5435.424   5435.424   0.000     14.480     14.480   0.000   0.001  PASS
   HANDOFF SDC PASS: 24 rows

``make check-handoff-sdc-bad`` moved the bank's ``ret_ready`` budget 5 ps
later in one standalone file, and the comparison failed on that port, as it
should.

Layouts
=======

Every final DEF and GDS of both revisions is bit for bit equal to those in the
main build folder, from which the recorded sign-off runs were made (SHA-256
compared). The top's clock reports of the tree, finish and ECO stages are also
equal, so the clock figures of the integration notes (section 2.1) stand for
this run. The following table gives the first digits of each file's hash.

================  ===================  ===================
Layout, MHz       DEF, SHA-256         GDS, SHA-256
================  ===================  ===================
scu_bank, 870     8094191d1cba...      f667340b0a29...
scu_dist, 870     ec6449910795...      b412d57e312b...
spondee_scu, 870  1d438afd0497...      31403b8cefa8...
scu_bank, 900     f65c23b7d0a1...      3c5046417c94...
scu_dist, 900     25aa2e66121b...      5969065ccd96...
spondee_scu, 900  9ed8346bbdd8...      00c40ddf4453...
================  ===================  ===================

Not in This Run
===============

CI (``.ci/run``) was run separately, on a fresh clone of commit 2817214 with
an empty home folder: 11 steps passed and none failed, in 22 minutes, on a
machine shared with this run. That commit differs from 6aa3b35 only in run
records. The Murphi models (``make model``) are outside both runs and were
not run again.
