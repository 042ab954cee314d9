.. ==========================================================================
.. merge-01.rst  The merged counter clear re-closed at 8.0 ns
.. ==========================================================================

==================================================
Run merge-01: the merged RTL re-closed at 8.0 ns
==================================================

1. Runs
=======

Commit fdf2131 merged the three counter-clear patches of release 1.2 into
``rtl/``, ``model/`` and ``tb/`` and retired the ECO stage. Before any
change for 7.5 ns the merged RTL was built to GDS with the flow of release
1.1 and signed off at 8.0 ns by ``make signoff SIGNOFF_FLAGS=--record`` on
a clean clone, at 8 threads. Three runs were made.

=====  ========  ===========================================================
Try    Commit    Outcome
=====  ========  ===========================================================
1      3b52052   stopped: ``crossings`` failed, 6 of 7, since the held clear
                 request ``u_host.u_bus.cfg_clear`` had not been carried
                 from the retired ECO configuration into the qualified
                 configuration crossing; mended in commit 4b41a0b
2      4b41a0b   stopped after ``ir`` (2,528 s): the system ended the
                 sign-off for lack of memory (15 GB resident) while layout
                 trials and a timing sign-off of run speed-01 ran beside it
3      4b41a0b   passed, 56 min 13 s
=====  ========  ===========================================================

The first try also met a stale copy of the lock in the scratch folder of
the clone, which failed ``lock`` on the bench. The copy was refreshed and
the try started again from the beginning.

2. Result
=========

The third try ended with::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  power breakdown  186.420 mW, 0.000 % off the sign-off's total
    signoff: sign-off and project checks passed

Its figures, written to ``runs/signoff.csv`` by the ``record`` check, are
listed below against release-1.2b.

=================================  ===============  ===============
Figure                             release-1.2b     merge-01
=================================  ===============  ===============
Setup, worst                       +0.184 ns        +0.206 ns
Hold, worst                        +0.052 ns        +0.043 ns
``core_clk`` insertion, skew       2.939, 0.438 ns  2.966, 0.441 ns
Port registers from the mean       0.185 ns         0.202 ns
Power, sustained workload          186.58 mW        186.42 mW
Routed utilization                 60.77%           60.44%
Hold buffers                       48,071 um2       46,498 um2
Synthesized cells                  129,348          129,348
=================================  ===============  ===============

Every project check passed: the clock report at every corner and mode,
the timing paths (the loop and the bypass at the slow corner, hold at the
fast one), the four-state reset check, scan shift through 16 chains, the
routed layout check, the proof of the final netlist (EQUIVALENT), the LEF
check and the Liberty check at both corners (80 figures each). The 245
dead cells that release 1.2's ECO kept are gone from this layout, which is
built from the merged RTL. The head was therefore a signed-off 125 MHz
design with the clear in its RTL before the 7.5 ns work of run speed-01
was committed.

3. Not run
==========

The kit's extra DRC rules were not run on this GDS, which is not a
release.
