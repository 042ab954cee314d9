.. ==========================================================================
.. extra-drc-05.rst  The kit's extra DRC rules to the end on the 1.2 GDS
.. ==========================================================================

==========================================================
Run extra-drc-05: extra DRC rules, release 1.2 GDS, ended
==========================================================

1. Run
======

The kit's extra DRC rules were run on the GDS of release run release-1.2
(commit 0184873; ``build/eco/final.gds`` SHA-256
dfd5e27ab114a4f3853caea3f2c60f6b9f802c5bd3a043f22844139c3b262d77, as
the sign-off's report lists it among its inputs, with the ECO's DEF
e1a339598c78fb965eae157c99a36775ff33b180bb355a38e4e5ec09595abb5b), from
the clean clone of 0184873 that built that release. They started first in
the session, at 10:30 UTC, and ran alone on the machine: nothing else ran
beside them but reading of files and editing of documents.

The configuration is a copy of ``signoff/winterset-eco.toml`` with the
extra decks on and a patience of 30 (the sign-off multiplies each tool's
time-out by it), made and run from the repository's top folder::

    sed -e 's/^patience = 3$/patience = 30/' \
        -e 's/^extra_rules = false$/extra_rules = true/' \
        signoff/winterset-eco.toml > signoff/extra.toml
    signoff run signoff/extra.toml --only drc -j 10 --out OUT

The copy is not committed: the sign-off configurations keep
``extra_rules = false``. Their comment on the extra decks was then changed
to this run's figures (commit 3903f90, comment only), and the release run
was made again on that commit (run release-1.2b), so that the release
commit stays the last to change a sign-off configuration.

2. Result
=========

The check passed: every extra deck ended, each with no error::

    PASS  drc          3 of 3 items passed, 9416 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL winterset-eco (not signed off): 1 passed; not run: lock, design, ...

The check's items (``report.json``): ``gds/wires`` 0 shapes of the
database missing from the GDS, ``gds/cells`` 0 cells differ, ``deck`` ran
862 KLayout rules. From the decks' logs::

    extra0: Number of DRC errors for maximum rule set: 0, completed in 8122.94 seconds
    extra1: Number of DRC errors for maximum rule set: 0, completed in 1640.51 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 3308.29 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 3360.26 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 4906.02 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 1785.93 seconds

Every ``Rule`` line in the six logs reads 0 errors, and each marker
database (``extraN.lyrdb``) holds no item.

========  =======  =====  ============  ============  =================
Deck      Started  Ended  Ran           Memory, end   Rules (log lines)
========  =======  =====  ============  ============  =================
extra0    10:51    13:06  2 h 15.4 min  7.8 GB        194, 0 errors
extra1    10:51    11:18  27.3 min      2.2 GB        1, 0 errors
extra2    10:51    11:46  55.1 min      3.0 GB        1, 0 errors
extra3    11:18    12:14  56.0 min      3.8 GB        1, 0 errors
extra4    10:51    12:13  81.8 min      5.1 GB        2, 0 errors
extra5    11:46    12:16  29.8 min      5.6 GB        93, 0 errors
========  =======  =====  ============  ============  =================

The first 21 minutes were the GDS-against-database checks; then four
decks (extra0, extra1, extra2, extra4) started, each on one core, and
extra3 and extra5 started as slots freed. The main rules' second pass
(its wells, front and back decks) ran from 12:13 to 12:45, and from then
extra0 was the only job. The whole check took 9,416 s (2 h 37 min) of
wall time, 29,377 s of user time, and at most 9.6 GB in the sign-off's own
process.

Against run extra-drc-04 on the release 1.1 GDS, the decks took 0.94 to
1.02 times as long (extra0 1.02), and the whole check 1.03 times; the ECO
added 837 cells to 2.8 million and the GDS differs only in the host
register block and among the counters.

3. What this closes
===================

Item 7 of release 1.2: every deck of the kit's extra rules ended with no
error on the release 1.2 GDS. The extra rules remain outside the sign-off
run itself (``[decks] extra_rules = false``), because they add over two
hours on one core to it; this run is their record for release 1.2, and
extra-drc-04 that for release 1.1.
