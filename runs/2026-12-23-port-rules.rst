.. ===========================================================================
.. 2026-12-23-port-rules.rst : nine port rules stated in the documents
.. ===========================================================================

==================================
Port Rules Stated in the Documents
==================================

Nine statements of the Spondee-SCU Interface Specification, the Spondee-SCU
Specification, the Spondee-SCU Integration Notes and the README were silent,
ambiguous or wrong about behaviour at the ports. In each case the RTL was read
against the case, and the documents were changed to state what the RTL does.
No logic, constraint, test or layout changed. Two comments that carried the
same faults were corrected, and the synthesized netlists were shown to be
unchanged by them.

Cases
=====

The following table gives each case, the RTL that settles it and the rule that
the documents now give.

====  ===========================================  ===========================================  ==================================================
No.   Case                                         RTL read                                     Rule now stated (section)
====  ===========================================  ===========================================  ==================================================
1     ``axi_rst_n`` low at one ``axi_clk`` edge    ``scu_sync`` ahead of ``scu_axi_slave``;     ``axi_rst_n`` low for at least two ``axi_clk``
      with a response shown: the valids fall at    ``b_valid`` and ``r_valid`` have a           edges (Interface 13.2). Each reset's width is
      edge 2, after the master has left reset      synchronous reset                            given once; Specification 12 and Integration
                                                                                                Notes 3 refer to it
2     An older element to the probed word sent     None; a probe carries no sequence number     Sending rule 2 also asks every older element to
      after the probe, answered no-match while                                                  be accepted by the probe's edge (Interface 6.2
      it is held                                                                                and 12, Specification 7.3)
3     Read port in the cycle after a probe read    ``read_grant`` in ``scu_bank_probe`` is      The port goes to a waiting pick only
      that did not forward, with no pick waiting   gated by ``pick_pending``                    (Interface 12, Specification 7.2)
4     Edge at which the slave sees ``rst_n``       ``scu_sync`` on ``clk``, then                First ``axi_clk`` edge from edge 2 on, for the
                                                   ``core_active`` on ``axi_clk``               assertion and the release (Interface 13.1, 13.3)
5     Registers in a core reset inside a longer    ``registers_rst_n`` is ``core_active``,      Registers follow the slave's view of the core
      AXI reset                                    which the AXI reset does not touch           reset alone (Interface 13.1, Specification 12)
6     "Addresses spread over the banks"            None                                         Each group holds at most one element for each
                                                                                                bank (Interface 5.2); Specification 1 and the
                                                                                                README's rows point to it
7     ``wm_drained`` in the first edges of a core  ``scu_ring_exit`` resets on the              0 from edge 2 on, may change at edges 0 and 1
      reset                                        synchronized core reset                      (Interface 13.1)
8     A value from before a core reset on          Bank and ring reset; the reference model     Only values of ``wm_commit`` since ``rst_n`` was
      ``wm_drained`` after it                      clears its record of ``wm_commit`` values    last released (Interface 8.2)
9     README bound of the drained watermark        Reference model's drain bound check          From edge max(t0, t1) + 32 on, figure counted
                                                                                                from max(t0, t1) (README)
====  ===========================================  ===========================================  ==================================================

For case 2 the bench keeps the new rule, because its driver sends no element
while a load is open, that is from the load's probe until its no-match or
forward. Its assertion covers the cycles in which a probe awaits its answer
("bench rule: element sent while the probe ... awaits its answer"). An older
element sent between a retry answer and the replay is kept out by the driver
alone and is not asserted.

Bench Run
=========

The README's figure for the drained watermark was read again from a run of
every bench test on the RTL of commit ca8a775, whose RTL and bench are those
of this change (``--only design,bench`` on ``spondee_scu``):

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 59 s
   figures: bench_elem_per_cycle=4 bench_retire_per_cycle=4 bench_probe_per_cycle=4 bench_probe_latency=8 bench_cycles=6863

Twelve logs print the drain figure, 7 edges in eight of them and 8 in four
(``order``, ``random``, ``workload``, ``wrap``), as in the run of record
Testbench Rules for Queue Room and Lanes Not Accepted. The reference model
starts counting at the later of the edge at which ``wm_commit`` is first
sampled at W and the edge at which nothing at or below W is held, that is at
max(t0, t1), although the bench's message says "after its last retire".

Comment Changes
===============

The comment on the read grant in ``scu_bank_probe`` and the reset comment of
the four-state simulation were corrected. The released synthesized netlists
were rebuilt and compared with their recorded hashes, and the split-memory
derivative's three netlists were synthesized with and without the comment
change and compared with each other:

::

   scu_bank/synth/synth.v: OK
   scu_dist/synth/synth.v: OK
   spondee_scu/synth/synth.v: OK
   b1/spondee_scu/synth/synth.v: OK
   rf64/scu_bank/synth/synth.v: OK
   rf64/scu_dist/synth/synth.v: OK
   rf64/spondee_scu/synth/synth.v: OK

Not Run
=======

No sign-off, layout, gate simulation or four-state simulation was run for this
change. Cases 1, 4, 5, 7 and 8 rest on reading the RTL. No bench run drives a
one-edge AXI reset or a core reset inside a longer AXI reset.
