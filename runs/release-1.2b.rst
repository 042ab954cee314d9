.. ==========================================================================
.. release-1.2b.rst  Release run of release 1.2 on the last input commit
.. ==========================================================================

=========================================================
Run release-1.2b: release 1.2, run again on commit 3903f90
=========================================================

1. Run
======

Commit 3903f90 changed the comment on the kit's extra DRC rules in both
sign-off configurations to the figures of run extra-drc-05 (no key
changed). Since a sign-off configuration changed, the release run was made
again on that commit, which is now the last commit that changes an input
of the layout, the ECO, the bench or a sign-off configuration.

``make signoff SIGNOFF_FLAGS=--record`` ran at 8 threads on a clean clone
of commit 3903f90, started at 13:08 UTC, after run extra-drc-05 had ended;
beside it ran only document edits. It rebuilt release 1.1 to GDS and ran
its sign-off, built the patched copy, ran the ECO on release 1.1's routed
database, ran release 1.2's sign-off and then every project check on the
ECO result. It took 123 min 32 s and ended with::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS winterset-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: both sign-offs and the project checks passed

Both ``record`` checks wrote their figures to ``runs/signoff.csv``, which
came out byte for byte as committed from run release-1.2.

2. Same result as release-1.2
=============================

The layout is that of run release-1.2: the release 1.1 DEF (SHA-256
2969a76a...) and the ECO's DEF (e1a33959...) are byte for byte those of
release-1.2. The GDS files differ from release-1.2's only in the dates of
the library and structure headers: a record-by-record comparison of the
two ECO GDS files (23,696,251 records) found 502 records differing, all
``BGNLIB`` or ``BGNSTR`` dates, and none other; the same held for the
release 1.1 GDS. The ECO GDS of this run has SHA-256
f6173f6b54dfc969... (release-1.2: dfd5e27a...). The hand-off LEF, netlist,
constraints of both modes, Liberty at both corners and SPEF are byte for
byte release-1.2's; the LEF is byte for byte release 1.1's.

Release 1.2 (``signoff/winterset-eco.toml``), excerpts::

    PASS  bench        16 of 16 items passed, 124 s
    PASS  crossings    7 of 7 items passed, 564 s
    PASS  equiv        6 of 6 items passed, 752 s
    PASS  slack        36 of 36 items passed, 982 s
    PASS  gatesim      24 of 24 items passed, 1035 s
    PASS  frozen       7 of 7 items passed, 1509 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed, 1601 s
    PASS  power        4 of 4 items passed, 1637 s
    PASS  ir           2 of 2 items passed, 2143 s
    PASS  rtl          7 of 7 items passed, 2862 s
    PASS  lvs          12 of 12 items passed, 3230 s
    PASS  drc          3 of 3 items passed, 3289 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=186.58 period_ns=8 setup_slack_ns=0.18374 hold_slack_ns=0.052246 ...

    cells_added=837 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1723

Release 1.1 (``signoff/winterset.toml``): setup +0.184 ns, hold +0.054
ns, 186.53 mW, as in runs release-1.1b and release-1.2.

Project checks on the ECO result::

    CLOCK REPORT PASS func slow      (and typ, fast, and the shift mode)
    TIMING PATHS PASS func fast      (and shift fast, func slow)
    XCHECK PASS  6 s, build/eco/xcheck/synth.log
    SCAN PASS  16 chains shifted in 4 s, build/eco/scan/shift.log
    Routed utilization 60.77 % (cells 2847889 um2, macros 1453440 um2, core 7078207 um2)
    PASS  power breakdown  186.580 mW, 0.000 % off the sign-off's total
    Verdict: EQUIVALENT (exit 0)
    LEF CHECK PASS build/eco/handoff/winterset.lef: 180 pins, ...
    LIBERTY CHECK PASS  slow: 80 figures of 19 ports
    LIBERTY CHECK PASS  fast: 80 figures of 19 ports

From the clock report at the slow corner::

    core_clk   24099 sinks  insertion 2.939 ns (earliest 2.243)  skew 0.438 ns  mean 2.571 ns
      smp_*    204 port registers, furthest -0.185 ns from the mean (u_writer.skid_data_q[14]$_DFFE_PP0P_)
    host_clk     158 sinks  insertion 0.545 ns (earliest 0.466)  skew 0.028 ns  mean 0.498 ns

The before-and-after table against release-1.1b is that of run
release-1.2, section 5, whose figures this run repeats.

3. Not run
==========

The kit's extra DRC rules were not run again on this run's GDS: run
extra-drc-05 ran them on release-1.2's GDS (six decks, 0 errors), whose
records equal this one's but for the header dates. Power was computed at
the typical corner only. The bench's weaknesses and the mutant draws are
listed in run eco-02, section 6.
