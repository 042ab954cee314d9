.. ==========================================================================
.. runs.rst  Table of flow and sign-off runs
.. ==========================================================================

=====
Runs
=====

Every run that decided something is listed below, with the stage that it
reached. Slack is at the slow corner in ``func`` mode unless the record says
otherwise. Each run has a record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-01
     - 56f2918
     - synthesis, LANES 1 to 3
     - -1.25 (ideal, before repair)
     -
     -
     -
     -
     - 3,620,195 with macros
     - synth-01-lanes.rst
   * - place-01
     - 9321b27
     - placement
     - -0.39
     - -3.37
     - not run
     - not run
     - not run
     - 2,628,220 cells, 1,453,440 macros
     - place-01.rst
   * - route-01
     - 535c48d
     - GDS
     - +0.493
     - 0
     - +0.064
     - 502 (none short of tracks)
     - 4 (supply, TopVia1)
     - 57% utilization
     - route-01.rst
   * - mutants-01
     - 56f2918, fix in the next commit
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants-01.rst
   * - freeze-01
     - 1acae73
     - final database (trial outline)
     - +0.474
     - 0
     - +0.066
     - 2,474 (none short of tracks)
     - 0
     - 62.5% routed
     - freeze-01.rst
   * - signoff-01
     - fe661e9
     - GDS and whole sign-off
     - +0.279
     - 0
     - +0.026
     - 2,703 (none short of tracks)
     - 0
     - 2,929,684 cells, 61.9% routed
     - signoff-01.rst
   * - rtl-01
     - c1aa54d
     - synthesis (register names)
     -
     -
     -
     -
     -
     -
     - rtl-01.rst
   * - signoff-02
     - e980fdd
     - GDS and whole sign-off
     - +0.466
     - 0
     - -0.006
     - 1,769 (none short of tracks)
     - 0
     - 2,934,700 cells, 62.0% routed
     - signoff-02.rst
   * - equivalence-01
     - fe661e9 (netlist of signoff-01)
     - equivalence of final.v
     -
     -
     -
     -
     -
     -
     - equivalence-01.rst
   * - release-1.0
     - 84f1fc3
     - GDS, whole sign-off (SIGNOFF PASS), hand-off views
     - +0.151
     - 0
     - +0.029
     - 1,658 (none short of tracks)
     - 0
     - 2,936,817 cells, 62.02% routed
     - release-1.0.rst
   * - mutants-02
     - b58d49d, on the build of release-1.0
     - bench, coverage, gate simulation and mutants
     -
     -
     -
     -
     -
     -
     - release-1.0.rst, section 5
   * - cts-trials-1.1
     - working copies ahead of 2ef962c, on placements of release-1.0 and 1.1
     - clock tree, six trials (t1 to t6)
     -
     -
     -
     -
     -
     -
     - release-1.1.rst, section 3
   * - release-1.1
     - 2ef962c
     - GDS, whole sign-off (SIGNOFF PASS), project checks, hand-off views
     - +0.327
     - 0
     - +0.050
     - 1,728 (none short of tracks)
     - 0
     - 2,889,777 cells, 61.36% routed
     - release-1.1.rst
   * - power-trials-1.1
     - working copies ahead of 243ccbb (not landed), on the synthesis of release-1.1
     - t7 and t8 routed with the sign-off's power check, then t8 through
       the whole sign-off (SIGNOFF PASS, clock report failed at slow)
     - +0.193
     - 0
     - +0.056
     -
     - 0
     - 61.07% routed
     - release-1.1.rst, section 6
   * - extra-drc-02
     - 2ef962c, on the GDS of release-1.1
     - the kit's extra DRC rules, stopped after 1 h 59 min for release-1.1b
     -
     -
     -
     -
     - 0 in extra1, extra2, extra4; three decks not ended
     -
     - extra-drc-02.rst
   * - power-trials-1.1b
     - working copies of 0f4c793's settings, on the placement of t8
     - clock tree (t9a, t9b, t9, t10), t9 routed with the sign-off's power,
       slack, clocks and electrical checks
     - +0.184
     - 0
     - +0.054
     -
     - 0
     - 60.65% routed
     - release-1.1b.rst, section 3
   * - release-1.1b
     - 0f4c793
     - GDS, whole sign-off (SIGNOFF PASS), project checks, hand-off views
     - +0.184
     - 0
     - +0.054
     - 1,436 (none short of tracks)
     - 0
     - 2,839,777 cells, 60.65% routed
     - release-1.1b.rst
   * - extra-drc-03
     - 0f4c793, on the GDS of release-1.1b
     - the kit's extra DRC rules; extra0 not ended after 2 h 0 min
     -
     -
     -
     -
     - 0 in extra1 to extra5
     -
     - extra-drc-03.rst
   * - extra-drc-04
     - 0f4c793, on the GDS of release-1.1b
     - the kit's extra DRC rules to the end, alone on the machine; extra0
       ended in 2 h 12.8 min
     -
     -
     -
     -
     - 0 in all six decks
     -
     - extra-drc-04.rst
   * - eco-01
     - 5bf2685
     - release 1.2 ECO to GDS; sign-off of logic, timing, layout and decks (frozen failed on 245 removed cells)
     - +0.184
     - 0
     - +0.025
     - 
     - 0
     - 245 cells of the old cones removed
     - eco-01.rst
   * - eco-02
     - b22b256
     - release 1.2 ECO to GDS, whole ECO sign-off (30 passed, record not yet written), project checks
     - +0.184
     - 0
     - +0.052
     - 
     - 0
     - 2,847,889 cells, 60.77% routed; 837 cells added, none moved or removed
     - eco-02.rst
   * - release-1.2
     - 0184873
     - release 1.1 to GDS and its sign-off (SIGNOFF PASS), the ECO, release 1.2's sign-off (SIGNOFF PASS), project checks, hand-off views
     - +0.184
     - 0
     - +0.052
     - 
     - 0
     - 2,847,889 cells, 60.77% routed; 837 cells added, none moved or removed
     - release-1.2.rst
   * - extra-drc-05
     - 0184873, on the GDS of release-1.2
     - the kit's extra DRC rules to the end, alone on the machine; extra0
       ended in 2 h 15.4 min, the check in 9,416 s
     -
     -
     -
     -
     - 0 in all six decks
     -
     - extra-drc-05.rst
   * - release-1.2b
     - 3903f90
     - as release-1.2, again on the commit that gave the sign-off configurations' comment run extra-drc-05's figures; both SIGNOFF PASS, project checks passed
     - +0.184
     - 0
     - +0.052
     - 
     - 0
     - 2,847,889 cells, 60.77% routed; DEF and hand-off views equal to release-1.2's
     - release-1.2b.rst
   * - merge-01
     - 4b41a0b
     - the merged counter clear at 8.0 ns to GDS and ``make signoff``; SIGNOFF PASS winterset, 29 passed, project checks passed (third try: the first failed crossings, the second ran out of memory)
     - +0.206
     - 0
     - +0.043
     -
     - 0
     - 2,824,605 cells, 60.44% routed
     - merge-01.rst
   * - speed-01
     - da261a3, trial k
     - the flow at 7.5 ns through fill in trials a to k; clock report, layout check and SRAM clock report passed on trial k
     - +0.504 (flow)
     - 0
     - +0.040
     -
     - 0
     - 2,838,498 cells, 60.64% routed
     - speed-01.rst
   * - release-2.0
     - ec1234e
     - the 7.5 ns layout to GDS, both sign-offs and every project check; SIGNOFF PASS winterset (8.0 ns), SIGNOFF FAIL winterset-133 on the locked bench's backpressure run alone; project checks passed
     - +0.504 at 7.5 ns
     - 0
     - +0.054
     -
     - 0
     - 2,838,498 cells, 60.64% routed
     - release-2.0.rst
   * - extra-drc-06
     - ec1234e, on the GDS of release-2.0
     - the kit's extra DRC rules to the end, alone on the machine, first in the session; extra0 ended in 1 h 46.6 min, the check in 7,214 s
     -
     -
     -
     -
     - 0 in all six decks
     -
     - extra-drc-06.rst
   * - release-2.0b
     - fcc28d9
     - as release-2.0, again on the commit that changed the sign-off settings' comment on the extra DRC rules; SIGNOFF PASS winterset (8.0 ns), SIGNOFF OPEN winterset-133 with every open item on the locked bench's pending rows; project checks passed
     - +0.504 at 7.5 ns
     - 0
     - +0.054
     -
     - 0
     - 2,838,498 cells, 60.64% routed; DEF and hand-off views equal to release-2.0's
     - release-2.0b.rst
   * - skew-01
     - bd83578
     - routed at 7.5 ns with the release 2.1 RTL; skew over every sink 0.477 ns (registers alone 0.388 ns), insertion 2.928 ns; timing and logic checks of the sign-off passed
     - +0.173 at 7.5 ns
     - 0
     - +0.049
     -
     -
     -
     - skew-01.rst
   * - release-2.1
     - 75b49ca
     - ``make signoff`` on a clean clone: SIGNOFF PASS winterset (8.0 ns, 29 passed), SIGNOFF OPEN winterset-133 (25 passed, open only on the ``backpressure`` run's pending rows); project checks passed; skew over every sink 0.477 ns
     - +0.173 at 7.5 ns (+0.673 at 8.0 ns)
     - 0
     - +0.049
     -
     - 0
     - 2,847,416 cells, 60.76% routed
     - release-2.1.rst
   * - extra-drc-07
     - 75b49ca
     - the kit's extra DRC rules on release-2.1's GDS, ``--only drc`` with ``extra_rules = true``, alone: PASS, 5,852 s
     -
     -
     -
     -
     - 0 in all six decks
     -
     - extra-drc-07.rst
   * - mend-01
     - e348cad
     - the reset path mend's layout in the work tree at 8 threads, sign-off at 8.0 ns: ``drc`` and ``lvs`` could not run without a GDS, and every other check passed but ``goals`` (``power_mw`` 190.64 mW, over 190.0) and ``record``; mutant 25 (``core_rst_edge_n`` stuck at 1) survived
     - +0.225 at 7.5 ns (layout gate), +0.726 at 8.0 ns
     - 0
     - +0.051
     -
     - 0 router markers
     - 2,861,846 cells
     - release-2.2.rst
   * - mend-02
     - 35bc45c
     - the same with the single-event counters and the snapshot stage on gated clocks, ``--only power,goals,clocks,slack,crossings`` at 8.0 ns: power 187.90 mW, slack 36 of 36, clocks 16 of 16, crossings 7 of 7; layout identical to release-2.2's
     - +0.241 at 7.5 ns (layout gate), +0.741 at 8.0 ns
     - 0
     - +0.051
     -
     - 0 router markers
     - 2,870,421 cells
     - release-2.2.rst
   * - release-2.2
     - 35bc45c
     - ``make signoff`` on a clean clone: SIGNOFF PASS winterset (8.0 ns, 29 passed), SIGNOFF OPEN winterset-133 (25 passed, open on the ``backpressure`` and ``core_reset`` runs' pending rows); project checks passed; skew over every sink 0.570 ns
     - +0.241 at 7.5 ns (+0.741 at 8.0 ns)
     - 0
     - +0.051
     -
     - 0
     - 2,870,421 cells, 61.09% routed
     - release-2.2.rst
   * - extra-drc-08
     - 35bc45c
     - the kit's extra DRC rules on release-2.2's GDS, ``--only drc`` with ``extra_rules = true``, beside the local CI run for 20 minutes and alone after: PASS, 7,154 s
     -
     -
     -
     -
     - 0 in all six decks
     -
     - extra-drc-08.rst
