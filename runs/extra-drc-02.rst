.. ==========================================================================
.. extra-drc-02.rst  The kit's extra DRC rules on the GDS of release run 1.1
.. ==========================================================================

====================================================
Run extra-drc-02: extra DRC rules, release-1.1 GDS
====================================================

1. Run
======

The kit's extra DRC rules were run on the GDS of release run release-1.1
(commit 2ef962c, SHA-256 beginning 7be09f63d4e257d1), from a copy of the
configuration with ``[decks] extra_rules = true`` and ``patience = 30``,
with its own output folder, as the first run of the session, with only
analysis scripts and trials of four to six threads beside it::

    signoff run signoff/extra.toml --only drc -j 6 --out OUT

It started at 18:28 UTC. The six extra decks run flat on one core each.
With six jobs at a time, four extra decks and the main rules started
first, and extra5 and extra3 started only when slots came free, at 20:08
and 20:17.

2. Result
=========

The run was stopped at 20:27 UTC, after 1 h 59 min, to free the machine for
the whole sign-off of the next candidate (release run release-1.1b, whose
gated clock trees changed, so that this GDS is no longer the release
candidate). Three extra decks had ended, with no error::

    extra1: Number of DRC errors for maximum rule set: 0, completed in 1741.47 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 3733.79 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 5629.6 seconds

========  =============  ==================================================
Deck      Ran            Result
========  =============  ==================================================
extra0    1 h 41 min     not ended (no result)
extra1    29 min         0 errors
extra2    62 min         0 errors
extra3    10 min         not ended (no result)
extra4    94 min         0 errors, 5.1 GB
extra5    19 min         not ended (no result)
========  =============  ==================================================

extra0 ran 1 h 41 min here and 1 h 55 min on the release 1.0 GDS (run
extra-drc-01) without ending. The row drc_extra_rules stays in
``signoff/pending`` until every deck has ended without error on the
release GDS.
