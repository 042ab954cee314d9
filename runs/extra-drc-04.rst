.. ==========================================================================
.. extra-drc-04.rst  The kit's extra DRC rules to the end on the release GDS
.. ==========================================================================

==========================================================
Run extra-drc-04: extra DRC rules, release-1.1b GDS, ended
==========================================================

1. Run
======

The kit's extra DRC rules were run again on the GDS of release run
release-1.1b (commit 0f4c793; ``final.gds`` SHA-256
0e1a18f82c1b536ce2501c545e7718090121db5f18499d88b1a943e7cf8520b5, as
the sign-off's report lists it among its inputs), from the clean clone of
0f4c793 that built that release. They started first in the session, at
00:31 UTC, and ran alone on the machine: nothing else ran beside them but
reading of files and editing of documents.

The configuration is a copy of ``signoff/winterset.toml`` with the extra
decks on and a patience of 30 (the sign-off multiplies each tool's
time-out by it), made and run from the repository's top folder::

    sed -e 's/^patience = 3$/patience = 30/' \
        -e 's/^extra_rules = false$/extra_rules = true/' \
        signoff/winterset.toml > signoff/extra.toml
    signoff run signoff/extra.toml --only drc -j 10 --out OUT

The copy is not committed: the sign-off configuration of the release
stays as it is, with ``extra_rules = false``, and its comment on the extra
decks ("took over an hour on this die without finishing") is from release
1.0 and was left so that the release commit stays the last to change the
sign-off configuration.

2. Result
=========

The check passed: every extra deck ended, each with no error::

    PASS  drc          3 of 3 items passed, 9149 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL extra (not signed off): 1 passed; not run: lock, design, ...

The check's items (``report.json``): ``gds/wires`` 0 shapes of the
database missing from the GDS, ``gds/cells`` 0 cells differ, ``deck`` ran
862 KLayout rules. From the decks' logs::

    extra0: Number of DRC errors for maximum rule set: 0, completed in 7966.85 seconds
    extra1: Number of DRC errors for maximum rule set: 0, completed in 1733.51 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 3527.32 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 3447.75 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 5056.33 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 1888.79 seconds

Every rule line in the six logs reads 0 errors, and each marker database
(``extraN.lyrdb``) holds no item.

========  =======  ========  ============  ============  =================
Deck      Started  Ended     Ran           Memory, end   Rules (log lines)
========  =======  ========  ============  ============  =================
extra0    00:50    03:03     2 h 12.8 min  7.9 GB        194, 0 errors
extra1    00:50    01:19     28.9 min      2.2 GB        1, 0 errors
extra2    00:50    01:49     58.8 min      3.0 GB        1, 0 errors
extra3    01:19    02:17     57.5 min      3.8 GB        1, 0 errors
extra4    00:50    02:15     84.3 min      5.0 GB        2, 0 errors
extra5    01:49    02:21     31.5 min      5.6 GB        93, 0 errors
========  =======  ========  ============  ============  =================

The first 19 minutes were the GDS-against-database checks, and four decks
(extra0, extra1, extra2, extra4) started at 00:50, each on one core;
extra3 and extra5 started as slots freed. The main rules' second pass
(its wells, front and back decks) ran from 02:15 to 02:50, and from then
extra0 was the only job. The whole check took
9,149 s (2 h 32 min).

extra0, the deck of front-end, device, pad and seal rules that runs flat
on one core, had not ended in the earlier runs, which were stopped at
1 h 55 min (extra-drc-01), 1 h 41 min (extra-drc-02) and 2 h 0 min
(extra-drc-03); it needed 2 h 12.8 min. The other decks took 0.92 to
1.08 times their times in run extra-drc-03 on the same GDS.

3. What this closes
===================

Every deck of the kit's extra rules ended with no error on the release
GDS, so the row ``drc_extra_rules`` is removed from ``signoff/pending``.
The extra rules remain outside the sign-off run itself (``[decks]
extra_rules = false``), because they add over two hours on one core to
it; this run is their record for release 1.1.
