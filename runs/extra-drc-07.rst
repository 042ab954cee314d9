.. ==========================================================================
.. extra-drc-07.rst  The kit's extra DRC rules to the end on the 2.1 GDS
.. ==========================================================================

==========================================================
Run extra-drc-07: extra DRC rules, release 2.1 GDS, ended
==========================================================

1. Run
======

The kit's extra DRC rules were run on the GDS of release run release-2.1
(commit 75b49ca; ``build/winterset/final.gds`` SHA-256
3de37a1951e827dada2782be05b5a7c4f8e3358fdd2ffc9e0606f035cddf4068, with
the DEF 125888cc75a3b2dff6496d864bdb0b6a5ddacb411599f24e22ddeded89ae94ec),
in the clean clone of 75b49ca that built that release. The check started
at 17:14:55 UTC, nine minutes after the release run ended, and ran alone
on the machine: beside it ran only reading of files and editing of
documents.

The configuration is a copy of ``signoff/winterset.toml`` (8.0 ns) and of
the settings it includes, with the extra decks on and a patience of 30,
made and run from the clone's top folder as for run extra-drc-06::

    sed 's/^extra_rules = false/extra_rules = true/' \
        signoff/winterset.common.toml > signoff/extra21.common.toml
    sed -e 's#signoff/winterset.common.toml#signoff/extra21.common.toml#' \
        -e 's/^patience = 3/patience = 30/' \
        signoff/winterset.toml > signoff/extra21.toml
    signoff validate signoff/extra21.toml
    signoff run signoff/extra21.toml --only drc -j 10 --out OUT

The copies are not committed: the sign-off configurations keep
``extra_rules = false``. The DRC check reads only the layout, so the 8.0 ns
configuration serves for the one layout of both grades.

2. Result
=========

The check passed, ending at 18:52:35 UTC: every extra deck ended, each
with no error::

    PASS  drc          3 of 3 items passed, 5852 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

From the decks' logs::

    extra0: Number of DRC errors for maximum rule set: 0, completed in 5191.96 seconds
    extra1: Number of DRC errors for maximum rule set: 0, completed in 997.93 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 2039.86 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 2177.14 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 3242.81 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 1337.97 seconds

Every ``Rule`` line in the six logs (292 in all) reads 0 errors, and each
marker database (``extraN.lyrdb``) holds no item. The largest deck,
extra0, ended with 7.8 GB in use.
