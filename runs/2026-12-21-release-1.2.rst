.. ===========================================================================
.. 2026-12-21-release-1.2.rst : release run of the three revisions and stepping B from a clean clone
.. ===========================================================================

==========================
Release 1.2 Run
==========================

Commit 3e9d43a was cloned into an empty folder beside the locked limits, so
that the sign-off command's ``lock`` check compared them. The run started with
no build folder and with an empty home folder, at a pinned thread count:

::

   make signoff THREADS=4 SIGNOFF_JOBS=8
   make handoff check-handoff-sdc check-handoff-sdc-bad THREADS=4

``make signoff`` synthesized every level and took the partitions and the top
to GDS and views. It ran the 900 MHz ECO rounds on the routed base layouts and
the 1.0 GHz grade's rounds on the routed 900 MHz layouts. It then placed the
spare clusters of B0 on the grade's layouts, synthesized stepping B's RTL and
made B1's metal-only change on B0's top. It compared the 870 MHz, 900 MHz and
1.0 GHz layouts with release 1.1's hashes (``runs/release-1.1.sha256``), ran
the sign-off command with ``--release`` on the thirteen configurations,
partitions first within each revision, and then ran the own checks of the five
layouts (``own-checks``, ``own-checks-eco``, ``own-checks-1000``,
``own-checks-b0`` and ``own-checks-b1``). ``make signoff`` ran from 22:32 to
01:06 UTC, 154 minutes, and ended with exit status 0. The second command
gathered the hand-off files of the five layouts, wrote the standalone
constraints, compared them with the source constraints, and ran the comparison
once on its bad input; it needs the sign-off runs' parasitics, so it ran after
the first command, from 01:14 to 01:46 UTC, and ended with exit status 0.

CI (``.ci/run``) ran on a second fresh clone of commit 3e9d43a, with an empty
home folder, during the first 11 minutes of the run: 12 steps passed and none
failed (22:34 to 22:45 UTC).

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
   own-checks PASS
   own-checks PASS
   own-checks PASS
   own-checks PASS
   own-checks PASS
   make signoff exit 0

The ``lock`` check passed in every configuration: none of the three locked
limits files was missing or changed, and each base configuration includes its
locked limits. The limits files are those of release 1.1: the B0 and B1
configurations include the grade's (``signoff/LEVEL_1000.limits.toml``), and
no limits file changed since commit 8bf2105. ``signoff/pending`` holds one
row, the top's spare share (section Open), which ``--release`` accepts as a
listed item. B1's ``faults`` check applied its planted fault
(``tests/faults/b1_slverr_stuck.patch``, the new response bit stuck at 0), and
the bench failed on it as it should:

::

   b1_slverr_stuck caught by bench:run/test=reset_core: BENCH FAIL test reset_core cycle 1680:
   stepping B: of 12 writes of PARAM across a core reset 12 were answered OKAY and 0 SLVERR; ...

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
scu_dist_900      +21.1 ps   +11.4 ps  0.12%   4.52 mW   4,132 um2    0    28, 19
spondee_scu_900   +99.6 ps   +11.5 ps  1.82%   87.48 mW  1,324 um2    0    27, 20
scu_bank_1000     +27.1 ps   +10.9 ps  0.45%   21.67 mW  4,629 um2    0    27, 20
scu_dist_1000     +14.8 ps   +7.6 ps   0.13%   5.03 mW   4,133 um2    0    28, 20
spondee_scu_1000  +26.8 ps   +11.5 ps  1.96%   94.52 mW  1,325 um2    0    27, 20
scu_bank_b0       +27.3 ps   +10.8 ps  0.45%   21.67 mW  4,672 um2    0    27, 20
scu_dist_b0       +16.5 ps   +7.6 ps   0.13%   5.03 mW   4,175 um2    0    28, 20
spondee_scu_b0    +26.8 ps   +11.5 ps  1.96%   94.52 mW  1,389 um2    0    27, 20
spondee_scu_b1    +26.7 ps   +11.5 ps  1.96%   94.52 mW  1,389 um2    0    27, 20
================  =========  ========  ======  ========  ===========  ===  ========

The setup, hold, power and cell area of each configuration equal those of the
recorded runs (``runs/signoff.csv``) within its rounding, and the rows of the
nine released configurations equal those of the release 1.1 run but for the
distribution partition's mutants. Every goal passed at each level and
revision: the outlines at 10,150, 7,470 and 61,404 um2, 4 elements, 4 retires
and 4 probes a cycle, and a probe latency of 8 cycles against at most 11.

