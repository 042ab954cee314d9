.. ==========================================================================
.. eco-02.rst  Counter clear ECO with the old cones kept, whole sign-off
.. ==========================================================================

=================================================================
Run eco-02: counter clear ECO, old cones kept, whole ECO sign-off
=================================================================

1. Run
======

The ECO was rebuilt by ``make LAYOUT=eco gds`` at commit b22b256, which
holds the fixes of run eco-01 (the old read-data cones kept in place, start
cells locked through repair, twice the flow's hold margin for the new logic,
and the clear register in a shortest core chain) and the model and bench
patches. The stages took 1.5 minutes at 8 threads, and a second build gave
the same DEF, byte for byte (the GDS differs in its time stamps). The
whole sign-off then ran on
``signoff/winterset-eco.toml`` at 8 threads (``--out`` a scratch folder,
no ``--record``).

2. The change by kind
=====================

=============================================  =======
Kind                                           Cells
=============================================  =======
Clear gates (433 ``nor2b_1``, 15 ``mux2_1``)   448
Strobe buffers (56 ``buf_2``, 7 ``buf_4``)     63
New scan registers (``sdfrbpq_1``)             2
Read-data, request and clear cones             235
The ECO's own cells                            748
Repair on global routes                        89
Old read-data cones, kept and driving nothing  245
=============================================  =======

The held request bit takes ``clknet_leaf_11_host_clk`` and scan chain 15
ahead of ``u_host.u_bus.cfg_enable``. The clear register takes
``clknet_leaf_648_clk_trunk_4`` and chain 10 (1,605 flip-flops before)
ahead of ``BYPASS_L0P1`` bit 7, 233 um away. The legalizer moved 106 new
cells over 12 rows (up to 104 um), because the kept cones fill the sites
around the host registers.

Of the 1,440 nets that the edit touched, the sign-off counts 1,723 as
rerouted, since the router also moved wires of neighbouring nets.

3. Sign-off
===========

Every check passed but ``record``, which needs a run with ``--record``::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 694 s
    PASS  coverage     3 of 3 items passed, 907 s
    PASS  slack        36 of 36 items passed, 1133 s
    PASS  gatesim      24 of 24 items passed, 1371 s
    PASS  frozen       7 of 7 items passed, 1507 s
    PASS  mutants      2 of 2 items passed, 1595 s
    PASS  power        4 of 4 items passed, 1635 s
    PASS  rtl          7 of 7 items passed, 3305 s
    PASS  drc          3 of 3 items passed, 3514 s
    PASS  lvs          12 of 12 items passed, 3524 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for winterset-eco
    SIGNOFF FAIL winterset-eco (not signed off): 30 passed; failed: record

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree, with the two new sinks as its only exceptions::

    cells_added=837 cells_removed=0 cells_resized=0 cells_moved=0
    nets_rerouted=1723

The goals held: 837 cells added against at most 1,496 (twice the ECO's own
748), none moved and none removed. The whole run took 59 min 24 s.

4. Paths through the new logic
==============================

The worst paths through the new cells, from the ECO's final database and
its extracted parasitics, are listed below.

==========================================  =======  ==========================================================
Path                                        Slack    From, to
==========================================  =======  ==========================================================
Setup through a clear gate, slow            +0.695   ``u_sched.u_issue.ev_bubble[1]`` to ``BUBBLES`` bit 31
Setup through the strobe tree, slow         +4.838   ``clear_q`` to ``EARLY_ENDS`` bit 18
Setup through a read-data cone, slow        +1.208   ``reg_addr[5]`` to ``reg_rdata[14]`` (host, 9 ns budget)
Setup into the clear register, slow         +5.710   ``cfg_ack`` to ``clear_q``
Hold through a clear gate, fast             +0.257   ``u_ctx.byp_hit[0]`` to ``BYPASS_L0P0`` bit 0
Hold through a read-data cone, fast         +0.054   ``cfg_lock[31]`` to ``reg_rdata[31]``
Hold into the clear register, fast          +0.518   ``u_cfg_req.q`` to ``clear_q``
==========================================  =======  ==========================================================

The clear gate adds one cell at the end of the counter's carry chain::

    0.264    8.893 v _141475_/Y (sg13g2_nand2_1)
    0.139    9.032 ^ _141528_/Y (sg13g2_xnor2_1)
    0.187    9.219 ^ eco_u_host.u_core.g_event[7].value[31]$_DFF_PP0__clear/Y (sg13g2_nor2b_1)
    0.000    9.220 ^ u_host.u_core.g_event[7].value[31]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
             0.695   slack (MET)

5. Before and after
===================

The ECO against release run release-1.1b is listed below. Setup, hold and
power are the sign-off's, insertion delay and skew the project's clock
report at the slow corner, and cell area that of ``make cell-area``.

=============================================  =============  =============
Figure                                         release-1.1b   eco-02
=============================================  =============  =============
Setup slack, worst over modes and corners      +0.184 ns      +0.184 ns
Hold slack, worst                              +0.054 ns      +0.052 ns
``core_clk`` insertion delay, slow             2.939 ns       2.939 ns
``core_clk`` skew, slow                        0.438 ns       0.438 ns
``core_clk`` sinks                             24,098         24,099
``host_clk`` insertion delay, slow             0.518 ns       0.545 ns
``host_clk`` skew, slow                        0.009 ns       0.028 ns
Port registers, furthest from the mean, slow   0.184 ns       0.185 ns
Power, sustained workload                      186.53 mW      186.58 mW
Clock network power                            31.92 mW       31.94 mW
Routed utilization (layout check)              60.65%         60.77%
Registers                                      24,244         24,246
Logic cells                                    84,361         84,987
Logic area                                     858,073 um2    863,996 um2
Buffers and inverters                          41,116         41,260
Buffer and inverter area                       282,899 um2    284,023 um2
Hold buffers                                   4,317          4,382
Hold buffer area                               47,131 um2     48,071 um2
Clock buffers and gates                        5,794          5,794
=============================================  =============  =============

The host clock's skew rose because the held request bit was legalized
76 um from its leaf's sinks, where the kept cones leave no free site. It
lies 0.021 ns from the mean, against 0.6 ns of skew allowed and 0.3 ns for
a port register.

The project's checks on this build passed: the clock report at every mode
and corner, the timing paths, the four-state reset check of the patched
netlist (27,070 core and 10,828 host cycles, no unknown), the scan shift of
all 16 chains (chain 10 now 1,606 flip-flops, chain 15 158), the routed
layout check (60.77%), the equivalence proof of the final netlist
(EQUIVALENT), and the hand-off LEF, which is byte for byte release 1.1's.

6. Weaknesses and what was not checked
======================================

The sign-off's mutant draw reached one mutant of the new logic
(``clear_q`` stuck at 0, caught by ``regs``). Further draws with seeds 2
to 4 reached no other mutant of the new logic, and the draw of seed 3 fell
to 80% (24 of 30) on release 1.1 logic and on bit 11 of ``BYPASS_L0P0``,
which no run within the bench's time reaches. The bench cannot place a
snapshot in the clear cycle itself from the ports, nor the absolute cycle
of the internal events, so those rules rest on sweeps around each event.
The zero-delay simulation cannot show a strobe cut by a reset between its
buffers. The kit's extra DRC rules were not run on this GDS.
