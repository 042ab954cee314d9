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

At 00:07 UTC, when the session had to land, extra0 had run 2 h 0 min
without ending, and the run ends with the session; so does its second
pass of the main rules, which passed on the same GDS in the release run.

Five of the six extra decks ended with no error::

    extra1: Number of DRC errors for maximum rule set: 0, completed in 1810.4 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 3603.14 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 3182.24 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 5496.55 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 2035.66 seconds

========  ============  ===========  ==================================
Deck      Started       Ran          Result
========  ============  ===========  ==================================
extra0    22:07         2 h 0 min    not ended     
extra1    22:07         30 min       0 errors, 2.2 GB
extra2    22:07         60 min       0 errors, 3.0 GB
extra3    22:37         53 min       0 errors, 3.7 GB
extra4    22:07         92 min       0 errors, 5.1 GB
extra5    23:07         34 min       0 errors, 5.6 GB
========  ============  ===========  ==================================

The five decks that ended here gave the same count as on the earlier GDS
files where they ended (runs extra-drc-01 and extra-drc-02), in times
within 14% of those runs.
extra0 has not ended in any run here: 1 h 55 min on the release 1.0
GDS, 1 h 41 min and 2 h 0 min on the two GDS files of release 1.1, each
on one core of the sign-off's flat run. The row drc_extra_rules stays in
``signoff/pending`` until it has ended without error on the release GDS.
