.. ==========================================================================
.. extra-drc-01.rst  The kit's extra DRC rules on the release GDS
.. ==========================================================================

==============================================
Run extra-drc-01: extra DRC rules, release GDS
==============================================

1. Run
======

The sign-off leaves the kit's extra DRC rules out of a design of over
10,000 cells unless ``[decks] extra_rules`` is true, and the configuration
keeps them out of the whole run because they take over an hour on one core
each. They were run once on the GDS of the release run release-1.0
(SHA-256 beginning 8b50ea238936dafb), from a copy of the configuration
with ``extra_rules = true`` and ``patience = 10``, with its own output
folder::

    signoff run signoff/extra.toml --only drc -j 6 --out OUT

The six extra decks started after the main rules' preparation, each on one
core.

2. Result
=========

Four of the six extra decks ended with no error; two had not ended when
the session had to land, after 1 h 55 min (extra0) and 35 minutes
(extra3) on one core each. The main rules of the same GDS passed in the
release run::

    extra1: Number of DRC errors for maximum rule set: 0, completed in 1662.3 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 3316.71 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 4860.36 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 2062.72 seconds
    extra0: not ended (no result)
    extra3: not ended (no result)

The row drc_extra_rules stays in ``signoff/pending`` until every deck has
ended without error.
