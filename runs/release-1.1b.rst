.. ==========================================================================
.. release-1.1b.rst  Release run of version 1.1, second candidate
.. ==========================================================================

======================================================
Run release-1.1b: release of version 1.1 (candidate 2)
======================================================

1. Run
======

The first candidate of version 1.1 (run release-1.1, commit 2ef962c)
passed the sign-off at 192.8 mW, 2.8 mW above the power target of 10%
below release 1.0. This second candidate, commit 0f4c793, keeps the RTL,
outline, port budgets, clocks, corner RC and constraints of the first and
changes the placement and the clock trees (section 2).
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 0f4c793: the flow from synthesis to GDS in 9 minutes, the whole
sign-off in 3,886 s with the kit's main DRC rules, then the project's own
checks. The verdict was::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote its figures to ``runs/signoff.csv``. Every project
check of the target passed, and the make target ended with
``signoff: sign-off and project checks passed``. The lines of the layout,
timing and power checks were::

    PASS  equiv        6 of 6 items passed, 652 s
    PASS  slack        36 of 36 items passed, 1290 s
    PASS  gatesim      24 of 24 items passed, 1645 s
    PASS  power        4 of 4 items passed, 2016 s
    PASS  clocks       16 of 16 items passed, 2082 s
    PASS  mutants      2 of 2 items passed, 3006 s
            note: survivor 104 (control): rtl/corr_detect.sv:137: u_corr.u_detect.out_valid is never reset
    PASS  ir           2 of 2 items passed, 3312 s
    PASS  rtl          7 of 7 items passed, 3452 s
    PASS  routing      6 of 6 items passed, 3468 s
    PASS  drc          3 of 3 items passed, 3822 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 3886 s
    figures: ... power_mw=186.53 period_ns=8 setup_slack_ns=0.18384 hold_slack_ns=0.05422 ...

The project checks gave::

    CLOCK REPORT PASS func slow      (and typ, fast, and the shift mode)
    TIMING PATHS PASS func fast      (and shift fast, func slow)
    XCHECK PASS  8 s, build/winterset/xcheck/synth.log
    SCAN PASS  16 chains shifted in 5 s, build/winterset/scan/shift.log
    Routed utilization 60.65 % (cells 2839777 um2, macros 1453440 um2, core 7078207 um2)
    PASS  power breakdown  186.527 mW, 0.000 % off the sign-off's total
    LIBERTY CHECK PASS  slow: 80 figures of 19 ports
    LIBERTY CHECK PASS  fast: 80 figures of 19 ports

``make equivalence-final`` proved the final netlist equal to the RTL with
scan_en held at 0 (exit 0). The Liberty models agreed with the block's
timing within 17.1 ps at the slow corner and 9.9 ps at the fast one.

The worst setup path is an SRAM read at the slow corner, +0.184 ns
(``u_packer.g_ring[1]`` ``A_DOUT[10]`` to ``u_packer.cap_q[10]``), as in
the first candidate (+0.327 ns there). The worst hold, +0.054 ns at the
fast corner, is a scan path between host registers (``cfg_lock[6]`` to
``irq_stat_q[2]``). The two paths that issue 11 named from release 1.0
stay far from binding: the bypass into the context read register has
+1.124 ns at worst and the nine-cycle loop +0.896 ns (filter half sums,
lane 0), by the project's timing path report.

The flow gave the same layout as its trials: the clock report of this run
equals that of trial t9 to the picosecond, and the final DEF of trial t8
equalled that of the whole run of its settings.

2. Changes
==========

Placement (``tools/layout_hooks.tcl``, ``flow/place.tcl``). Placement runs
through the layout hooks, and the placer is asked to draw the registers of
one clock together. On this design it changed the spread of each gate's
registers by at most 6% and their sum by 0.4% (trial t8 against run
release-1.1), so its share of the saving is small (trial t7, run record
release-1.1, section 6).

Trees (``flow/config.tcl``). The gated trees take ``sg13g2_buf_4`` below
their ``sg13g2_buf_8`` root, and the free tree ``sg13g2_buf_4`` alone at
its leaves, at a slew aim of 0.15 ns (0.12 ns before). Alone, these
settings broke the clock targets (trial t8 and its whole run in run record
release-1.1, section 6: insertion 3.086 ns, skew 0.637 ns).

