.. ===========================================================================
.. 2026-12-21-stepping-b1.rst : the metal-only change of stepping B
.. ===========================================================================

==========================================
Stepping B1: SLVERR by a Metal-Only Change
==========================================

B1 makes stepping B from B0's routed top by connecting spare cells and
existing pins anew, with no cell added, moved, resized or removed. The stage is
``flow/lib/metal_eco.tcl`` with the settings ``flow/spondee_scu/b1_slverr.tcl``
(``make b1``), run on ``build/b0/spondee_scu/final``. The partitions are B0's.
The sign-off command then ran in full on ``signoff/spondee_scu_b1.toml`` with
``--record``, in the main build, against a synthesis of stepping B's RTL
(``make synth-b``).

The change
==========

Stepping A drives both bits of ``axi_bresp`` from ``b_error``. Stepping B loads
bit 1 into a register of its own, ``b_fail``, with every write response:

::

   b_fail <= !rst_n ? 0 : (acked && req_write) ? refused : b_fail
   refused = ~ack_in_reset & ~(address is CTRL)

The inputs were found in B0's netlist by simulating the cones of the nets
around ``b_error`` and the address decode over every value of the 20 address
registers, ``req_write`` and ``ack_in_reset``: ``_02453_`` is the address
above the first page, ``_02457_`` the word offset other than CTRL's,
``_01138_`` the inverse of ``ack_in_reset``, ``_05863_`` and ``_05864_`` the
acknowledged write and its inverse, and ``net17392`` the slave's reset. The
flop stores the true value. Its D input comes through a NAND2 with the reset
and an inverter, and its QN through a second inverter to the hold input of the
AO22 and to the existing port buffer of ``axi_bresp[1]`` (``_09623_``), whose
input leaves ``b_error``'s inverter. The port's own net keeps its wire.

Spares and nets
===============

The stage takes each spare nearest the cell that the settings name, and
releases it and its tie net from ``dont_touch`` for the change alone. Its log
gives these lines.

::

   spondee_scu change: fail     spare_38_flop0        6.9 um from u_axi_slave.b_error$_SDFFE_PP0P_
   spondee_scu change: next     spare_38_nand20       4.0 um from u_axi_slave.b_error$_SDFFE_PP0P_
   spondee_scu change: data     spare_38_inv1         4.8 um from u_axi_slave.b_error$_SDFFE_PP0P_
   spondee_scu change: out      spare_38_inv0         4.9 um from u_axi_slave.b_error$_SDFFE_PP0P_
   spondee_scu change: hold     spare_38_ao220        5.6 um from u_axi_slave.b_error$_SDFFE_PP0P_
   spondee_scu change: refused  spare_35_oa220       14.7 um from _06188_
   spondee_scu change: chain link u_axi_slave.r_error$_SDFFE_PP0P_ -> spare_38_flop0 ->
                       u_axi_slave.ar_full$_SDFFE_PP0P_, 5.3 um apart
   spondee_scu change: 18 nets changed
   spondee_scu change: 10 routed anew

The following table gives the spares used and left, by kind and level.

===========  =====================  =====================  =======================
Kind         ``scu_bank``, each     ``scu_dist``           ``spondee_scu``
             copy, used / left      used / left            used / left
===========  =====================  =====================  =======================
NAND2        0 / 54                 0 / 54                 1 / 81
NOR2         0 / 54                 0 / 54                 0 / 82
Inverter     0 / 54                 0 / 54                 2 / 80
Buffer       0 / 27                 0 / 27                 0 / 41
AO22         0 / 27                 0 / 27                 1 / 40
OA22         0 / 27                 0 / 27                 1 / 40
XOR2         0 / 27                 0 / 27                 0 / 41
Scan flop    0 / 54                 0 / 54                 1 / 81
===========  =====================  =====================  =======================

