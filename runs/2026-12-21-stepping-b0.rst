.. ===========================================================================
.. 2026-12-21-stepping-b0.rst : spare cells on the 1.0 GHz layouts
.. ===========================================================================

==============================================
Stepping B0: Spare Cells on the 1.0 GHz Layouts
==============================================

B0 places spare clusters in every level of the routed 1.0 GHz grade, so that
a later functional change can be made in metal alone. The stage is
``flow/lib/spares.tcl`` (``make b0``), with the cluster sites written by
``flow/lib/spare_sites.py`` from the grade's DEF of each level. It ran at
commit da4bac0 on the layouts of the grade (``build/1000/LEVEL/final``), and
its comments and clock reports at the commit of this record, with the same
layouts. The sign-off command then ran in full on ``signoff/scu_bank_b0.toml``,
``signoff/scu_dist_b0.toml`` and ``signoff/spondee_scu_b0.toml``, with
``--record``, in the main build.

Clusters
========

A cluster holds two NAND2, two NOR2, two inverters, a buffer, an AO22, an
OA22, an XOR2 and two scan flops (``SDFHx1``), twelve spares, with every input
on the cluster's tie cell (``TIELOx1``). The partitions take a regular grid of
columns by lines over their rows, the bank 9 by 3 and the distribution 3 by 9,
chosen so that the share reaches 1% while every cell stays within 30 um. The
top's 11,886 cells lie in strips around the partitions: 5,320 in the north-west
logic area, 3,127 in the west edge column in front of the distribution, 1,645
in the east edge column at the retire ports, 1,624 in the channel beside the
distribution, and the rest in the channels between the banks and along the
north and south edges. A regular grid that reaches every one of them needed 53
clusters or more (a 40 by 20 um pitch, each point moved onto the nearest row),
so the top's clusters stand on the fewest points of a 5 um lattice of its rows
that bring every cell within 26 um, 41 of them.

The stage creates the cells beside each site, locks every cell of the routed
layout, legalizes the spares into free sites, fixes them and marks them and
their tie nets ``dont_touch``, routes, and places the fill again. The stage
stops if any cell of the layout moved. The following lines come from the
stage logs.

::

   scu_bank spares start: SS setup 19.0 ps, hold 30.1 ps, FF setup 139.7 ps, hold 12.2 ps
   scu_bank spares: 27 clusters, 351 cells
   scu_bank spares extracted: SS setup 19.0 ps, hold 30.1 ps, FF setup 139.7 ps, hold 12.2 ps
   scu_dist spares start: SS setup 12.1 ps, hold 24.6 ps, FF setup 110.3 ps, hold 7.9 ps
   scu_dist spares: 27 clusters, 351 cells
   scu_dist spares extracted: SS setup 12.1 ps, hold 24.6 ps, FF setup 110.3 ps, hold 7.9 ps
   spondee_scu spares start: SS setup 20.3 ps, hold 35.1 ps, FF setup 268.0 ps, hold 11.8 ps
   spondee_scu spares: 41 clusters, 533 cells
   spondee_scu spares extracted: SS setup 20.3 ps, hold 35.1 ps, FF setup 268.0 ps, hold 11.8 ps

The router kept every wire of the layout but those of the new tie nets and a
few neighbours of the clusters, whose tracks the tie wires took: 62 nets in
the bank, 81 in the distribution and 9 at the top, one clock leaf net of the
distribution (``clknet_leaf_3__05350_``) among them. No cell of the grade
moved, and the special nets are unchanged.

Spare check
===========

``make spares`` (``scripts/check_spares.py``) reads each level's B0 DEF and the
grade's. It checks every kind in every cluster, the fixed placement, the tied
inputs and open outputs, the spare flops off the chains, the distance from
every cell to the centre of the nearest cluster, the share, and that every
cell of the grade is kept. ``make spares-bad`` renames every cluster of the
bank but the first out of the spares, and the check fails on reach and share,
as it should.

