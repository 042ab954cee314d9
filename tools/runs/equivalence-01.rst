.. ==========================================================================
.. equivalence-01.rst  Equivalence checker jobs of run equivalence-01
.. ==========================================================================

=====================================================
Run equivalence-01: checker jobs and messages
=====================================================

The record of the run is ``runs/equivalence-01.rst``. This page holds the
checker's own settings and messages, which stay in ``tools/``.

1. Messages
===========

The job of ``make equivalence-final`` on ``final.v`` of run signoff-01::

    diagnosis: registers without partner (clock gates): candidate u_corr.u_d_gate.u_cell_leaf1,
      candidate u_corr.u_d_gate.u_cell_leaf10, ... and 249 more
    diagnosis: 3115 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same job on the final netlist of trial x1, without gate copies::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
      with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

2. Jobs
=======

Each attempt ran the job of ``make equivalence-final`` with the changes listed,
with three or four threads and the budget of one hour.

=====  ==============================================  =========================================
Job    Change to the job                               Verdict
=====  ==============================================  =========================================
A      none                                            no answer, no relation found (4 min)
B      ``registers: paired``,                          no answer, 3,173 registers unmatched
       ``cloned_gates: allow``, ``golden_x: free``
C      ``clock_gates: as_enables``,                    no answer, no relation found
       ``cloned_gates: allow``
D      as C, ``mode: settled``                         no answer, no relation found
E, F   copies renamed ``_copyN`` (synthesis' naming    no answer, the renamed copies unmatched
       of copies), jobs A and C
G      as C, reset named                               stopped after 27 minutes, as H ran alike
H      as C, ``mode: reset``, reset named              budget spent after 2,863 s, no relation
I      as C, ``test_mode`` held at 0 as well           no answer, no relation found
K      as B, ``test_mode`` held at 0 as well           no answer, 3,173 registers unmatched
L      as I, ``mode: settled``                         no answer, no relation found
M      as I, reset named                               stopped after 22 minutes, to free memory
                                                       for the whole run signoff-02
=====  ==============================================  =========================================

With the naming of run rtl-01, synthesis names array registers as bits,
and the reference has to be written the same way (``gatesyn ref --names slang``,
in ``tools/flow.mk``). Without that, the proof of a final netlist
of the new naming found 6,255 registers without partner. With it, the
placed netlist of run signoff-02 is proved (``EQUIVALENT (exit 0)``), and
its final netlist, which has the copies, still gives no answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

