.. ==========================================================================
.. rtl-01.rst  Diagnosis of the rtl check's failure in run signoff-01
.. ==========================================================================

==============================================
Run rtl-01: array register names in synthesis
==============================================

1. Symptom
==========

The sign-off's ``rtl`` check of run signoff-01 failed on 4,417 of 24,516
registers and on the A_MEN, A_REN and A_WEN inputs of both result-ring
SRAMs, while the equivalence tool proved ``synth.v`` equal to the RTL and
the sign-off's ``equiv`` check proved the final netlist equal to
``synth.v``. Its ``points.txt`` held 44 differing points, 933 undecided
registers and 4,379 unmatched ones::

    differs registers u_corr.u_projection.exact[0]
    differs registers u_lane[0].u_unit.valid_pipe[1]
    differs registers u_packer.men_q[0]
    unmatched registers u_sched.status_q[12]
    unmatched registers u_ctx.g_entry[10].value_q[74]
    only in the final netlist: u_corr.u_projection.level2[0][0]
    only in the RTL: u_corr.u_projection.level2[108]
    only in the final netlist: u_lane[0].u_unit.valid_pipe[8]

2. Cause
========

The check reads the RTL with read_slang into Yosys, which flattens an
unpacked array into one vector, last element first, and names its bits by
their place in that vector. Synthesis named the same registers by element
(``m[3][7]``). Its own reference for the equivalence tool follows its own
naming, so the proof could not show the difference. The check pairs
registers by name, so it compared different registers.

A four-register test module, read both ways, showed the rule. For
``logic p [1:8]`` the sign-off's reading names ``p[8]`` as bit 0, and for
``logic [1:0] m [4]`` it names ``m[3][0]`` as bit 0::

    p  ['op[7]', 'op[6]', 'op[5]', 'op[4]', 'op[3]', 'op[2]', 'op[1]', 'op[0]']
    m  ['om[6]', 'om[7]', 'om[4]', 'om[5]', 'om[2]', 'om[3]', 'om[0]', 'om[1]']

So ``valid_pipe[1]`` of the netlist (the first stage) was compared with the
seventh stage of the RTL, ``exact[0]`` with ``exact[15]``, and every
two-dimensional name (``level2[0][0]``) had no partner at all. Registers fed
by wrongly paired ones then differed or stayed unmatched in turn, which
reached the ring SRAMs' enables through the packer's queue.

3. Fix
======

Synthesis reads the RTL with arrays named by their place in the flattened
array (``tools/synth.tcl``), which follows the same order. No RTL changed.
Every flip-flop name of the netlists was looked up among the register names
of the sign-off's reading of the RTL.

========================================  ===========  ===========
Flip-flops of synth.v                     signoff-01   after fix
========================================  ===========  ===========
in all                                    24,244       24,244
name not a register of the RTL reading    6,344        207
========================================  ===========  ===========

The 207 left are bits that the reading holds constant from reset
(reserved bits of ``cfg_lock``, tap coefficients with fixed low bits and
the like); in run signoff-01 no bit of that kind was among the failing
points.

4. Result
=========

In the whole run signoff-02 (commit e980fdd, from a clean clone) the
check found no differing point: its only failures were the two pending
rows of run signoff-01, under which nothing failed any more. 912 of 75,666
compare points rest on its 20,000 random cycles, as the check allows::

    FAIL  rtl          7 of 9 items passed, 4188 s
            fail pending/registers: nothing fails under the pending row winterset:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row winterset:rtl:macros: remove the row
            note: not a full proof: 912 of 75666 compare points rest on 20000 random cycles

The two rows are removed.
