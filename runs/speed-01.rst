.. ==========================================================================
.. speed-01.rst  Layout trials of the 133 MHz grade
.. ==========================================================================

=========================================
Run speed-01: layout trials at 7.5 ns
=========================================

1. Runs
=======

The trials below built the merged RTL of release 2.0 at a core period of
7.5 ns (``make finish LAYOUT_PERIOD_NS=7.5``, 5 or 6 threads) in the work
tree on top of commit 4b41a0b, beside the 8.0 ns release runs of run
merge-01. Each trial changed the flow from the one before it for the cause
that the one before showed. Trial k is the flow that was committed.

2. Placed timing and the RTL
============================

Synthesis at 7.5 ns gave 129,752 cells with 24,246 registers and met the
clock by its own estimate with 0.16 ns to spare. With the flow of release
1.2 at 7.5 ns (trial a), placed setup at the slow corner with scan
flip-flops, clock gates, the 5% derates and 0.24 ns of uncertainty was
-0.26 ns (TNS -3.27 ns), 3.5% of the period, and every one of the worst
endpoints was an SRAM read into its capture register::

    u_packer.cap_q[46]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    6.93    7.19   -0.26 (VIOLATED)
    u_packer.cap_q[43]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    6.92    7.14   -0.22 (VIOLATED)
    u_bank[6].u_unit.rdata[33]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    6.93    7.03   -0.11 (VIOLATED)

The worst of them ran through four inverters from ``A_DOUT[14]`` of a
result ring to a register that placement had pulled toward its loads. No
logic path was within the plan's 5% of the period, the nine-cycle loop and
the bypass included, so the RTL of release 2.0 is release 1.2's with the
clear merged, and no stage was added anywhere (design review SG-1). Once
the capture registers stood at their pins (trial c), placed setup was
+0.16 ns with TNS 0, again on SRAM reads alone.

3. Trials
=========

The trials are listed below with their result and the cause found.

=====  ==============================================  ====================================================
Trial  Change                                          Result and cause
=====  ==============================================  ====================================================
a      flow of release 1.2 at 7.5 ns, through          placed -0.26 ns, SRAM reads only (section 2)
       placement
b      capture registers moved to their pins after     stopped: 497 of 576 found, since the timing-driven
       the timing-driven placement                     placement had put inverter pairs in front of 79
c      moved before it and held there                  placed +0.16 ns; the first SRAM branches, one buffer
                                                       from a common net, arrived 0.24 ns to 0.77 ns late,
                                                       and setup after the tree was -0.88 ns
d      branch point tried level by level               stopped: no level reached bank 2 in time
e      ``sg13g2_buf_16`` head, best branch kept        banks 6 and 7 short by 0.22 ns and 0.46 ns
f      repeaters every 400 um on a straight way        worse: the estimate, like the router, takes a wire
                                                       over the SRAM column the long way round (0.22 pF for
                                                       340 um where 0.07 pF was expected)
g      the way runs round the column                   routed, setup -0.020 ns on ``scan_en`` into the host
                                                       domain (bounded by the functional crossing bound in
                                                       the flow's constraints) and -0.010 ns on
                                                       ``smp_tag[10]``, hold +0.054 ns
h      ``scan_en`` bounded by the shift period in the  flow setup +0.221 ns, hold +0.053 ns; sign-off
       flow's constraints; routed ECO stage            ``slack`` at 7.5 ns passed (+0.226 ns, +0.050 ns),
                                                       but insertion 3.070 ns, and legalization had spread
                                                       capture registers up to 242 um from their pins with
                                                       buffers in front (layout check ``captures`` failed)
i      capture registers on legal sites at their       captures within 36.7 um; insertion 3.460 ns, skew
       pins, fixed                                     0.794 ns: the column's tree ran across the SRAMs and
                                                       its registers arrived 0.45 ns later than estimated
j      a spine east of the column with a root at       column within 0.01 ns of its estimate; insertion
       each channel's mouth                            3.056 ns, through a context entry's gated tree of
                                                       ``sg13g2_buf_4`` alone (1.33 ns below its gate)
k      ``sg13g2_buf_8`` allowed in the gated trees     passed, figures below
=====  ==============================================  ====================================================

In trial h the clock wire estimate of the layout stages was set from the
routed clock nets of run merge-01 (``scripts/clock_wire_rc.py``: 1.27e-3
ohm/um and 1.66e-4 pF/um, half the platform's resistance and 1.14 times its
capacitance). The routed ECO stage (``flow/eco.tcl``) found no violating
endpoint after routing in trials h to k and left the database unchanged.

4. Trial k
==========

The figures of trial k's routed layout are listed below, each from the
project's check named.

==================================  =====================  ================================
Figure                              Value                  Check
==================================  =====================  ================================
Setup, flow constraints at 7.5 ns   +0.504 ns              ``finish.log``, layout gate
Hold, fast corner                   +0.040 ns              ``finish.log``, layout gate
Router markers                      0                      layout gate
``core_clk`` insertion, skew        2.842 ns, 0.568 ns     ``make clock-report``, slow
Port registers from the mean        0.128 ns at most       ``make clock-report``
Routed utilization                  60.64%                 ``make layout-check-routed``
Capture registers from their pins   36.7 um at most        ``make layout-check-routed``
SRAM clock offsets, slow            0.486 ns to 0.531 ns   ``scripts/sram_clocks.tcl``
SRAM read slack, slow               +0.504 ns at least     ``scripts/sram_clocks.tcl``
Hold buffers                        3,239 cells,           ``make cell-area`` (release 1.2:
                                    34,241 um2             48,071 um2)
==================================  =====================  ================================

From the clock report, slow corner::

    core_clk   24099 sinks  insertion 2.842 ns (earliest 1.565)  skew 0.568 ns  mean 2.465 ns
    CLOCK REPORT PASS func slow

The first release run of trial k's flow (commit 6a8f653) stopped at the
sign-off's ``equiv``, 0 of 1: the spine buffers carried the names of their
own output nets (``clk_spine_0`` to ``clk_spine_3``), which a Verilog
netlist cannot hold. A search of trial k's netlist for names that are both
a cell and a wire found these four alone. They were renamed in commit
ec1234e, which changes no place or connection.

5. Not run
==========

Trial k has not been through a whole sign-off, the power check included,
at either period. Its skew of 0.568 ns is 0.032 ns under the limit.