**Mutants of the distribution partition.** The four distribution
configurations drew the same mutants on the same RTL and bench, yet caught 27
of 30 in the base and 28 of 30 at 900 MHz, 1.0 GHz and in B0, and 19 of 20 in
control in the base and at 900 MHz, 20 of 20 in the grade and B0. The
difference lies in two mutants of the same OR in the lane pop: mutant 5
(``head_target[14]`` stuck at 1) and the control draw's mutant 97 (the whole
``|head_target`` stuck at 1). The command tries to prove each surviving
mutant equal to the design, each proof under a CPU limit of 20 s. In the base
run both proofs stopped at that limit without a verdict, and the mutants
count as survivors. In the 900 MHz run the proof of mutant 5 ended with
``Networks are equivalent`` after 17.65 s while that of mutant 97 stopped at
the limit; in the grade's run mutant 97 was proved equal after 15.98 s. Each
mutant proved equal was replaced by another draw, which the bench caught
(mutants 30 and 110). Both mutants were already argued equivalent
(``runs/2026-12-21-mutant-survivors.rst``): slot 0 of the group buffer is busy
whenever a lane pops. The figures of each configuration are those of this run;
a rerun under another load can move either mutant between the two outcomes.

Own Checks
==========

The five own-check runs passed. The following table gives their figures.

=============================  ===============  ===============  ===============  ===============  ===============
Check                          870 MHz base     900 MHz ECO      1.0 GHz grade    B0               B1
=============================  ===============  ===============  ===============  ===============  ===============
Scan shift, flops on 24        33,975           33,975           33,975           33,975           33,976
chains
Spare flops on no chain        none placed      none placed      none placed      352              351
Four-state reset, 10 outputs   known from       known from       known from       known from       known from
                               edge 8           edge 8           edge 8           edge 8           edge 8
Flat setup, func SS            +58.9 ps         +34.2 ps         +22.2 ps         +22.3 ps         +22.3 ps
Flat hold, func FF             +11.3 ps         +11.3 ps         +7.6 ps          +7.6 ps          +7.6 ps
Flat hold, shift FF            +11.3 ps         +11.3 ps         +7.6 ps          +7.6 ps          +7.6 ps
SLVT share                     0.00%            0.03%            0.61%            0.60%            0.60%
Worst summed drop              2.190%           2.240%           2.409%           2.409%           2.409%
                               (bank VSS)       (bank VSS)       (bank VSS)       (bank VSS)       (bank VSS)
=============================  ===============  ===============  ===============  ===============  ===============

The floorplan utilization is 48.1% in the bank and 50.1% in the distribution
partition in each. The four-state check of B0 simulates the synthesis of
stepping A's RTL and that of B1 the synthesis of stepping B's
(``build/b1/spondee_scu/synth/synth.v``). The SLVT share of B0 and B1 counts
the spares among the cells (956 of 159,966).

The spare check of B0 gave these lines. The top's share is the one open row
(``OPEN``), which the check lists and does not count as a failure, since
``signoff/pending`` names it.

::

   PASS  scu_bank_reach        29566 cells, farthest 19.1 um (u_entries.g_field\[63\].tag\[10\]$_DFF_P_), 0 beyond 30 um
   PASS  scu_bank_share        324 spares and 27 ties, 1.10% of 29566 cells (limits 1% to 2%)
   PASS  scu_dist_reach        27528 cells, farthest 17.7 um (_19096_), 0 beyond 30 um
   PASS  scu_dist_share        324 spares and 27 ties, 1.18% of 27528 cells (limits 1% to 2%)
   PASS  spondee_scu_reach     11886 cells, farthest 26.6 um (load_slew17104), 0 beyond 30 um
   OPEN  spondee_scu_share     492 spares and 41 ties, 4.14% of 11886 cells (limits 1% to 2%)
   SPARES PASS

The scan shift simulation of B1 shifts chain 21 end to end with 290 flops
and reads it as not inverted, where B0's 289 flops invert. The new flop has
only an inverted output, like every scan flop of the kit, so it turns the
chain's polarity; a chip's scan patterns for chain 21 change with B1.

B1's Change in This Run
=======================

The B1 stage's log repeats the main build's figures: the same six spares
(``spare_38_flop0``, ``spare_38_nand20``, ``spare_38_inv1``,
``spare_38_inv0``, ``spare_38_ao220``, ``spare_35_oa220``), the chain link
``u_axi_slave.r_error`` to ``spare_38_flop0`` to ``u_axi_slave.ar_full``, 18
nets changed and 10 routed anew, the top's hold at FF from +11.8 ps to
+11.6 ps, and the AXI clock leaf ``clknet_leaf_3__02210_`` from 5 to 6 sinks,
its latest arrival at SS from 398.0 ps to 399.8 ps. The ``frozen`` check of
``spondee_scu_b1`` with ``--release`` gave:

::

   frozen base_layers  0 changes
   frozen pins         0 changes
   frozen pin_order    0 changes
   frozen outline      0 changes
   frozen layer/M6 .. layer/M9, layer/V5 .. layer/V8   0 changes each
   equiv  registers    1157 of 1157 registers' next states proved equal to the synthesised netlist
   rtl    registers    1157 of 1157 registers' next states proved equal to the RTL

So the change is confined to M1 to M5 and V1 to V4 with every cell in place,
and the layout is proved equal to a synthesis of stepping B's RTL and to that
RTL.

Layouts
=======

``make signoff`` checked the 18 DEF and GDS files of the 870 MHz, 900 MHz and
1.0 GHz layouts against ``runs/release-1.1.sha256`` (``OK`` for each), so
those nine layouts are bit for bit release 1.1's. The B0 and B1 files are bit
for bit equal to those of the main build folder, from which the stepping B
runs were recorded (SHA-256 compared). The following table gives the first
digits of each file's hash.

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
scu_bank, B0        9f03fd279384...      e05ed961a3d3...
scu_dist, B0        07c2d1913077...      6883b246a3f6...
spondee_scu, B0     0e5b76d7d287...      efe73f5e5674...
spondee_scu, B1     5cdd0c75c5ed...      b9b900173cda...
==================  ===================  ===================

Standalone Constraints
======================

``make handoff`` gathered the five layouts into ``build/handoff/base``,
``900``, ``1000``, ``b0`` and ``b1``, each with its source and standalone
constraints per mode and corner and the SPEF of each corner from the sign-off
runs. ``make check-handoff-sdc`` timed each level's final netlist and
sign-off's SPEF twice for each revision, mode and corner, once with the source
constraints and once with the standalone constraints alone, with the
corrected clock-gate views. All 52 rows passed, no difference exceeds
0.001 ps, every register clock pin took a clock edge, and the table is byte
for byte the one of the main build. Each row's hold at FF equals the sign-off
command's hold of that configuration (for example the bank's +11.637 ps in the
base, the distribution's +7.557 ps in the grade and +7.559 ps in B0, and the
top's +11.480 ps in B1). The rows of stepping B:

::

   Level        Revision Mode   Corner  Setup src Setup alone    Diff   Hold src Hold alone    Diff   Ports  Result
   ------------ -------- ------ ------ ---------- ---------- ------- ---------- ---------- ------- -------  ------
   scu_bank     b0       func   SS         27.287     27.287   0.000     29.018     29.018   0.000   0.000  PASS
   scu_bank     b0       func   FF        140.905    140.905   0.000     10.765     10.765   0.000   0.000  PASS
   scu_bank     b0       shift  SS       2331.613   2331.613   0.000     29.018     29.018   0.000   0.000  PASS
   scu_bank     b0       shift  FF       2512.427   2512.427   0.000     10.765     10.765   0.000   0.000  PASS
   scu_dist     b0       func   SS         16.526     16.526   0.000     24.031     24.031   0.000   0.000  PASS
   scu_dist     b0       func   FF        113.033    113.032   0.000      7.559      7.559   0.000   0.000  PASS
   scu_dist     b0       shift  SS       2423.857   2423.857   0.000     24.031     24.031   0.000   0.000  PASS
   scu_dist     b0       shift  FF       2540.702   2540.702   0.000      7.559      7.559   0.000   0.000  PASS
   spondee_scu  b0       func   SS         26.804     26.804   0.000     35.044     35.044   0.000   0.000  PASS
   spondee_scu  b0       func   FF        263.680    263.680   0.000     11.466     11.466   0.000   0.000  PASS
   spondee_scu  b0       shift  SS       5167.654   5167.654   0.000     35.044     35.044   0.000   0.001  PASS
   spondee_scu  b0       shift  FF       5416.228   5416.227   0.000     11.466     11.466   0.000   0.001  PASS
   spondee_scu  b1       func   SS         26.661     26.661   0.000     35.077     35.077   0.000   0.000  PASS
   spondee_scu  b1       func   FF        263.680    263.680   0.000     11.480     11.480   0.000   0.000  PASS
   spondee_scu  b1       shift  SS       5167.621   5167.621   0.000     35.077     35.077   0.000   0.001  PASS
   spondee_scu  b1       shift  FF       5416.221   5416.221   0.000     11.480     11.480   0.000   0.000  PASS

``make check-handoff-sdc-bad`` then ran the comparison on its two bad inputs,
and both failed as they should: the bank's ``ret_ready`` budget moved 5 ps
later in one standalone file of the base (``setup slack through port
ret_ready differs by 5.000 ps``), and the bank's base timed in scan shift with
the kit's clock-gate views (``5829 register clock pins miss a clock edge``).

Not in This Run
===============

The protocol models (``make model``) were not run again. The commits after
3e9d43a touch only run records, the README and the integration notes.
