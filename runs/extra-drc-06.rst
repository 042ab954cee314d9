.. ==========================================================================
.. extra-drc-06.rst  The kit's extra DRC rules to the end on the 2.0 GDS
.. ==========================================================================

==========================================================
Run extra-drc-06: extra DRC rules, release 2.0 GDS, ended
==========================================================

1. Run
======

The kit's extra DRC rules were run on the GDS of release run release-2.0
(commit ec1234e; ``build/winterset/final.gds`` SHA-256
e6e2f856191d46b5ccef251cc8f839dd9ad0d5f161213496fd8fe90be3abc133, with
the DEF 35662cb23839499a7460a800aee794b2b55971a639af7230030ab1b73b5be7ab,
as the sign-off's report lists them among its inputs), in the clean clone
of ec1234e that built that release. The hand-off GDS
(``handoff/winterset.gds``) has the same SHA-256. The check started first
in the session, at 22:46 UTC, and ran alone on the machine: nothing else
ran beside it but reading of files and editing of documents.

The configuration is a copy of ``signoff/winterset.toml`` (8.0 ns) and of
the settings it includes, with the extra decks on and a patience of 30
(the sign-off multiplies each tool's time-out by it), made and run from
the clone's top folder::

    sed 's/^extra_rules = false/extra_rules = true/' \
        signoff/winterset.common.toml > signoff/extra20.common.toml
    sed -e 's#signoff/winterset.common.toml#signoff/extra20.common.toml#' \
        -e 's/^patience = 3/patience = 30/' \
        signoff/winterset.toml > signoff/extra20.toml
    signoff validate signoff/extra20.toml
    signoff run signoff/extra20.toml --only drc -j 10 --out OUT

The copies are not committed: the sign-off configurations keep
``extra_rules = false``. The DRC check reads only the layout, so the 8.0 ns
configuration serves for the one layout of both grades. Their comment on
the extra decks quoted run extra-drc-05 as the latest; it was changed to
point to the run records instead (commit fcc28d9, comment only), and the
release run was made again on that commit (run release-2.0b), so that the
release commit stays the last to change a sign-off configuration.

2. Result
=========

The check passed: every extra deck ended, each with no error::

    PASS  drc          3 of 3 items passed, 7214 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL extra20 (not signed off): 1 passed; not run: lock, design, ...

The check's items (``report.json``): ``gds/wires`` 0 shapes of the
database missing from the GDS, ``gds/cells`` 0 cells differ, ``deck`` ran
862 KLayout rules; figure ``drc_violations`` 0. From the decks' logs::

    extra0: Number of DRC errors for maximum rule set: 0, completed in 6398.9 seconds
    extra1: Number of DRC errors for maximum rule set: 0, completed in 1237.58 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 2517.75 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 2364.87 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 3728.85 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 1598.0 seconds

Every ``Rule`` line in the six logs (292 in all) reads 0 errors, and each
marker database (``extraN.lyrdb``) holds no item.

========  =======  =====  ============  ============  =================
Deck      Started  Ended  Ran           Memory, end   Rules (log lines)
========  =======  =====  ============  ============  =================
extra0    23:00    00:46  1 h 46.6 min  7.5 GB        194, 0 errors
extra1    23:00    23:20  20.6 min      2.2 GB        1, 0 errors
extra2    23:00    23:42  42.0 min      3.0 GB        1, 0 errors
extra3    23:20    00:00  39.4 min      3.8 GB        1, 0 errors
extra4    23:00    00:02  62.1 min      5.0 GB        2, 0 errors
extra5    23:42    00:08  26.6 min      5.6 GB        93, 0 errors
========  =======  =====  ============  ============  =================

The first 13 minutes were the GDS-against-database checks; then four
decks (extra0, extra1, extra2, extra4) started, each on one core, and
extra3 and extra5 started as slots freed. The main rules' second pass
(its wells, front and back decks) ended at 00:28, and from then extra0
was the only job. The whole check took 7,214 s (2 h 0 min) of wall time,
22,123 s of user time, and at most 9.3 GB in the sign-off's own process.

Against run extra-drc-05 on the release 1.2 GDS, the decks took 0.70 to
0.89 times as long (extra0 0.79) and the whole check 0.77 times. The two
layouts differ in their clock tree, the captures at the SRAM pins and the
retired read-data cones; this run does not say which part of the time
those account for, nor how much came from the machine.

3. What this closes
===================

The last item of release 2.0's targets: every deck of the kit's extra rules
ran to the end, alone on the machine and early in a session, with no error
on the release 2.0 GDS. The extra rules remain outside the sign-off run
itself (``[decks] extra_rules = false``), because they add two hours on
one core to it; this run is their record for release 2.0, extra-drc-05 that
for release 1.2 and extra-drc-04 that for release 1.1.
