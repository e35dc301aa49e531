.. ===========================================================================
.. 2026-12-23-drain-figure.rst : drained-watermark figure corrected
.. ===========================================================================

==================================
Drained-Watermark Figure Corrected
==================================

The README's table of targets gave the drained watermark's figure as at most
8 edges after max(t0, t1), where ``wm_commit`` is sampled at W from edge t0
on and t1 is the edge at which the last retire at or below W is accepted, or
t0 when none is held. That figure was the largest that the testbench had
measured. It is not what the design gives, and it was given as the design's.
The bound of 32 edges in the same row was right and is unchanged. No RTL,
constraint, test or layout changed.

Cause
=====

The Spondee-SCU Interface Specification, section 8.2, counts the stages.
``wm_commit`` reaches the input register of bank 3 at t0 + 5, and W is on
``wm_drained`` at t0 + 12 at the earliest, whether or not anything is held.
A retire accepted at t1 brings W to ``wm_drained`` by t1 + 8. W therefore
appears at max(t0 + 12, t1 + 8) at the latest, which is 12 edges after
max(t0, t1) when nothing at or below W is held at t0, and 8 edges after it
only when t1 is t0 + 4 or later.

The ring entry, the four ring stops, the exit stage and ``scu_bank_drain``
were read for these counts. Each stage is one register on ``clk``. The bank
takes its snapshot one edge after its input register, and marks it drained
one edge later. Bank 3's drained watermark then passes stops 3 to 0 and the
exit stage.

The testbench raises ``wm_commit`` only over elements already accepted
(record Testbench Rules for Queue Room and Lanes Not Accepted). Its runs gave
7 and 8 edges, so every stop that they measured must have had its last retire
four edges or more after t0, since any other stop gives 9 edges or more. The
figure was a property of that workload and not a bound of the design.

Change
======

The following table gives the README's figure before and after.

==========================  ==================================================
Before                      After
==========================  ==================================================
at most 8 edges after       W on ``wm_drained`` at edge max(t0 + 12, t1 + 8)
max(t0, t1) in every run    at the latest, at most 12 edges after max(t0, t1),
                            from the stage counts of section 8.2. Derived, not
                            measured. The bound of 32 held in every bench run
==========================  ==================================================

The figure is stated once, in that row. Section 8.2 gives the stage counts
from which it follows and was not changed.

Not Run
=======

No simulation, synthesis, layout or sign-off run belongs to this change. The
figure of 12 edges rests on reading the RTL and section 8.2. The bench has
not measured it, since none of its runs printed a figure above 8. The bench's summary message still says
"after its last retire", although the reference model counts from
max(t0, t1). The bench was not changed.
