.. ==========================================================================
.. equivalence-01.rst  Attempts at the equivalence proof of the final netlist
.. ==========================================================================

==============================================
Run equivalence-01: proof of the final netlist
==============================================

1. Symptom
==========

The equivalence proof of ``final.v`` against the RTL, with the job of
``make equivalence-final``, ends without an answer (exit 2), where the same job
proves the placed, scan-stitched netlist ``3_place.v`` in about four
minutes. The netlist was that of run signoff-01. The checker names the
cause: 3,115 registers without a partner, behind the copies of the clock
gates (its messages are in ``tools/runs/equivalence-01.rst``).

The clock-tree stage splits each of the 127 clock gates of the RTL into
copies of at most six registers (doc/clocking.rst, section 1). The copies,
2,308 in run signoff-01, have no namesake in the reference, and neither do
the registers that they clock. A copy shares the original's ``CLK`` and
``GATE`` nets, but its test enable ``SCE`` comes from another buffer of the
``test_mode`` tree.

2. Attempts
===========

Each attempt ran the job of ``make equivalence-final`` with a change to the
job or to the netlist, with three or four threads and a budget of one hour.
The jobs, with the checker's own settings and messages, are listed in
``tools/runs/equivalence-01.rst``. Four kinds of change were tried: the
checker's settings for copied clock gates, in every mode that takes them;
the copies renamed to the naming that synthesis gives its own copies; the
test enables made equal by holding ``test_mode`` at 0; and a named reset.
None of them gave an answer.

With the naming of run rtl-01, synthesis names array registers as bits,
and the reference has to be written the same way (the reference writer's
setting in ``tools/flow.mk``). Without that, the proof of a final netlist
of the new naming found 6,255 registers without partner. With it, the
placed netlist of run signoff-02 is proved, and its final netlist, which
has the copies, still gives no answer.

3. Trial without copies
=======================

A trial build (x1) of commit 8931e7c at four threads, with the gate copies
switched off (no gate split), tested the cause directly. Its final netlist
is proved equal to the RTL, with the registers matched freely and scan_en
held at 0.

The cost showed in the clock and in hold. The figures of the trial against
run signoff-02, which has the copies, are listed below (slow corner unless
noted; hold from the sign-off's ``--only slack,clocks`` on the trial).

==================================  ===========  ============
Figure                              signoff-02   trial x1
==================================  ===========  ============
core_clk insertion delay (ns)       2.264        2.700
core_clk register skew (ns)         0.266        0.388
Worst hold, fast corner (ns)        -0.006       -0.012
Worst setup (ns)                    +0.466       +0.263
==================================  ===========  ============

Without copies every gate drives a tree of its own, whose registers are
spread by placement, and the candidate-queue SRAM's clock came 0.21 ns
after that of the correlator registers that write it, so three of its
``A_DIN`` pins missed hold by up to 12 ps. That needs more hold margin at
the SRAM inputs in the flow and a new whole run, which did not fit the
time left before the release run, so the release keeps the copies.

A second trial (x2) without copies and with the SRAM hold margin of the
clock-tree repair raised from 0.07 ns to 0.12 ns was proved as well
(``EQUIVALENT (exit 0)``), with insertion delay 2.767 ns and skew 0.452 ns
at the slow corner, but the sign-off's ``--only slack,clocks`` still found
hold misses at the candidate SRAM at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.030763 ns (at least 0), u_corr.u_thinning.cand_data[45]$_DFF_PP0_/Q
      to u_candq.u_sram.u_macro/A_DIN[45]; 7 of 49216 endpoints miss

So the margin alone does not cure it: without copies the candidate SRAM's
clock comes late against the correlator registers that write it, which
needs that SRAM's clock taken earlier in the tree or delay cells before its
data pins.

4. Result
=========

Three approaches inside the proof failed: the tool's own options for
copied clock gates, in every mode that takes them; the naming that
synthesis gives its own copies; and test enables made equal by holding
``test_mode``. The fourth, a clock tree without copies, settles the proof
but needs a hold repair at the SRAM inputs first. The proof of ``final.v``
therefore stays open in ``signoff/pending`` (equivalence_final). CI proves the
placed netlist, which has every register and clock gate of the final one
except the copies, and the sign-off's own ``equiv`` check proves the final
netlist equal to ``synth.v``.
