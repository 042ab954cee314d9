.. ==========================================================================
.. release-2.0.rst  Release run of release 2.0, both speed grades
.. ==========================================================================

=====================================================
Run release-2.0: one layout at 8.0 ns and at 7.5 ns
=====================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran at 8 threads on a clean clone
of commit ec1234e, the last commit that changes an input of the layout,
the bench or a sign-off configuration's checks, from 19:48 to 21:41 UTC.
It built the layout at 7.5 ns to GDS, ran ``signoff/winterset.toml`` at
8.0 ns and ``signoff/winterset-133.toml`` at 7.5 ns on it, then every
project check, those that depend on the period at both. The DEF is byte
for byte that of trial k of run speed-01, built at 5 threads. It ended
with::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL winterset-133 (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench; not applicable: frozen, rebuilt, levels, faults, record
    signoff: failed: sign-off-133

Every project check passed: the clock report at every corner and mode,
the SRAM clock report at both corners, the four-state reset check, scan
shift through 16 chains, the routed layout check, the cell area, the proof
of the final netlist (EQUIVALENT), the LEF check, the Liberty check at both
corners from the 7.5 ns constraints (80 figures each), and at 8.0 ns and
7.5 ns the timing path report and the power breakdown.

The first release run, on commit 6a8f653, stopped at ``equiv`` because the
spine buffers shared their nets' names (run speed-01, section 4).

2. The 133 MHz grade
====================

At 7.5 ns every check of the layout passed: ``slack`` 36 of 36, ``clocks``
16 of 16, ``electrical``, ``constrained``, ``sdc``, ``power``, ``drc``,
``lvs`` and the goals, ``period_ns`` at most 7.5 and ``power_mw`` at most
202.7 among them. What failed has one cause, the locked bench's
``backpressure`` run, whose timed clear checks take two host periods to be
five core periods (40 ns, true at 8.0 ns only)::

    OPEN  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=backpressure ... the timed clear checks need two host periods to be five core periods
            fail final/test=backpressure ... the timed clear checks need two host periods to be five core periods

The bench was listed in ``signoff/pending`` before the run. Coverage,
mutants and the two netlist runs were listed after it, with the same
cause, and ``signoff run signoff/winterset-133.toml --only
bench,coverage,mutants,gatesim`` on this run's layout then gave OPEN for
each of them. Coverage, mutants and all 24 netlist runs pass at 8.0 ns on
the same RTL and netlists. The 133 MHz grade is therefore not signed off.

3. Before and after
===================

The figures of release run release-1.2b and of this run are listed below.
Slack is the sign-off's worst over modes and corners.

=====================================  ===============  ===================
Figure                                 release-1.2b     release-2.0
=====================================  ===============  ===================
Setup at 8.0 ns                        +0.184 ns        +1.004 ns
Setup at 7.5 ns                        (about -0.32)    +0.504 ns
Hold, fast corner                      +0.052 ns        +0.054 ns
``core_clk`` insertion, slow           2.939 ns         2.842 ns
``core_clk`` skew, slow                0.438 ns         0.568 ns
Port registers from the mean           0.185 ns         0.128 ns
SRAM clock offsets, slow               within 0.11 ns   0.486 ns to 0.531 ns
                                       of the mean      (section 4)
Power at 8.0 ns                        186.58 mW        187.64 mW
Power at 7.5 ns                        -                199.94 mW
Clock network at 8.0 / 7.5 ns          31.9 mW          33.2 / 35.4 mW
Routed utilization                     60.77%           60.64%
Registers                              24,246           24,246
Logic                                  863,996 um2      868,811 um2
Buffers and inverters                  284,023 um2      279,069 um2
Hold buffers                           48,071 um2       34,241 um2
                                                        (3,239 cells)
Clock buffers, ungated / gated         -                30,493 / 62,254 um2
Loop and bypass at 7.5 ns              -                +0.864 / +0.900 ns
=====================================  ===============  ===================

Each 512-word SRAM's clock offset at the slow corner, from ``make
sram-clocks``, is listed below (clocking document, section 6).

=========  ======  =========  ======  =========  ======
SRAM       Offset  SRAM       Offset  SRAM       Offset
=========  ======  =========  ======  =========  ======
bank 0     0.522   bank 4     0.529   ring 0     0.486
bank 1     0.517   bank 5     0.531   ring 1     0.530
bank 2     0.512   bank 6     0.509
bank 3     0.490   bank 7     0.516
=========  ======  =========  ======  =========  ======

The GDS has SHA-256 e6e2f856191d46b5... The sign-off figures of both
configurations were written to ``runs/signoff.csv``.

4. Not run
==========

The kit's extra DRC rules have not been run on this GDS. They take about
2.6 hours alone on the machine, which the session did not leave after this
run. (They ran afterwards, first in the next session and alone on the
machine, as run extra-drc-06: 0 errors in all six decks.) Power was
computed at the typical corner only.