Gated trees by place alone (``flow/cts.tcl``, doc/clocking.rst section 1).
The gated trees of trial t8 were read tree by tree: the tree builder's log
gave each gate's sinks, buffers and leaf buffers, and a script over the
routed database gave each gate's register spread and latency. The builder
had planned skew on purpose for the data paths ("The tree has skew on
purpose, planned within 69 ps"), and in the widely spread gates gave most
registers a leaf buffer of their own: the context read stage of lane 0 had
148 leaf buffers for 155 registers (fanout 1 on 141 of them), the read of
lane 1 107 for 155. Those per-register leaves made the gated trees deep
and slow (the latest registers, in the context entries, 1.2 to 1.4 ns
below their gates, routed), and cost buffers that run behind the mostly
enabled read gates. The gated trees are now built by the registers' places
alone (``-no_timing``); the trees above the gates still plan their skew as
before.

3. Trials
=========

All trials started from the placement of trial t8. Clock figures are from
the project's clock report at the slow corner; at the clock-tree stage on
estimated wires, after routing on the flow's slow SPEF. Power is the
sign-off's power check alone, with its own ``--out``.

=====  ==================================  ========  =================  =================  ========
Trial  Gated trees                         Gated     Tree stage:        Routed:            Power
                                           buffers   insertion, skew    insertion, skew    (mW)
=====  ==================================  ========  =================  =================  ========
t8     skew planned for data paths         6,244     3.010, 0.341       3.086, 0.637       188.99
t9a    as t8, clusters at most 100 um      9,880     3.171, 0.260       not routed
t9b    as t8, clusters at most 200 um      6,313     3.088, 0.256       not routed
t9     by place alone (``-no_timing``)     4,011     2.909, 0.252       2.939, 0.438       186.53
t10    as t9, and the trees above too      4,011     3.225, 0.143       not routed
=====  ==================================  ========  =================  =================  ========

Trials t9a and t9b first took the single-register leaves for an effect of
the cluster span; bounding it gave more buffers or the same, so it is not
the cause. t10 built every tree by place alone: its skew fell to 0.14 ns,
but the builder then delayed every register to the latest, and the
insertion delay went over 3.0 ns. Without the planned skew in the gated
trees, the repair after the tree added 2,446 buffers against 646 in t8,
and met setup with +0.185 ns in the flow. Trial t9's layout also passed
the sign-off's ``slack``, ``clocks`` and ``electrical`` checks alone
(setup +0.184 ns, hold +0.054 ns, skew figure 0.467 ns) before this run.

4. Before and after
===================

Release 1.0 is run release-1.0 (commit 84f1fc3), the first candidate of
1.1 run release-1.1 (2ef962c). Power is the sign-off's on the sustained
workload, by class from ``make power-breakdown``; area by class from
``make cell-area``; insertion delay and skew from the project's clock
report at the slow corner, with the sign-off's mean arrival and skew
figure beside them.

=====================================  ==============  ==============  ==============
Figure                                 release-1.0     release-1.1     release-1.1b
=====================================  ==============  ==============  ==============
Total power (mW)                       211.1           192.8 (-8.7%)   186.5 (-11.6%)
Clock network power (mW)               56.8            38.4            31.9
Clock buffers, ungated (mW)            31.7            23.5            21.5
Clock buffers, gated (mW)              15.9            14.6            10.1
Clock gates (mW)                       9.2             0.3             0.4
Registers (mW)                         101.8           101.1           101.1
Other cells and SRAMs (mW)             52.5            53.3            53.5
Registers (um2)                        1,540,368       1,540,946       1,541,218
Clock gates (um2)                      75,107          3,917           3,917
Clock buffers, ungated (um2)           42,165          31,393          28,553
Clock buffers, gated (um2)             113,952         109,575         59,373
Hold buffers (um2)                     26,180          41,445          47,131
Other buffers and inverters (um2)      262,751         285,734         282,899
Logic (um2)                            857,168         858,269         858,073
Routed utilization                     62.02%          61.36%          60.65%
Setup slack, worst (ns)                +0.151          +0.327          +0.184
Hold slack, worst (ns)                 +0.029          +0.050          +0.054
Insertion delay, slow (ns)             2.264           2.898           2.939
Skew over registers, slow (ns)         0.298           0.534           0.438
Sign-off mean arrival, skew (ns)       2.228, 0.387    2.510, 0.563    2.563, 0.467
=====================================  ==============  ==============  ==============

The total is 11.6% below release 1.0, 3.5 mW under the 190.0 mW asked.
The clock network lost 24.9 mW against release 1.0: 8.8 mW in the clock
gates, 10.2 mW in the ungated buffers and 5.8 mW in the gated ones, which
number 4,011 against 6,664 in the first candidate and hold 59,373 um2
against 109,575. The registers take 101.1 mW, 54% of the total, which the
tree does not reach. Hold repair took 5,686 um2 more than in the first
candidate, and routed utilization fell by 0.71 points to 60.65%.

5. Power by class
=================

``make power-breakdown`` on this run gave the table below.

============================  =======  ========  =========  =======  =======  =========
Class                           Cells  Internal  Switching  Leakage    Total  Share (%)
============================  =======  ========  =========  =======  =======  =========
Clock buffers, ungated          1,656     9.705     11.798    0.001   21.503       11.5
Clock buffers, gated            4,011     3.902      6.156    0.002   10.059        5.4
Clock gates                       127     0.315      0.042    0.000    0.357        0.2
Registers                      24,244    90.755     10.346    0.017  101.119       54.2
SRAM macros                        11     7.601      0.097    0.004    7.702        4.1
Hold buffers                    4,317     0.915      0.237    0.001    1.153        0.6
Other delay cells                 142     0.044      0.041    0.000    0.086        0.0
Other buffers and inverters    41,116     2.458     17.567    0.004   20.029       10.7
Logic                          84,361     9.593     14.915    0.011   24.520       13.1
Fill, decap, antenna and tie  262,511     0.000      0.000    0.000    0.000        0.0
----------------------------  -------  --------  ---------  -------  -------  ---------
Total                         422,496   125.289     61.199    0.040  186.527      100.0
============================  =======  ========  =========  =======  =======  =========

6. Not run or open
==================

* The kit's extra DRC rules are not part of the sign-off run. Started on
  this run's GDS after it, five of the six decks ended with no error and
  extra0 had not ended after 2 h 0 min (run extra-drc-03). Run again on
  the same GDS in a session of their own, all six ended with no error,
  extra0 in 2 h 12.8 min (run extra-drc-04). The run on the first
  candidate's GDS was stopped for this one (run extra-drc-02).
* Power at the slow and fast corners was not computed.
* The flow's clock wire estimate is the platform's (0.145 fF/um); the
  clock nets of trial t8 were routed 36% on Metal3 and 40% on Metal4 in
  the gated trees, about 0.16 fF/um by the platform's layer values, so
  the routed skew exceeds the tree stage's (0.438 against 0.252 ns here).
  The estimate was not changed in this release.
