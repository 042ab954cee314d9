.. ==========================================================================
.. interface.rst  What is seen at the ports and registers
.. ==========================================================================

=========================
Winterset-BSD interfaces
=========================

1. Sample stream
================

The sample stream carries one 16-bit sample a cycle on ``core_clk``. A sample
moves in each cycle in which ``smp_valid`` and ``smp_ready`` are both high.
``smp_data[15:8]`` is the in-phase part and ``smp_data[7:0]`` the quadrature
part, both two's complement. ``smp_tag`` names the channel of the sample.

The block starts a new segment with the first sample after the core is
enabled, after every 4,096th sample of a segment, and with every sample whose
tag differs from that of the sample before it. The outcomes at the stream are
listed below.

=============================================  ===========================================================
Situation                                      Outcome
=============================================  ===========================================================
Core in reset, or CTRL.enable low              ``smp_ready`` is low.
Four slots busy and the current one full       ``smp_ready`` is low until a slot is released.
Tag change while no slot is free               The sample is taken into a holding register, and
                                               ``smp_ready`` falls in the next cycle.
Tag change and the 4,096th sample coincide     The old segment is complete; the new one starts. It is not
                                               counted as an early end.
``smp_valid`` pauses                           Any length is allowed. Contexts wait for the words that they
                                               need, and results stay bit-exact.
=============================================  ===========================================================

2. Result stream
================

The result stream carries 32-bit words on ``core_clk`` under the same
valid/ready rule. Records of 22 words are sent whole, in the order in which
their bursts were opened, which is segment order and, within a segment, the
order in which the correlator found them. The record format is given in the
specification, section 4.8. ``res_ready`` may be held low for any time. The
ring then fills, no new context opens, the slots stay busy, and finally
``smp_ready`` falls. No record is lost.

3. Register port
================

The register port runs on ``host_clk``. The host holds ``reg_req`` high with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable until ``reg_ack`` is
high. An access completes in the cycle in which both are high, and
``reg_rdata`` is valid in that cycle. ``reg_ack`` is high for one cycle for
each access; the host may keep ``reg_req`` high for the next access.

The outcomes where requests meet on one register or resource are listed below.

==================================================  ======================================================
Situation                                           Outcome
==================================================  ======================================================
Access to a status or counter register while the    Not acknowledged until the core leaves reset.
core is in reset
Access to a configuration register while the core   Acknowledged. The value is sent to the core after its
is in reset                                         reset ends.
Write to a configuration register during a          Acknowledged when the running transfer has finished,
transfer to the core                                then a new transfer of the whole set follows.
Write of 1 to an IRQ_STAT bit in the cycle in       The event wins, so the bit stays set.
which its event occurs
Read of a counter while it counts                   The value at the core-domain snapshot taken for this
                                                    read.
Access while the host is in reset                   Not acknowledged.
==================================================  ======================================================

4. Resources inside the block
=============================

Some requests inside the block meet on one resource. The order is fixed as
listed below, so that results do not depend on it.

==============================================  ========================================================
Resource                                        Order
==============================================  ========================================================
Sample bank, writer and prefetch in one cycle   The writer first, then the prefetch that has waited
                                                longest.
Candidate SRAM, push and pop in one cycle       The push first; the pop is retried.
Result ring, write and drain read in one cycle  The write first; the drain waits.
Context entry, two write ports in one cycle     Never occurs: an entry is in at most one lane, and the
                                                scheduler writes only entries that are not in a lane.
Context read in the cycle after its write-back  Returns the written-back context, through the bypass.
==============================================  ========================================================
