.. ==========================================================================
.. skew-01.rst  Clock skew over every sink, SRAM clocks included
.. ==========================================================================

=================================================
Run skew-01: skew over registers and SRAM clocks
=================================================

1. Runs
=======

The clock report of release 2.0 took the skew over the registers alone
(0.568 ns at the slow corner), while the clocking document defines it over
every sink. With the SRAM clock pins counted, the report on the release
2.0 layout (commit fcc28d9, rebuilt in a clean clone) fails::

    core_clk   24099 sinks  insertion 2.842 ns (earliest 1.565)  skew 1.060 ns  mean 2.465 ns
      earliest sink     1.647 ns u_bank\[5\].u_unit.u_sram.u_macro/A_CLK
      latest sink       2.707 ns u_ctx.g_entry\[2\].value_q\[65\]$_DFF_PP0_/CLK
      registers alone   0.568 ns skew, 2.139 to 2.707 ns
    FAULT core_clk skew 1.060 ns is over 0.600 ns

The trials below built the RTL of release 2.1 (the slot order, early end
and reset crossing mends) at 7.5 ns with ``make finish THREADS=8`` in the
work tree, then ran ``make clock-report sram-clocks``. Trial b is the flow
of commit bd83578.

2. Cause
========

The clock path of the earliest register, a bank channel register, was
compared at the tree stage (``CLOCK_DB=4_cts.odb``, estimated wires) and
routed. The net from the column root to the first spine buffer took
0.436 ns estimated and 0.204 ns routed, and the next two spine stages
0.23 ns estimated against 0.17 ns routed, 0.36 ns in all. The estimate
prices every clock net with the mean clock wire (section 7 of the clocking
document, mostly Metal2 and Metal3), while the router took the long spine
nets on the upper layers. The channel roots were padded to the tap by the
estimate and so arrived 0.25 ns to 0.35 ns early. The SRAM clocks were a
further 0.45 ns early on purpose. Given Metal4 and Metal5, the estimate put
the outputs of the three spine buffers at 0.761 ns, 0.935 ns and 1.108 ns
(0.956 ns, 1.187 ns and 1.416 ns before), against 0.714 ns, 0.885 ns and
1.048 ns routed.

3. Trials
=========

=====  ==================================================  ==================================================
Trial  Change                                              Result, slow corner
=====  ==================================================  ==================================================
a      spine on Metal4 and Metal5; no SRAM clock before    skew 0.605 ns, registers alone 0.388 ns; ring 0's
       the latest register less 0.40 ns                    clock 2.193 ns, 0.17 ns earlier than estimated,
                                                           through a 1.0 ns branch on the mean clock wire
b      the SRAM branches' long nets on Metal4 and Metal5   skew 0.477 ns, registers alone 0.388 ns
=====  ==================================================  ==================================================

From the clock report of trial b::

    core_clk   24101 sinks  insertion 2.928 ns (earliest 2.196)  skew 0.477 ns  mean 2.567 ns
      earliest sink     2.312 ns u_bank\[1\].u_unit.u_sram.u_macro/A_CLK
      latest sink       2.789 ns u_ctx.g_entry\[17\].value_q\[19\]$_DFF_PP0_/CLK
      registers alone   0.388 ns skew, 2.401 to 2.789 ns
    CLOCK REPORT PASS func slow

The tree stage put the latest register at 2.864 ns (late) and the SRAM
floor at 2.464 ns. The SRAM offsets from their capture registers came out
0.11 ns to 0.34 ns, and the reads kept 0.17 ns (ring 0) to 0.41 ns of slack
at 7.5 ns (``SRAM CLOCKS PASS`` at both corners). After routing, setup
slack was +0.172 ns and hold +0.053 ns.

4. Sign-off checks on trial b
=============================

``signoff run signoff/winterset-133.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,equiv,rtl,routing,antenna,corners,parasitics``
passed every one of those checks (setup +0.173 ns, hold +0.049 ns at
7.5 ns; ``slack`` 36 of 36); ``--only lock,design,structure,crossings`` on
``signoff/winterset.toml`` passed, with the new reset stages. The whole
sign-off of both grades is the release run's.