Eighteen nets changed. Six are new (``eco_b1_*``). Ten existing nets gained or
lost a pin: ``_01136_`` (the chain link, which lost ``ar_full``'s scan input
and gained the new flop's), ``_01138_``, ``_02453_``, ``_02457_``,
``_05863_``, ``_05864_``, ``net17392``, ``net17327`` (scan enable),
``port_net17782`` (which lost the port buffer) and the clock net
``clknet_leaf_3__02210_``. The tie nets of clusters 35 and 38 lost the taken
pins. The nets that lost a pin and the new nets were routed anew (10), and a
net that only gained a pin kept its wire while the router added the branch.
A comparison of the B0 and B1 DEFs finds the components and the special nets
equal, and wiring changed on exactly these 18 nets.

Mask layers
===========

The first layout routed the changed nets on the layout's own layers, and
two of the longer connections (from the address decode and
``ack_in_reset``, 25 to 35 um away) went up to M7. Taking the OA22 from the
cluster nearest the decode, global routes on M2 to M4, and an unchanged wire
for nets that only gain a pin brought the change down to M1 to M5 and V1 to
V4. Four nets keep a short M5 jog that the detailed router added outside
their global routes. Giving the detailed router a lower top layer does not
serve, since it then routes anew every net with wire above that layer (1,086
nets, DRT-9675).

The sign-off configuration keeps ``base_layers``, ``pins``, ``pin_order`` and
``outline`` and lists M6 to M9 and V5 to V8 under ``layers``. Before, with the
changed layers listed instead by mistake, the check failed on each of M1 to
M5 and V1 to V4 and named the changed nets, which shows that it sees a change
on those layers.

Timing
======

The following table gives the top's own timing from the stage's log, B0's
layout before the change and B1's after, with its own extraction.

================  ==========  ==========
Figure            B0          B1
================  ==========  ==========
Setup, SS         +20.3 ps    +20.3 ps
Hold, SS          +35.1 ps    +35.1 ps
Setup, FF         +268.0 ps   +268.0 ps
Hold, FF          +11.8 ps    +11.6 ps
Shift hold, FF    +11.8 ps    +11.6 ps
================  ==========  ==========

The clock net ``clknet_leaf_3__02210_`` of the AXI domain gained a sixth sink.
Its latest arrival at SS rose from 398.0 ps to 399.8 ps and its earliest from
206.4 ps to 207.1 ps, over all six sinks. The AXI domain's worst setup skew at
SS, from that leaf to ``u_axi_slave.u_ar_gate``, rose from 108.2 ps to
110.0 ps. Every other figure of the top's clock report is unchanged.

Sign-off
========

``signoff/spondee_scu_b1.toml`` gave SIGNOFF PASS, with these lines among its
report's items.

::

   frozen  base_layers  0 changes         frozen  layer/M6 .. M9, V5 .. V8  0 changes each
   equiv   registers    1157 of 1157 registers' next states proved equal to the synthesised netlist
   rtl     registers    1157 of 1157 registers' next states proved equal to the RTL
   faults  b1_slverr_stuck  caught by bench:run/test=reset_core
   slack   setup/func/SS    0.026661 ns, u_csr.bank_count[3][3][0] to u_csr.bank_count[3][3][31]
   slack   hold/func/FF     0.01148 ns, u_axi_slave.ar_addr[6] to u_axi_slave.aw_addr[11]/SI
   ir      drop/VSS         1.959 % (at most 2), 13.7 mV at u_bank0

The following table gives the sign-off figures of B1 beside B0's. The worst
paths lie outside the change, and their slacks moved by 0.14 ps at most.

================  ==========  ==========
Figure            B0          B1
================  ==========  ==========
Setup, SS         +26.8 ps    +26.7 ps
Hold, FF          +11.5 ps    +11.5 ps
Drop, VDD / VSS   1.877% /    1.877% /
                  1.959%      1.959%
Power, TT         94.52 mW    94.52 mW
Wire length       91,964 um   92,069 um
Timed endpoints   9,768       9,772
================  ==========  ==========

The own checks of B1 (``make own-checks-b1``) passed. Chain 21 shifts 290
flops end to end, 33,976 scan flops in all, with 351 spare flops named off
the chains. Flat timing across the hierarchy gave +22.3 ps of setup at SS
and +7.6 ps of hold at FF in both modes, and the four-state simulation of
stepping B's RTL and netlist found every control output known after reset.

Mutants
=======

The mutant check of the recorded run caught 26 of 30 and 20 of 20 in control
logic. One of the four survivors was new: the reset of ``b_fail`` lost
(``rtl/top/scu_axi_slave.sv``, the stepping B register). The testbench read
``axi_bresp`` only while ``axi_bvalid`` was high, so a response register that
kept its old value through an AXI reset went unseen until the next write
response loaded it. The interface specification now gives both response
ports as 2'b00 from an AXI reset until the first response of each channel
(section 13.2), and the testbench checks that in every cycle, with the
``reset_axi`` run leaving DECERR on both channels before a reset. With that
testbench, ``signoff run signoff/spondee_scu_b1.toml --only mutants`` caught 27
of 30 and 20 of 20, the lost reset failing ``reset_axi``:

::

   BENCH FAIL test reset_axi cycle 214: axi_bresp 10 with no write response since the AXI reset

The three survivors (``|accept_match`` in the distribution's credit unit,
bit 11 of ``head_target`` in its lane pop, and bank 3's data SRAM read
enable) are those argued in ``2026-12-21-mutant-survivors.rst``.

A run with the release bars (``--release``) on this testbench, in the main
build at commit 798091e with its output in a scratch folder, then gave
SIGNOFF PASS for ``spondee_scu_b1`` with every check run: 27 of 30 and 20 of
20 mutants, the fault caught, and the recorded figures met. The release run
of ``make signoff`` is recorded with the release.
