.. ==========================================================================
.. extra-drc-03.rst  The kit's extra DRC rules on the GDS of release-1.1b
.. ==========================================================================

=====================================================
Run extra-drc-03: extra DRC rules, release-1.1b GDS
=====================================================

1. Run
======

The kit's extra DRC rules were started on the GDS of release run
release-1.1b (commit 0f4c793, SHA-256 beginning 0e1a18f82c1b536c) right
after that run, from a copy of the configuration with ``[decks]
extra_rules = true`` and ``patience = 30``, with its own output folder::

    signoff run signoff/extra.toml --only drc -j 10 --out OUT

The run started at 21:48 UTC, and its checks of the GDS against the
database took the first 19 minutes. At 22:07 four extra decks (extra0,
extra1, extra2, extra4) started, each on one core; extra3 and extra5 wait
for a slot, as in run extra-drc-02 with six jobs, so ten jobs did not
start them sooner.

2. Result
=========

No deck had ended when this record was written. The row drc_extra_rules
stays in ``signoff/pending`` until every deck has ended without error.
