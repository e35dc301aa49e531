.. ===========================================================================
.. 2026-12-22-release-1.3.rst : release run of every revision and the compact derivative from a clean clone
.. ===========================================================================

==========================
Release 1.3 Run
==========================

Commit 28b7dd3 was cloned into an empty folder beside the locked limits, so
that the sign-off command's ``lock`` check compared them. The run started with
no build folder and with an empty home folder, at a pinned thread count:

::

   make signoff THREADS=4 SIGNOFF_JOBS=8
   make handoff check-handoff-sdc check-handoff-sdc-bad THREADS=4

``make signoff`` synthesized every level, took the partitions and the top to
GDS and views, ran the 900 MHz ECO rounds, the 1.0 GHz grade's rounds, B0's
spare placement, stepping B's synthesis and B1's metal-only change, and built
the compact derivative (its own floorplans and layouts of the partitions from
release 1.2's synthesized netlists and of the top from stepping B's synthesis,
with spare clusters placed before the clock tree and one ECO round per level).
It compared the 26 DEF and GDS files of the five layouts of release 1.2 with
``runs/release-1.2.sha256``, ran the sign-off command with ``--release`` on the
sixteen configurations, partitions first within each revision, and then ran
the own checks of the six layouts (``own-checks``, ``own-checks-eco``,
``own-checks-1000``, ``own-checks-b0``, ``own-checks-b1`` and
``own-checks-compact``). ``make signoff`` ran from 09:17 to 12:40 UTC,
203 minutes, and ended with exit status 0.

CI (``.ci/run``) ran on a second fresh clone of commit 28b7dd3, with an empty
home folder, from 09:36 to 09:53 UTC, beside the release run: 14 steps passed
and none failed (``ci: 14 passed, 0 failed``).

The hand-off command (second line above) was started at 14:15 UTC, after
``make signoff``, since it reads the sign-off runs' parasitics; its result is
given under Standalone Constraints.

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
   SIGNOFF PASS scu_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS spondee_scu_b1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS scu_bank_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist_compact: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu_compact: 32 passed; not applicable: antenna, rebuilt
   own-checks PASS
   own-checks PASS
   own-checks PASS
   own-checks PASS
   own-checks PASS
   own-checks PASS
   make signoff exit 0

The ``lock`` check passed in every configuration: none of the locked files was
missing or changed, and each base and compact configuration includes its
locked limits. ``signoff/pending`` holds two rows, the spare shares of B0's top
and of the compact top (section Open), which ``--release`` accepts as listed
items. The bank's compact configuration has no ``frozen`` check, since its ECO
round changed nothing; the distribution's and the top's compact configurations
hold their ECO rounds against the layouts before them.

The following table gives the main figures of each configuration, read from
each run's ``report.json``. Setup is the worst slack at SS and hold the worst at
FF, in every mode. IR is the worse rail of the level's own grid, power is that
of the workload run at TT, and mutants are caught out of 30 and out of 20 in
the control draw.

=====================  =========  ========  ======  ========  ===========  ===  ========
Configuration          Setup      Hold      IR      Power     Cell area    DRC  Mutants
=====================  =========  ========  ======  ========  ===========  ===  ========
scu_bank               +59.0 ps   +11.6 ps  0.41%   19.65 mW  4,629 um2    0    27, 20
scu_dist               +15.3 ps   +11.4 ps  0.12%   4.37 mW   4,132 um2    0    27, 19
spondee_scu            +121.7 ps  +11.5 ps  1.78%   85.42 mW  1,323 um2    0    27, 20
scu_bank_900           +38.2 ps   +11.6 ps  0.42%   20.11 mW  4,629 um2    0    27, 20
scu_dist_900           +21.1 ps   +11.4 ps  0.12%   4.52 mW   4,132 um2    0    27, 19
spondee_scu_900        +99.6 ps   +11.5 ps  1.82%   87.48 mW  1,324 um2    0    27, 20
scu_bank_1000          +27.1 ps   +10.9 ps  0.45%   21.67 mW  4,629 um2    0    27, 20
scu_dist_1000          +14.8 ps   +7.6 ps   0.13%   5.03 mW   4,133 um2    0    27, 20
spondee_scu_1000       +26.8 ps   +11.5 ps  1.96%   94.52 mW  1,325 um2    0    27, 20
scu_bank_b0            +27.3 ps   +10.8 ps  0.45%   21.67 mW  4,672 um2    0    27, 20
scu_dist_b0            +16.5 ps   +7.6 ps   0.13%   5.03 mW   4,175 um2    0    28, 20
spondee_scu_b0         +26.8 ps   +11.5 ps  1.96%   94.52 mW  1,389 um2    0    27, 20
spondee_scu_b1         +26.7 ps   +11.5 ps  1.96%   94.52 mW  1,389 um2    0    27, 20
scu_bank_compact       +63.7 ps   +9.95 ps  0.45%   20.08 mW  4,648 um2    0    27, 20
scu_dist_compact       +21.8 ps   +10.4 ps  0.18%   4.39 mW   4,131 um2    0    27, 20
spondee_scu_compact    +103.1 ps  +15.6 ps  0.95%   86.88 mW  1,102 um2    0    27, 20
=====================  =========  ========  ======  ========  ===========  ===  ========