::

   PASS  scu_bank_reach     29566 cells, farthest 19.1 um (u_entries.g_field\[63\].tag\[10\]$_DFF_P_), 0 beyond 30 um
   PASS  scu_bank_share     324 spares and 27 ties, 1.10% of 29566 cells (limits 1% to 2%)
   PASS  scu_dist_reach     27528 cells, farthest 17.7 um (_19096_), 0 beyond 30 um
   PASS  scu_dist_share     324 spares and 27 ties, 1.18% of 27528 cells (limits 1% to 2%)
   PASS  spondee_scu_reach  11886 cells, farthest 26.6 um (load_slew17104), 0 beyond 30 um
   OPEN  spondee_scu_share  492 spares and 41 ties, 4.14% of 11886 cells (limits 1% to 2%)

The top's share is over its 2% bound and stands in ``signoff/pending`` with
its cause. Fewer clusters would leave cells of the edge columns and channels
beyond 30 um. The greedy cover over a 2 um lattice with the full 30 um reach
needed 35 clusters, still 3.5% of the top's cells.

Sign-off
========

Each configuration includes the grade's limits and freezes the grade's DEF,
keeping logic, placement, pins, pin order and outline, with the spares in the
check's ``except``. The following table gives the sign-off figures of B0
beside those of the grade in release 1.1.

===============  ===================  ===================  ===================  ===================
Level            Setup, grade         Setup, B0            Hold, grade          Hold, B0
===============  ===================  ===================  ===================  ===================
``scu_bank``     +27.1 ps             +27.3 ps             +10.9 ps             +10.8 ps
``scu_dist``     +14.8 ps             +16.5 ps             +7.6 ps              +7.6 ps
===============  ===================  ===================  ===================  ===================

The bank's worst paths are the grade's and moved by 0.14 ps each way. The
distribution's worst setup path is the grade's too, from ``elem_addr[46]`` to
``u_credit.oldest_seq[0]``, and it gained 1.76 ps, more than 1 ps. Its cells
and wires are unchanged, and so is its data path delay. The input budget
counts from the register whose clock arrival lies nearest the mean of the
partition's registers, and the rerouted clock leaf net moved that mean by a
fraction of a picosecond, so that another register became the reference. In
the flow's own timing of both layouts the reference moved from
``u_lane.g_lane[2].second_reg[108]`` (225.94 ps) to
``u_xbar.g_bank[3].u_queue.g_entry[5].entry_reg[12]`` (225.41 ps), and the
path's slack from 13.06 to 13.61 ps with every cell and wire delay equal.

The following table gives the other figures of the partitions' runs.

===============  ==========  ==========  ==========  ============
Level            Power, TT   Drop, VDD   Drop, VSS   Clock pins
===============  ==========  ==========  ==========  ============
``scu_bank``     21.67 mW    0.433%      0.450%      6,870
``scu_dist``     5.03 mW     0.133%      0.133%      5,347
===============  ==========  ==========  ==========  ============

Power and drop equal the grade's to the digits shown. The spares switch
nothing, and their leakage is below the figures' last digit.

Function
========

The recorded runs used the testbench of commit 984097b, whose stepping A
checks every read-only register's OKAY. Every bench run passed on the RTL and on both
netlists from every start, coverage stayed at 100% of lines and branches, and
the mutants were as in release 1.1: 27 of 30 at both partitions, with 20 of 20
(bank) and 19 of 20 (distribution) in control logic. The survivors are those
argued in ``2026-12-21-mutant-survivors.rst``.

Runs with the release bars (``--release``) on the final testbench, in the
main build at commit 798091e with their output in scratch folders, gave
SIGNOFF PASS for ``scu_bank_b0``, ``scu_dist_b0`` and ``spondee_scu_b0``, with
the recorded figures met.

Not run here
============

The release run of B0 and the own checks of B0 (``make own-checks-b0``) are
recorded with the release.
