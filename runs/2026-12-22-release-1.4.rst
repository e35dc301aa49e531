.. ===========================================================================
.. 2026-12-22-release-1.4.rst : release run of every revision and both derivatives from a clean clone
.. ===========================================================================

==========================
Release 1.4 Run
==========================

Commit efa2ec0 was cloned into an empty folder beside the locked limits, so
that the sign-off command's ``lock`` check compared them. The run started with
no build folder and with an empty home folder, at a pinned thread count:

::

   make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3
   make handoff check-handoff-sdc check-handoff-sdc-bad THREADS=4

``make signoff`` synthesized every level, built every layout of release 1.3
and the split-memory derivative (its bank from the derivative's synthesis,
B0's distribution partition, its top from its own synthesis), compared the
26 DEF and GDS files of release 1.2 and the six of release 1.3 with
``runs/release-1.2.sha256`` and ``runs/release-1.3.sha256``, compared the
released netlists with ``runs/released-netlists.sha256`` and the derivative's
distribution and top netlists with the released ones, ran the sign-off command
with ``--release`` on the nineteen configurations, three at a time with five
threads each and every partition before any top, and then ran the own checks
of the seven layouts. It ran from 17:58 to 20:34 UTC, 156 minutes, and ended
with exit status 0.

The run was started 1 h 49 min into its session, once the derivative had been
signed off in the main build, and landed within the session's first five
hours. The hand-off command was started at 20:21 UTC, when every
configuration's parasitics had been written, beside the last top's sign-off and
the own checks.

Verdicts
========

Every hash and netlist comparison passed:

::

   build/compact/eco/spondee_scu/final/spondee_scu.gds: OK
   b1/spondee_scu/synth/synth.v: OK
   scu_dist: the derivative's netlist equals the released one
   spondee_scu: the derivative's netlist equals stepping B's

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
   SIGNOFF PASS scu_bank_rf64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_dist_rf64: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spondee_scu_rf64: 32 passed; not applicable: antenna, rebuilt
   signoff-configs: 19 configurations passed
   own-checks PASS   (seven times: base, 900 MHz, 1.0 GHz, B0, B1, compact, split-memory)
   exit 0

The ``lock`` check passed in every configuration. ``signoff/pending`` holds
three rows, the spare shares of B0's top, the compact top and the
split-memory top, which ``--release`` accepts as listed items.

The following table gives the main figures of each configuration, read from
each run's ``report.json``. Setup is the worst slack at SS and hold the worst
at FF, in every mode. IR is the worse rail of the level's own grid, power is
that of the workload run at TT, DRC counts the judged markers, and mutants are
caught out of 30 and out of 20 in the control draw.

=====================  =========  ========  ======  ========  ===========  ===  ========
Configuration          Setup      Hold      IR      Power     Cell area    DRC  Mutants
=====================  =========  ========  ======  ========  ===========  ===  ========
scu_bank               +59.0 ps   +11.6 ps  0.41%   19.65 mW  4,629 um2    0    27, 20
scu_dist               +15.3 ps   +11.4 ps  0.12%   4.37 mW   4,132 um2    0    27, 19
spondee_scu            +121.7 ps  +11.5 ps  1.78%   85.42 mW  1,323 um2    0    27, 20
scu_bank_900           +38.2 ps   +11.6 ps  0.42%   20.11 mW  4,629 um2    0    27, 20
scu_dist_900           +21.1 ps   +11.4 ps  0.12%   4.52 mW   4,132 um2    0    27, 20
spondee_scu_900        +99.6 ps   +11.5 ps  1.82%   87.48 mW  1,324 um2    0    27, 20
scu_bank_1000          +27.1 ps   +10.9 ps  0.45%   21.67 mW  4,629 um2    0    27, 20
scu_dist_1000          +14.8 ps   +7.6 ps   0.13%   5.03 mW   4,133 um2    0    27, 19
spondee_scu_1000       +26.8 ps   +11.5 ps  1.96%   94.52 mW  1,325 um2    0    27, 20
scu_bank_b0            +27.3 ps   +10.8 ps  0.45%   21.67 mW  4,672 um2    0    27, 20
scu_dist_b0            +16.5 ps   +7.6 ps   0.13%   5.03 mW   4,175 um2    0    27, 19
spondee_scu_b0         +26.8 ps   +11.5 ps  1.96%   94.52 mW  1,389 um2    0    27, 20
spondee_scu_b1         +26.7 ps   +11.5 ps  1.96%   94.52 mW  1,389 um2    0    27, 20
scu_bank_compact       +63.6 ps   +10.0 ps  0.45%   20.08 mW  4,648 um2    0    27, 20
scu_dist_compact       +21.8 ps   +10.4 ps  0.17%   4.39 mW   4,131 um2    0    27, 19
spondee_scu_compact    +103.1 ps  +15.6 ps  0.95%   86.88 mW  1,102 um2    0    27, 20
scu_bank_rf64          +61.6 ps   +11.8 ps  0.51%   21.51 mW  4,698 um2    0    27, 19
scu_dist_rf64          +23.0 ps   +7.6 ps   0.12%   4.53 mW   4,175 um2    0    27, 19
spondee_scu_rf64       +112.3 ps  +14.7 ps  0.38%   92.94 mW  1,114 um2    0    28, 20
=====================  =========  ========  ======  ========  ===========  ===  ========

Setup, hold, power and cell area equal those of the recorded runs
(``runs/signoff.csv``) within their rounding; the compact bank's hold reads
+10.0 ps here for the +9.95 ps of release 1.3. The derivative's rows equal
the main build's ``--release`` runs at commit acb24fa, and its six DEF and GDS
files are bit for bit those of the main build (``runs/release-1.4.sha256``).
Every goal passed, among them the derivative's outlines of 11,098, 7,470 and
65,536 um2 (goals 11,100, 7,470 and 66,100 um2).

**Mutants.** The distribution partition's counts moved again with the
command's 20 s proof limit, which three runs side by side make tighter: 27 of
30 in every distribution configuration, and in control 20 at 900 MHz and 19 in
the base, the grade, B0, the compact and the split-memory derivative (release
1.3's run: 20 in the grade, B0 and the compact). The bank of the split-memory
derivative caught 27 and 19, its survivors those of its record
(``runs/2026-12-22-split-memory-derivative.rst`` section 7).

Own Checks
==========

The own checks of every layout passed. For the split-memory derivative the
scan shift simulation shifted 33,984 flops on 24 chains end to end, the
four-state simulation had every control output known from core edge 8 of
reset, flat timing passed in both modes at SS and FF (setup +68.0 ps at SS,
hold +7.6 ps at FF), the SLVT share was 0.20%, the summed drop at most 0.891%
(bank and top, VSS), the placed floorplans passed with the die 256 x 256 um,
the spare check passed with the top's share open at 3.71%, and the wrapper's
lockstep simulation and macro clock check in shift passed.

Standalone Constraints
======================

``make handoff check-handoff-sdc check-handoff-sdc-bad`` ran from 20:21 to
21:21 UTC and ended with exit status 0. It gathered the seven revisions in
``build/handoff``, the derivative in ``build/handoff/rf64`` with its views,
SPEF per corner, source and standalone constraints and its scripts. The
standalone constraints of all 76 rows of level, revision, mode and corner (64
of release 1.3 and the derivative's 12) agreed with their source constraints
within 0.001 ps, and both bad inputs failed as they should:

::

   HANDOFF SDC PASS: 76 rows
   scu_bank.base.func.SS: setup slack through port ret_ready differs by 5.000 ps
   scu_bank.base.shift.FF: 5829 register clock pins miss a clock edge with the source constraints

Open
====

- Spare shares at the top: B0's 4.14%, the compact top's 3.06% and the
  split-memory top's 3.71% against 2%, the three rows of ``signoff/pending``.
- Up to three mutants of each level's draw survive, as argued in
  ``runs/2026-12-21-mutant-survivors.rst``; the split-memory bank's control
  survivor 105 needs a bench test that the locked bench cannot take now.
- Every SRAM figure rests on the kit's typical-only view and is an estimate.
- The compact top's grid stands as released, with its traced 0.949% / 0.366%
  drop.
