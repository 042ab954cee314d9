.. ==========================================================================
.. release-2.2.rst  Release run of release 2.2, both speed grades
.. ==========================================================================

=====================================================
Run release-2.2: one layout at 8.0 ns and at 7.5 ns
=====================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran at 8 threads on a clean clone
of commit 35bc45c, the last commit that changes an input of the layout,
the bench or a sign-off configuration, from 22:57:16 to 00:30:53 UTC
(93 min 37 s). It built the layout at 7.5 ns to GDS, ran
``signoff/winterset.toml`` at 8.0 ns and ``signoff/winterset-133.toml`` at
7.5 ns on it, then every project check, those that depend on the period
at both. Beside it ran only document edits and file reads. It ended
with::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    verdict PASS: build/signoff/winterset/report.json
    SIGNOFF OPEN winterset-133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    verdict OPEN: build/signoff/winterset-133/report.json
    signoff: failed: sign-off-133-verdict

Every project check passed: the clock report at every corner and mode,
the SRAM clock report at both corners, the four-state reset check, scan
shift through 16 chains, the routed layout check, the cell area, the proof
of the final netlist (``Verdict: EQUIVALENT (exit 0)``), the LEF check,
the Liberty check at both corners (80 figures each), and at 8.0 ns and
7.5 ns the timing path report and the power breakdown. ``make signoff``
failed, as it must, on the 133 MHz grade's verdict alone. The DEF and the
sign-off figures equal those of the work tree's layout of the same RTL at
the same thread count (trial runs of section 2).

2. What the release mends
=========================

Release 2.1 let three kinds of register that one reset leaves running take
values that this reset clears at once (design review RS-1 to RS-3). Each
such value now passes a stage and is passed on two ``core_clk`` edges
later, only if the edge between them has not seen the reset, through the
second stage of that reset's chain in ``rtl/reset_ctrl.sv`` (commit
e348cad).

