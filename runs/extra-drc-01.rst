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

The run was still under way when this record was first written; its
result follows below once it ended.
