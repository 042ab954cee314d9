.. ==========================================================================
.. release-2.0b.rst  Release run of release 2.0 on the last input commit
.. ==========================================================================

==========================================================
Run release-2.0b: release 2.0, run again on commit fcc28d9
==========================================================

1. Run
======

Commit fcc28d9 changed the comment on the kit's extra DRC rules in the
sign-off settings that both configurations include
(``signoff/winterset.common.toml``; no key changed), after run
extra-drc-06. Since a sign-off configuration changed, the release run was
made again on that commit, which is now the last commit that changes an
input of the layout, the bench or a sign-off configuration. The commits
between ec1234e and fcc28d9 add run records, documents and the rows of
``signoff/pending``.

``make signoff SIGNOFF_FLAGS=--record`` ran at 8 threads on a clean clone
of commit fcc28d9, from 00:47:34 to 02:38:17 UTC (110 min 43 s), after run
extra-drc-06 had ended; beside it ran only document edits and file
comparisons. It built the layout at 7.5 ns to GDS, ran
``signoff/winterset.toml`` at 8.0 ns and ``signoff/winterset-133.toml`` at
7.5 ns on it, then every project check. It ended with::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN winterset-133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    signoff: both sign-offs and the project checks passed

The 133 MHz grade's verdict is OPEN, not FAIL as in run release-2.0,
because ``signoff/pending`` now lists every check that the locked bench
fails at 7.5 ns; each open item is one of those rows, and nothing else
failed. OPEN is not signed off. The last line of ``make signoff`` was
wrong: the sign-off exits 0 on OPEN, and the target judged each run by its
exit status alone. ``make signoff`` now reads the verdict from each run's
``report.json`` and fails unless both are PASS (commit 615891b, which
changes the target's judgement only, no input of the layout, the bench or
a configuration); on this run's reports that judgement gives 0 for
``winterset`` (PASS) and 1 for ``winterset-133`` (OPEN), and 1 for a
missing report.

Both ``record`` checks wrote their figures to ``runs/signoff.csv``, which
came out byte for byte as committed from run release-2.0.

2. Same result as release-2.0
=============================

The layout is that of run release-2.0: the DEF (SHA-256
35662cb23839499a...) is byte for byte release-2.0's. The GDS files differ
from release-2.0's only in the dates of the library and structure
headers: a record-by-record walk of both files (222,901,240 bytes each)
found 502 records differing, all ``BGNLIB`` or ``BGNSTR`` dates, and no
other record; the same walk found one differing record when one byte of
an ``XY`` record was changed in a copy. The same held for the hand-off
GDS. This run's ``final.gds`` has SHA-256 261b84e3a71fe353...
(release-2.0: e6e2f856191d46b5...), so run extra-drc-06's result, on the
release-2.0 GDS, holds for the same geometry. The final netlist, the
hand-off LEF, netlist, Liberty and SPEF of both corners and the SDC of
both grades and modes are byte for byte release-2.0's, as are the cell
area, power breakdown, SRAM clock and Liberty check reports; the clock
report's logs differ only in a CPU time.

Every figure in both sign-off reports equals release-2.0's but the RTL
simulation time. From the reports::

    winterset (8.0 ns):      setup +1.004 ns, hold +0.054 ns, 187.64 mW, slack 36 of 36
    winterset-133 (7.5 ns):  setup +0.504 ns, hold +0.054 ns, 199.94 mW, slack 36 of 36

    OPEN  bench        15 of 16 items passed, 92 s
            fail run/test=backpressure: BENCH FAIL 1 errors, after: ERROR at core cycle 37941: the timed clear checks need two host periods to be five core periods; ...
    OPEN  coverage     1 of 2 items passed, 97 s
    OPEN  mutants      0 of 1 items passed, 267 s
    OPEN  gatesim      22 of 24 items passed, 1046 s
            fail synth/test=backpressure: ...
            fail final/test=backpressure: ...
    PASS  goals        7 of 7 items passed, 0 s

Project checks::

    CLOCK REPORT PASS func slow      (and typ, fast, and the shift mode)
    SRAM CLOCKS PASS                 (slow and fast)
    XCHECK PASS  5 s, build/winterset/xcheck/synth.log
    SCAN PASS  16 chains shifted in 3 s, build/winterset/scan/shift.log
    Routed utilization 60.64 % (cells 2838498 um2, macros 1453440 um2, core 7078207 um2)
    Verdict: EQUIVALENT (exit 0)
    LEF CHECK PASS build/winterset/handoff/winterset.lef: 180 pins, ...
    LIBERTY CHECK PASS  slow: 80 figures of 19 ports
    LIBERTY CHECK PASS  fast: 80 figures of 19 ports
    TIMING PATHS PASS func fast      (and shift fast, func slow; at 8.0 and 7.5 ns)
    PASS  power breakdown  187.636 mW, 0.000 % off the sign-off's total
    PASS  power breakdown  199.939 mW, 0.000 % off the sign-off's total

From the clock report at the slow corner::

    core_clk   24099 sinks  insertion 2.842 ns (earliest 1.565)  skew 0.568 ns  mean 2.465 ns
      11 SRAM clocks, -0.818 to -0.048 ns from the mean
      smp_*    204 port registers, furthest -0.128 ns from the mean (u_writer.skid_tag_q[4]$_DFFE_PP0P_)

The before-and-after table against release-1.2b is that of run
release-2.0, section 3, whose figures this run repeats.

3. Not run
==========

The kit's extra DRC rules were not run again on this run's GDS: run
extra-drc-06 ran them on release-2.0's GDS (six decks, 0 errors), whose
records equal this one's but for the header dates. Power was computed at
the typical corner only. The 133 MHz grade stays not signed off on the
locked bench (``signoff/pending``).
