.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

====
Runs
====

Each run that decided something is listed in the following table, newest
last. Setup is the worst functional-mode slack at SS, hold the worst at FF.
Placement figures are the flow's own estimates with ideal clocks; routed
figures come from the sign-off command on extracted parasitics. Overflow
counts global-route edges over capacity, DRC the deck's markers in rules that
stock blocks keep clean, and area the standard-cell area.

===========================  =========  ===========  ===========  ==========  =========  ========  =======  ============  ==========================================
Run                          Commit     Level        Stage        Setup       TNS        Hold      Overfl.  DRC / area    Record
===========================  =========  ===========  ===========  ==========  =========  ========  =======  ============  ==========================================
trial synthesis              78864aa    scu_bank     synthesis    +4 ps est.  0          n/a       n/a      4,174 um2     2026-12-20-trial-synthesis.rst
trial synthesis              890980a    scu_dist     synthesis    0 ps est.   0          n/a       n/a      3,184 um2     2026-12-20-trial-synthesis.rst
trial synthesis              e89dea2    spondee_scu  synthesis    +5 ps est.  0          n/a       n/a      702 um2       2026-12-20-trial-synthesis.rst
planned outlines             6440505    scu_bank     placement    +58 ps      0          n/a       112      4,124 um2     2026-12-20-partition-outline.rst
planned outlines             6440505    scu_dist     placement    +20 ps      0          n/a       28       3,556 um2     2026-12-20-partition-outline.rst
outlines from area           b27db89    scu_bank     placement    +36 ps      0          n/a       29       4,352 um2     2026-12-20-partition-outline.rst
outlines from area           b27db89    scu_dist     placement    +21 ps      0          n/a       19       3,714 um2     2026-12-20-partition-outline.rst
AXI readies gated            3bf2661    spondee_scu  placement    -331 ps     -953 ps    n/a       0        904 um2       2026-12-20-axi-ready-reset.rst
registers reset on AXI edge  acf88b6    spondee_scu  placement    +117 ps     0          n/a       0        922 um2       2026-12-20-axi-ready-reset.rst
first full pass              d027d77    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-20-first-full-pass.rst
first full pass              d027d77    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-20-first-full-pass.rst
first full pass              5588f61    spondee_scu  sign-off     +83.2 ps    0          +8.4 ps   0        0 / 1,266     2026-12-20-first-full-pass.rst
base sign-off                9054ad3    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-20-base-signoff.rst
base sign-off                9054ad3    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-20-base-signoff.rst
base sign-off                0c358c1    spondee_scu  sign-off     +126.5 ps   0          +8.7 ps   0        0 / 1,266     2026-12-20-base-signoff.rst
top slew fixed               dc9ed5e    spondee_scu  sign-off     +130.2 ps   0          +7.4 ps   0        0 / 1,265     2026-12-20-base-signoff.rst
mutants caught               9054ad3    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-base-signoff-pass.rst
mutants caught               9054ad3    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-base-signoff-pass.rst
port hold offset             b471d6c    spondee_scu  sign-off     +121.7 ps   0          +11.5 ps  0        0 / 1,323     2026-12-21-base-signoff-pass.rst
base at 900 MHz              2162410    scu_bank     slack only   +21.7 ps    0          +11.6 ps  n/a      n/a           2026-12-21-eco-scu_bank.rst
base at 900 MHz              2162410    scu_dist     slack only   +5.0 ps     0          +11.4 ps  n/a      n/a           2026-12-21-eco-scu_dist.rst
900 MHz ECO                  7ab8c25    scu_bank     sign-off     +38.2 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-eco-scu_bank.rst
900 MHz ECO                  7ab8c25    scu_dist     sign-off     +21.1 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-eco-scu_dist.rst
900 MHz ECO                  201b18f    spondee_scu  sign-off     +99.6 ps    0          +11.5 ps  0        0 / 1,324     2026-12-21-eco-spondee_scu.rst
clean rebuild, 870 MHz       f9e0f75    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-clean-rebuild.rst
clean rebuild, 870 MHz       f9e0f75    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-clean-rebuild.rst
clean rebuild, 870 MHz       f9e0f75    spondee_scu  sign-off     +121.7 ps   0          +11.5 ps  0        0 / 1,323     2026-12-21-clean-rebuild.rst
clean rebuild, 900 MHz       f9e0f75    scu_bank     sign-off     +38.2 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-clean-rebuild.rst
clean rebuild, 900 MHz       f9e0f75    scu_dist     sign-off     +21.1 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-clean-rebuild.rst
clean rebuild, 900 MHz       f9e0f75    spondee_scu  sign-off     +99.6 ps    0          +11.5 ps  0        0 / 1,324     2026-12-21-clean-rebuild.rst
testbench rules              f0ec843    scu_bank     mutants      n/a         n/a        n/a       n/a      n/a           2026-12-21-testbench-rules.rst
testbench rules              f0ec843    scu_dist     mutants      n/a         n/a        n/a       n/a      n/a           2026-12-21-testbench-rules.rst
testbench rules              f0ec843    spondee_scu  mutants      n/a         n/a        n/a       n/a      n/a           2026-12-21-testbench-rules.rst
release 1.0, 870 MHz         6aa3b35    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-release-1.0.rst
release 1.0, 870 MHz         6aa3b35    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-release-1.0.rst
release 1.0, 870 MHz         6aa3b35    spondee_scu  sign-off     +121.7 ps   0          +11.5 ps  0        0 / 1,323     2026-12-21-release-1.0.rst
release 1.0, 900 MHz         6aa3b35    scu_bank     sign-off     +38.2 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-release-1.0.rst
release 1.0, 900 MHz         6aa3b35    scu_dist     sign-off     +21.1 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-release-1.0.rst
release 1.0, 900 MHz         6aa3b35    spondee_scu  sign-off     +99.6 ps    0          +11.5 ps  0        0 / 1,324     2026-12-21-release-1.0.rst
900 MHz layout at 1.0 GHz    44fa3f3    scu_bank     routed       -85.8 ps    -12.4 ns   +12.2 ps  n/a      n/a           2026-12-21-grade-1000-scu_bank.rst
900 MHz layout at 1.0 GHz    44fa3f3    scu_dist     routed       -39.8 ps    -1.03 ns   +12.5 ps  n/a      n/a           2026-12-21-grade-1000-scu_dist.rst
900 MHz layout at 1.0 GHz    44fa3f3    spondee_scu  routed       -7.4 ps     -12.9 ps   +11.8 ps  n/a      n/a           2026-12-21-grade-1000-spondee_scu.rst
grade, first round           e3d7a24+   scu_dist     routed       -3.3 ps     -4.7 ps    +7.7 ps   n/a      n/a           2026-12-21-grade-1000-scu_dist.rst
1.0 GHz grade                44fa3f3    scu_bank     sign-off     +27.1 ps    0          +10.9 ps  0        0 / 4,629     2026-12-21-grade-1000-scu_bank.rst
1.0 GHz grade                44fa3f3    scu_dist     sign-off     +14.8 ps    0          +7.6 ps   0        0 / 4,133     2026-12-21-grade-1000-scu_dist.rst
1.0 GHz grade                44fa3f3    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,325     2026-12-21-grade-1000-spondee_scu.rst
release 1.1, 870 MHz         8bf2105    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-release-1.1.rst
release 1.1, 870 MHz         8bf2105    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-release-1.1.rst
release 1.1, 870 MHz         8bf2105    spondee_scu  sign-off     +121.7 ps   0          +11.5 ps  0        0 / 1,323     2026-12-21-release-1.1.rst
release 1.1, 900 MHz         8bf2105    scu_bank     sign-off     +38.2 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-release-1.1.rst
release 1.1, 900 MHz         8bf2105    scu_dist     sign-off     +21.1 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-release-1.1.rst
release 1.1, 900 MHz         8bf2105    spondee_scu  sign-off     +99.6 ps    0          +11.5 ps  0        0 / 1,324     2026-12-21-release-1.1.rst
release 1.1, 1.0 GHz         8bf2105    scu_bank     sign-off     +27.1 ps    0          +10.9 ps  0        0 / 4,629     2026-12-21-release-1.1.rst
release 1.1, 1.0 GHz         8bf2105    scu_dist     sign-off     +14.8 ps    0          +7.6 ps   0        0 / 4,133     2026-12-21-release-1.1.rst
release 1.1, 1.0 GHz         8bf2105    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,325     2026-12-21-release-1.1.rst
stepping B0, spare cells     984097b    scu_bank     sign-off     +27.3 ps    0          +10.8 ps  0        0 / 4,672     2026-12-21-stepping-b0.rst
stepping B0, spare cells     984097b    scu_dist     sign-off     +16.5 ps    0          +7.6 ps   0        0 / 4,175     2026-12-21-stepping-b0.rst
stepping B0, spare cells     984097b    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,389     2026-12-21-stepping-b0.rst
stepping B1, metal change    984097b    spondee_scu  sign-off     +26.7 ps    0          +11.5 ps  0        0 / 1,389     2026-12-21-stepping-b1.rst
release 1.2, 870 MHz         3e9d43a    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-release-1.2.rst
release 1.2, 870 MHz         3e9d43a    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-release-1.2.rst
release 1.2, 870 MHz         3e9d43a    spondee_scu  sign-off     +121.7 ps   0          +11.5 ps  0        0 / 1,323     2026-12-21-release-1.2.rst
release 1.2, 900 MHz         3e9d43a    scu_bank     sign-off     +38.2 ps    0          +11.6 ps  0        0 / 4,629     2026-12-21-release-1.2.rst
release 1.2, 900 MHz         3e9d43a    scu_dist     sign-off     +21.1 ps    0          +11.4 ps  0        0 / 4,132     2026-12-21-release-1.2.rst
release 1.2, 900 MHz         3e9d43a    spondee_scu  sign-off     +99.6 ps    0          +11.5 ps  0        0 / 1,324     2026-12-21-release-1.2.rst
release 1.2, 1.0 GHz         3e9d43a    scu_bank     sign-off     +27.1 ps    0          +10.9 ps  0        0 / 4,629     2026-12-21-release-1.2.rst
release 1.2, 1.0 GHz         3e9d43a    scu_dist     sign-off     +14.8 ps    0          +7.6 ps   0        0 / 4,133     2026-12-21-release-1.2.rst
release 1.2, 1.0 GHz         3e9d43a    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,325     2026-12-21-release-1.2.rst
release 1.2, B0              3e9d43a    scu_bank     sign-off     +27.3 ps    0          +10.8 ps  0        0 / 4,672     2026-12-21-release-1.2.rst
release 1.2, B0              3e9d43a    scu_dist     sign-off     +16.5 ps    0          +7.6 ps   0        0 / 4,175     2026-12-21-release-1.2.rst
release 1.2, B0              3e9d43a    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,389     2026-12-21-release-1.2.rst
release 1.2, B1              3e9d43a    spondee_scu  sign-off     +26.7 ps    0          +11.5 ps  0        0 / 1,389     2026-12-21-release-1.2.rst
compact bank trial 1         c95c330    scu_bank     placement    +43.8 ps    0          n/a       428      4,336 um2     2026-12-22-compact-derivative.rst
compact bank trial 2         c95c330    scu_bank     placement    -12.4 ps    -44 ps     n/a       398      4,351 um2     2026-12-22-compact-derivative.rst
compact bank trial 3         c95c330    scu_bank     placement    -17.7 ps    -102 ps    n/a       44       4,376 um2     2026-12-22-compact-derivative.rst
compact bank trial 4         c95c330    scu_bank     placement    +2.2 ps     0          n/a       66       4,329 um2     2026-12-22-compact-derivative.rst
compact derivative           c95c330    scu_dist     placement    +26.4 ps    0          n/a       4        3,779 um2     2026-12-22-compact-derivative.rst
compact derivative           14202f7    spondee_scu  placement    +164.7 ps   0          n/a       0        843 um2       2026-12-22-compact-derivative.rst
compact derivative           0e973f8    scu_bank     sign-off     +63.7 ps    0          +9.95 ps  0        0 / 4,648     2026-12-22-compact-derivative.rst
compact derivative           0e973f8    scu_dist     sign-off     +21.8 ps    0          +10.4 ps  0        0 / 4,131     2026-12-22-compact-derivative.rst
compact derivative           0e973f8    spondee_scu  sign-off     +103.1 ps   0          +15.6 ps  0        0 / 1,102     2026-12-22-compact-derivative.rst
release 1.3, 870 MHz         28b7dd3    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-22-release-1.3.rst
release 1.3, 870 MHz         28b7dd3    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-22-release-1.3.rst
release 1.3, 870 MHz         28b7dd3    spondee_scu  sign-off     +121.7 ps   0          +11.5 ps  0        0 / 1,323     2026-12-22-release-1.3.rst
release 1.3, 900 MHz         28b7dd3    scu_bank     sign-off     +38.2 ps    0          +11.6 ps  0        0 / 4,629     2026-12-22-release-1.3.rst
release 1.3, 900 MHz         28b7dd3    scu_dist     sign-off     +21.1 ps    0          +11.4 ps  0        0 / 4,132     2026-12-22-release-1.3.rst
release 1.3, 900 MHz         28b7dd3    spondee_scu  sign-off     +99.6 ps    0          +11.5 ps  0        0 / 1,324     2026-12-22-release-1.3.rst
release 1.3, 1.0 GHz         28b7dd3    scu_bank     sign-off     +27.1 ps    0          +10.9 ps  0        0 / 4,629     2026-12-22-release-1.3.rst
release 1.3, 1.0 GHz         28b7dd3    scu_dist     sign-off     +14.8 ps    0          +7.6 ps   0        0 / 4,133     2026-12-22-release-1.3.rst
release 1.3, 1.0 GHz         28b7dd3    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,325     2026-12-22-release-1.3.rst
release 1.3, B0              28b7dd3    scu_bank     sign-off     +27.3 ps    0          +10.8 ps  0        0 / 4,672     2026-12-22-release-1.3.rst
release 1.3, B0              28b7dd3    scu_dist     sign-off     +16.5 ps    0          +7.6 ps   0        0 / 4,175     2026-12-22-release-1.3.rst
release 1.3, B0              28b7dd3    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,389     2026-12-22-release-1.3.rst
release 1.3, B1              28b7dd3    spondee_scu  sign-off     +26.7 ps    0          +11.5 ps  0        0 / 1,389     2026-12-22-release-1.3.rst
release 1.3, compact         28b7dd3    scu_bank     sign-off     +63.7 ps    0          +9.95 ps  0        0 / 4,648     2026-12-22-release-1.3.rst
release 1.3, compact         28b7dd3    scu_dist     sign-off     +21.8 ps    0          +10.4 ps  0        0 / 4,131     2026-12-22-release-1.3.rst
release 1.3, compact         28b7dd3    spondee_scu  sign-off     +103.1 ps   0          +15.6 ps  0        0 / 1,102     2026-12-22-release-1.3.rst
split-memory bank trial 1    179940e    scu_bank     placement    -42.7 ps    -247 ps    n/a       25       4,368 um2     2026-12-22-split-memory-derivative.rst
split-memory bank trial 2    179940e    scu_bank     placement    -36.3 ps    -203 ps    n/a       34       4,356 um2     2026-12-22-split-memory-derivative.rst
split-memory bank trial 3    179940e    scu_bank     placement    -41.0 ps    -259 ps    n/a       49       4,418 um2     2026-12-22-split-memory-derivative.rst
split-memory, grid centred   a2c0398    spondee_scu  sign-off     +122.6 ps   0          +14.5 ps  0        0 / 1,130     2026-12-22-split-memory-derivative.rst
split-memory derivative      a2c0398    scu_bank     sign-off     +61.6 ps    0          +11.8 ps  0        0 / 4,698     2026-12-22-split-memory-derivative.rst
split-memory derivative      a2c0398    scu_dist     sign-off     +23.0 ps    0          +7.6 ps   0        0 / 4,175     2026-12-22-split-memory-derivative.rst
split-memory derivative      91300d3    spondee_scu  sign-off     +112.3 ps   0          +14.7 ps  0        0 / 1,114     2026-12-22-split-memory-derivative.rst
release 1.4, 870 MHz         efa2ec0    scu_bank     sign-off     +59.0 ps    0          +11.6 ps  0        0 / 4,629     2026-12-22-release-1.4.rst
release 1.4, 870 MHz         efa2ec0    scu_dist     sign-off     +15.3 ps    0          +11.4 ps  0        0 / 4,132     2026-12-22-release-1.4.rst
release 1.4, 870 MHz         efa2ec0    spondee_scu  sign-off     +121.7 ps   0          +11.5 ps  0        0 / 1,323     2026-12-22-release-1.4.rst
release 1.4, 900 MHz         efa2ec0    scu_bank     sign-off     +38.2 ps    0          +11.6 ps  0        0 / 4,629     2026-12-22-release-1.4.rst
release 1.4, 900 MHz         efa2ec0    scu_dist     sign-off     +21.1 ps    0          +11.4 ps  0        0 / 4,132     2026-12-22-release-1.4.rst
release 1.4, 900 MHz         efa2ec0    spondee_scu  sign-off     +99.6 ps    0          +11.5 ps  0        0 / 1,324     2026-12-22-release-1.4.rst
release 1.4, 1.0 GHz         efa2ec0    scu_bank     sign-off     +27.1 ps    0          +10.9 ps  0        0 / 4,629     2026-12-22-release-1.4.rst
release 1.4, 1.0 GHz         efa2ec0    scu_dist     sign-off     +14.8 ps    0          +7.6 ps   0        0 / 4,133     2026-12-22-release-1.4.rst
release 1.4, 1.0 GHz         efa2ec0    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,325     2026-12-22-release-1.4.rst
release 1.4, B0              efa2ec0    scu_bank     sign-off     +27.3 ps    0          +10.8 ps  0        0 / 4,672     2026-12-22-release-1.4.rst
release 1.4, B0              efa2ec0    scu_dist     sign-off     +16.5 ps    0          +7.6 ps   0        0 / 4,175     2026-12-22-release-1.4.rst
release 1.4, B0              efa2ec0    spondee_scu  sign-off     +26.8 ps    0          +11.5 ps  0        0 / 1,389     2026-12-22-release-1.4.rst
release 1.4, B1              efa2ec0    spondee_scu  sign-off     +26.7 ps    0          +11.5 ps  0        0 / 1,389     2026-12-22-release-1.4.rst
release 1.4, compact         efa2ec0    scu_bank     sign-off     +63.6 ps    0          +10.0 ps  0        0 / 4,648     2026-12-22-release-1.4.rst
release 1.4, compact         efa2ec0    scu_dist     sign-off     +21.8 ps    0          +10.4 ps  0        0 / 4,131     2026-12-22-release-1.4.rst
release 1.4, compact         efa2ec0    spondee_scu  sign-off     +103.1 ps   0          +15.6 ps  0        0 / 1,102     2026-12-22-release-1.4.rst
release 1.4, split-memory    efa2ec0    scu_bank     sign-off     +61.6 ps    0          +11.8 ps  0        0 / 4,698     2026-12-22-release-1.4.rst
release 1.4, split-memory    efa2ec0    scu_dist     sign-off     +23.0 ps    0          +7.6 ps   0        0 / 4,175     2026-12-22-release-1.4.rst
release 1.4, split-memory    efa2ec0    spondee_scu  sign-off     +112.3 ps   0          +14.7 ps  0        0 / 1,114     2026-12-22-release-1.4.rst
port rules                   ca8a775    spondee_scu  bench        n/a         n/a        n/a       n/a      n/a           2026-12-23-port-rules.rst
===========================  =========  ===========  ===========  ==========  =========  ========  =======  ============  ==========================================

``signoff.csv`` holds the main figures of the last recorded sign-off run of
each level; it is written by the sign-off command (``--record``) and checked
by it on every later run.