Setup, hold, power and cell area equal those of the recorded runs
(``runs/signoff.csv``) within their rounding, and the rows of the thirteen
configurations of release 1.2 equal those of its release run but for the
distribution partition's mutants. The compact rows equal the main build's
``--release`` runs of commit 1af1966. Every goal passed: the outlines at 10,150,
7,470 and 61,404 um2 and, in the derivative, 8,120, 5,976 and 51,067 um2
(goals 8,120, 5,976 and 51,100 um2); 4 elements, 4 retires and 4 probes a
cycle; a probe latency of 8 cycles against at most 11.

**Mutants of the distribution partition.** As in release 1.2, the count of the
distribution configurations moves between runs on the same RTL and bench: this
run caught 27 of 30 at 900 MHz and in the grade (28 in release 1.2's run) and
28 in B0, and 20 of 20 in control in the grade, B0 and the derivative. The cause
is the one recorded for release 1.2: the command's 20 s proof limit decides
whether survivors 5 and 97, both argued equivalent in
``runs/2026-12-21-mutant-survivors.rst``, count as survivors or are proved equal
and replaced by another draw. Every configuration met the 26 of 30 and 14 of 20
bars.

Own Checks
==========

The six own-check runs passed. Those of the five layouts of release 1.2 were
read for their verdicts only here; the figures of the derivative's
(``own-checks-compact``) were:

::

   SCAN SHIFT PASS: spondee_scu, 24 chains of 1717 x 16, 1337 1337 1337 1336, 290 289 289 289 flops, all 33976 scan flops
   FOUR-STATE PASS: netlists from build/b1/spondee_scu/synth/synth.v, 10 control outputs known through 127 core cycles
   PASS  setup  func  SS  WNS   0.0625 ns     PASS  hold   func  FF  WNS   0.0099 ns
   PASS  setup  shift SS  WNS   5.1341 ns     PASS  hold   shift FF  WNS   0.0099 ns
   PASS  slvt-share                 0.03% SLVT, 39 of 155461 cells across the block (limit 25%)
   PASS  utilization/scu_bank       60.3% at the floorplan against 60% within 1 point (4737 of 7850 um2)
   PASS  utilization/scu_dist       62.6% at the floorplan against 62% within 1 point (3615 of 5773 um2)
   PASS  ir-drop/scu_bank/VDD       1.348% = 0.399% inside + 0.949% at the top (limit 3%, shares 0.7% and 2.3%)
   PASS  scu_bank_compact_share     324 spares and 27 ties, 1.11% of 29193 other cells (limits 1% to 2%)
   PASS  scu_dist_compact_share     324 spares and 27 ties, 1.19% of 27205 other cells (limits 1% to 2%)
   PASS  spondee_scu_compact_reach  9417 cells, farthest 26.2 um (load_slew10778), 0 beyond 30 um
   OPEN  spondee_scu_compact_share  288 spares and 24 ties, 3.06% of 9417 other cells (limits 1% to 2%)
   FLOORPLAN CHECK PASS: spondee_scu top (channels up to 10.01 um, 16 M7 stripes over 34.4% of the width)

Flat timing of the derivative covered 155,474 cells with the five partition
copies in both modes at SS and FF. Its scan chains 20 to 23 are the top's own,
stitched by place; chain 20 reads true.

Layouts
=======

``make signoff`` checked the 26 DEF and GDS files of release 1.2's five layouts
against ``runs/release-1.2.sha256`` (``OK`` for each), so those layouts are bit
for bit release 1.2's. The six DEF and GDS files of the compact derivative are
bit for bit equal to those of an independent ``make compact THREADS=4`` from an
empty build folder in the main checkout at the same commit (SHA-256 compared);
their full hashes are in ``runs/release-1.3.sha256``, written from this run's
build folder:

=======================  ===================  ===================
Layout                   DEF, SHA-256         GDS, SHA-256
=======================  ===================  ===================
scu_bank, compact        6ff6e1084558...      8e269ebe102d...
scu_dist, compact        7d6020d4d72b...      6822a5d9cf87...
spondee_scu, compact     864368ae6d53...      301cdcf1330a...
=======================  ===================  ===================

Standalone Constraints
======================

The hand-off command ran from 14:15 to 14:58 UTC and ended with exit status 0.
``make handoff`` gathered the six layouts into ``build/handoff/base``, ``900``,
``1000``, ``b0``, ``b1`` and ``compact``. ``make check-handoff-sdc`` gave
``HANDOFF SDC PASS: 64 rows``: the 52 rows of release 1.2's layouts and the
derivative's 12, each within 1 ps of the source constraints. ``make
check-handoff-sdc-bad`` failed on both bad inputs as it should (``setup slack
through port ret_ready differs by 5.000 ps``; ``5829 register clock pins miss a
clock edge``). The rows' differences were not read one by one in this run.

Not in This Run
===============

The protocol models (``make model``) were not run again. The commits after
28b7dd3 touch only run records and the README.
