.. ==========================================================================
.. extra-drc-08.rst  The kit's extra DRC rules on the 2.2 GDS
.. ==========================================================================

==================================================
Run extra-drc-08: extra DRC rules, release 2.2 GDS
==================================================

1. Run
======

The kit's extra DRC rules were run on the GDS of release run release-2.2
(commit 35bc45c; ``build/winterset/final.gds`` SHA-256
b3e9eae016a6e852754793bab52b2b250f8186837b95b9f924ea9b1080c00dda, with
the DEF 4bb4712158374eafcc75fa8c85fa2cc054fd55fc1c1392146afbe082dd2d22ff),
in the clean clone of 35bc45c that built that release. The check started
at 00:47:15 UTC, 16 minutes after the release run ended. For its first 20
minutes the local CI run of section 3 of the README ran beside it; after
that only reading of files and editing of documents did.

The configuration is a copy of ``signoff/winterset.toml`` (8.0 ns) and of
the settings it includes, with the extra decks on and a patience of 30,
made and run from the clone's top folder as for run extra-drc-07::

    sed 's/^extra_rules = false/extra_rules = true/' \
        signoff/winterset.common.toml > signoff/extra22.common.toml
    sed -e 's#signoff/winterset.common.toml#signoff/extra22.common.toml#' \
        -e 's/^patience = 3/patience = 30/' \
        signoff/winterset.toml > signoff/extra22.toml
    signoff validate signoff/extra22.toml
    signoff run signoff/extra22.toml --only drc -j 10 --out OUT

The copies are not committed: the sign-off configurations keep
``extra_rules = false``.

2. Result
=========

The check passed, ending at 02:46:38 UTC: every extra deck ended, each
with no error::

    PASS  drc          3 of 3 items passed, 7154 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

From the decks' logs::

    extra0: Number of DRC errors for maximum rule set: 0, completed in 6328.4 seconds
    extra1: Number of DRC errors for maximum rule set: 0, completed in 1175.37 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 2592.21 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 2624.37 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 3969.03 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 1774.81 seconds

Every ``Rule`` line in the six logs (292 in all) reads 0 errors, and each
marker database (``extraN.lyrdb``) holds no item. The run took 1,302 s
longer than run extra-drc-07, extra0 alone 1,136 s, part of it beside the
CI run.
