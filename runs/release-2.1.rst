.. ==========================================================================
.. release-2.1.rst  Release run of release 2.1, both speed grades
.. ==========================================================================

=====================================================
Run release-2.1: one layout at 8.0 ns and at 7.5 ns
=====================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran at 8 threads on a clean clone
of commit 75b49ca, the last commit that changes an input of the layout,
the bench or a sign-off configuration, from 15:36:38 to 17:05:43 UTC
(89 min 5 s). It built the layout at 7.5 ns to GDS, ran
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
failed, as it must, on the 133 MHz grade's verdict alone. The DEF is byte
for byte that of run skew-01, built in the work tree at the same thread
count.

2. What the release mends
=========================

=====  =================================================  ===================================================
Item   Mend                                               Test that failed before, and this run
=====  =================================================  ===================================================
1      slots served by an age matrix recorded as each     ``gaps`` (``segment_order``): on the RTL of
       segment starts, not by a 3-bit wrapping number     release 2.0 "no sample or result word moved for
                                                          10000 cycles ... STATUS 0x0000003e" and "records
                                                          out of segment order"; passes here at both periods
2      ``cs_end`` given with the early end itself         ``early`` (``early_end_skid``, ``early_end_flush``):
                                                          on release 2.0 "waited over 300 cycles in the skid
                                                          register" and "the pending peak ... was not queued
                                                          at the tag change"; passes here at both periods
3      each reset enters the other domain's crossing      read from the RTL (design review RC-1 to RC-4);
       ends at an edge of that domain's clock; the        ``core_reset``, ``host_reset`` and ``resets`` pass;
       snapshot and interrupt handshakes on the host      ``crossings`` 7 of 7 and ``slack`` 36 of 36, with
       reset alone                                        recovery and removal, in both grades
4      skew over every sink; spine and SRAM branches on   clock report 0.477 ns over every sink (1.060 ns on
       Metal4 and Metal5; SRAM clocks no earlier than     release 2.0's layout, run skew-01)
       the latest register less 0.40 ns
=====  =================================================  ===================================================

The mutation check found a new survivor in the changed host port
(``is_cfg`` with its ``ADDR_CORR_CFG`` term stuck at 1). The ``regs`` run
now checks that host-domain accesses are acknowledged in the next cycle
while a configuration transfer runs, which fails on that mutant ("write of
0x00000007 to 0x05 during a configuration transfer acknowledged after 4
host cycles, expected 1"). In this run the only survivor is mutant 104 of
release 2.0, a lost reset of the detector's ``out_valid``.

3. The 133 MHz grade
====================

At 7.5 ns every check of the layout passed: ``slack`` 36 of 36 (setup
+0.173 ns, hold +0.049 ns), ``clocks`` 16 of 16, ``electrical``,
``constrained``, ``sdc``, ``power`` (200.43 mW against the 202.7 mW goal),
``drc``, ``lvs`` and the goals. What is open has one cause, the
``backpressure`` run's timed clear checks, which take two host periods to
be five core periods (40 ns, true at 8.0 ns only); every existing run and
check of the bench is kept as it is::

    OPEN  bench        15 of 16 items passed, 94 s
    OPEN  coverage     1 of 2 items passed, 98 s
    OPEN  mutants      0 of 1 items passed, 284 s
    OPEN  gatesim      22 of 24 items passed, 987 s

Each is a row of ``signoff/pending``. Coverage, mutants and all 24 netlist
runs pass at 8.0 ns on the same RTL and netlists.

4. Before and after
===================

The figures of release run release-2.0 and of this run are listed below.
Slack is the sign-off's worst over modes and corners.

=====================================  ===================  ===================
Figure                                 release-2.0          release-2.1
=====================================  ===================  ===================
Setup at 8.0 ns                        +1.004 ns            +0.673 ns
Setup at 7.5 ns                        +0.504 ns            +0.173 ns
Hold, fast corner                      +0.054 ns            +0.049 ns
``core_clk`` insertion, slow           2.842 ns             2.928 ns
``core_clk`` skew, every sink, slow    1.060 ns             0.477 ns
``core_clk`` skew, registers alone     0.568 ns             0.388 ns
Port registers from the mean           0.128 ns             0.133 ns
SRAM clock offsets, slow               0.486 to 0.531 ns    0.113 to 0.343 ns
SRAM read slack at 7.5 ns, slow        +0.504 ns            +0.172 ns
Power at 8.0 ns                        187.64 mW            188.07 mW
Power at 7.5 ns                        199.94 mW            200.43 mW
Clock network at 8.0 / 7.5 ns          33.2 / 35.4 mW       33.9 / 36.2 mW
Static IR drop at 8.0 ns               0.057%               0.061%
Routed utilization                     60.64%               60.76%
Registers                              24,246               24,249
Synthesized cells                      129,741              129,348
Hold buffers                           34,241 um2           44,464 um2
                                       (3,239 cells)        (4,045 cells)
Loop and bypass at 7.5 ns              +0.864 / +0.900 ns   +0.841 / +0.946 ns
=====================================  ===================  ===================

The smaller SRAM offsets cost the reads 0.3 ns of slack at 7.5 ns, and the
worst setup path of the layout is now ring 0's read (+0.172 ns). Hold
buffers grew by 10,223 um2. The later SRAM clocks take hold margin from
the SRAM inputs, which get 0.07 ns more hold margin in the repair than the
rest, and are the likely cause; the buffers were not counted by endpoint.
From the clock report at the slow corner::

    core_clk   24101 sinks  insertion 2.928 ns (earliest 2.196)  skew 0.477 ns  mean 2.567 ns
      earliest sink     2.312 ns u_bank\[1\].u_unit.u_sram.u_macro/A_CLK
      latest sink       2.789 ns u_ctx.g_entry\[17\].value_q\[19\]$_DFF_PP0_/CLK
      registers alone   0.388 ns skew, 2.401 to 2.789 ns
    CLOCK REPORT PASS func slow

The GDS has SHA-256 3de37a1951e827da... and the DEF 125888cc75a3b2df...
The sign-off figures of both configurations were written to
``runs/signoff.csv``.

5. Not run
==========

Power was computed at the typical corner only. The kit's extra DRC rules
ran on this GDS in a run of their own after this one (run extra-drc-07:
0 errors in all six decks).