=====  =================================================  ===================================================
Item   Mend                                               Test that failed before, and this run
=====  =================================================  ===================================================
RS-1   two core stages follow the host set while no       ``host_reset`` (``transfer_host_reset``, commit
       transfer is seen; the copy and the clear register  b7c4a12): a host reset at 15 points from the first
       load from the second, and only if the edge before  to the third core edge of a transfer; on the RTL of
       the load has not seen the host reset; load cycle   852b323 ``smp_ready`` fell at every point, 15 to
       and latency unchanged                              31 ns after the pin ("smp_ready low from ...
                                                          before its release"); passes here at both periods
RS-2   the interrupt set passes a stage that either       read from the RTL; ``core_reset``
       reset clears at a core edge and is sent two edges  (``interrupt_core_reset``, commit 1ea2396) shows
       later unless the core reset was seen               that a cause not yet sent is lost in a core reset,
                                                          and fails on the mutant that keeps the stage
                                                          through it ("IRQ_STAT reads 0x2 after the
                                                          release, expected 0")
RS-3   the snapshot passes a stage taken at the same      read from the RTL; the snapshot calibration and
       edge as before and is acknowledged two core        clear sweeps of ``backpressure`` pass with the
       cycles later; a stopped snapshot is taken again    snapshot edge unchanged (3 cycles after a read's
       after the release                                  first core edge)
=====  =================================================  ===================================================

Two existing checks of the bench met the mend:

* ECO-3 of ``host_reset`` judged a clear against the host reset pin itself,
  and expected one dropped when its load edge was the first core edge after
  the pin. Only release 2.1's at-once clear of the host set met that: no
  core register can see the pin before its next edge. The check now
  expects the clear when the load edge is at or before that first core
  edge, as interface section 7 states (commit 30e82b2). With the old
  criterion the mended RTL failed at one offset ("host reset 6 cycles into
  a clear transfer, load not before it"); with the new one the RTL of
  852b323 fails there ("load at or before the first core edge after it:
  SEGMENTS 17 of 17"), and this run passes with 12 clears loaded and 6
  dropped. Every other check is as it was.
* ECO-4 of ``core_reset`` fails at 7.5 ns alone. Section 4 gives the cause.

The stage registers cost power. On the work tree's layout of the mend
alone, sign-off gave 190.64 mW at 8.0 ns, over the 190.0 mW goal: the 206
new flip-flops took 1.06 mW in ``u_host`` at 5.4 uW each, and the layout
0.99 mW more in repair buffers on 2% more wire. The thirteen counters whose
increment is one event, and the snapshot stage, now run on gated clocks
(commit 35bc45c), which brought ``u_host`` to 2.28 mW and the block to
187.90 mW.

The mutation draw of the new RTL has two survivors. Mutant 105, a lost
reset of the detector's ``out_valid``, is release 2.0's mutant 104. Mutant
23 holds the read enable of packer ring 1's SRAM at 1, which reads it, or
writes through, in cycles whose output nothing captures; the draw of the
RTL before the counter gating set the same mutant aside by rule. No test
kills either and no proof was run. The core reset mutant that the first
draw of the mend left alive (``core_rst_edge_n`` stuck at 1) is killed by
the new ``core_reset`` check.

3. Figures
==========

The figures of release run release-2.1 and of this run are listed below.
Slack is the sign-off's worst over modes and corners.

=====================================  ===================  ===================
Figure                                 release-2.1          release-2.2
=====================================  ===================  ===================
Setup at 8.0 ns                        +0.673 ns            +0.741 ns
Setup at 7.5 ns                        +0.173 ns            +0.241 ns
Hold, fast corner                      +0.049 ns            +0.051 ns
``core_clk`` insertion, slow           2.928 ns             2.908 ns
``core_clk`` skew, every sink, slow    0.477 ns             0.570 ns
``core_clk`` skew, registers alone     0.388 ns             0.498 ns
Port registers from the mean           0.133 ns             0.228 ns
SRAM clock offsets, slow               0.113 to 0.343 ns    0.194 to 0.421 ns
SRAM read slack at 7.5 ns, slow        +0.172 ns            +0.241 ns
Power at 8.0 ns                        188.07 mW            187.90 mW
Power at 7.5 ns                        200.43 mW            200.23 mW
Clock network at 8.0 / 7.5 ns          33.9 / 36.2 mW       33.4 / 35.5 mW
Static IR drop at 8.0 ns               0.061%               0.051%
Routed utilization                     60.76%               61.09%
Registers                              24,249               24,449
Clock gates                            127                  141
Synthesized cells                      129,348              130,111
Hold buffers                           44,464 um2           35,513 um2
                                       (4,045 cells)        (2,933 cells)
Loop and bypass at 7.5 ns              +0.841 / +0.946 ns   +0.587 / +0.587 ns
Liberty check, largest difference      16.7 ps (slow)       8.9 ps (slow)
=====================================  ===================  ===================

The skew over every sink rose by 0.093 ns. Its ends are bank 7's SRAM
clock, at 2.199 ns, 0.17 ns earlier than its floor of the latest register
less 0.40 ns, and ``u_ctx.g_entry[7].value_q[140]`` at 2.769 ns behind its
gate; the earliest register is ``u_corr.group_im[2]`` at 2.272 ns. The
layout differs from release 2.1's throughout, and why bank 7's branch came
this early was not traced. The port register furthest from the mean is
``u_writer.skid_data_q[0]``, 0.228 ns early. The loop's worst stage is
lane 1's context read, the path that also holds the bypass figure. From
the clock report at the slow corner::

    core_clk   24301 sinks  insertion 2.908 ns (earliest 2.089)  skew 0.570 ns  mean 2.504 ns
      earliest sink     2.199 ns u_bank\[7\].u_unit.u_sram.u_macro/A_CLK
      latest sink       2.769 ns u_ctx.g_entry\[7\].value_q\[140\]$_DFF_PP0_/CLK
      registers alone   0.498 ns skew, 2.272 to 2.769 ns
    CLOCK REPORT PASS func slow

The GDS has SHA-256 b3e9eae016a6e852... and the DEF 4bb4712158374eaf...
The sign-off figures of both configurations were written to
``runs/signoff.csv``.

4. The 133 MHz grade
====================

At 7.5 ns every check of the layout passed: ``slack`` 36 of 36 (setup
+0.241 ns, hold +0.051 ns), ``clocks`` 16 of 16, ``electrical``,
``constrained``, ``sdc``, ``power`` (200.23 mW against the 202.7 mW goal),
``drc``, ``lvs`` and the goals. What is open comes from two bench runs::

    OPEN  bench        14 of 16 items passed, 103 s
    OPEN  coverage     1 of 2 items passed, 104 s
    OPEN  mutants      0 of 1 items passed, 254 s
    OPEN  gatesim      20 of 24 items passed, 958 s

``backpressure`` stops, as in release 2.1, on its timed clear checks,
which take two host periods to be five core periods. ``core_reset`` fails
ECO-4's order check: "request pending after a reset 8 cycles into its
transfer, not after an earlier one". A trace of ``cfg_ack``,
``cfg_ack_sync`` and ``core_rst_host_n`` in that run showed the cause. The
acknowledge of offset 7 toggled at 146,966.25 ns and the reset fell at
146,973.5 ns, with a host edge between them, so the host had the
acknowledge. For offset 8 they came at 148,691.25 ns and 148,701 ns with no
host edge between, and the reset reached the host end at the edge at
which the acknowledge would have. The writes start at multiples of 40 ns,
which at 7.5 ns put those two offsets on different core phases. Both
outcomes are those of interface section 5.4, and RTL 852b323 passed the
same check at any start time tried (0 to 100 ns). Each is a row of
``signoff/pending``, and coverage, mutants and all 24 netlist runs pass
at 8.0 ns on the same RTL and netlists.

5. Not run
==========

Power was computed at the typical corner only. The kit's extra DRC rules
were not part of this run (``extra_rules = false``); they ran on its GDS
afterwards (run extra-drc-08: 0 errors in all six decks).
