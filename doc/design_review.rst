.. ==========================================================================
.. design_review.rst  Review findings and their covering tests
.. ==========================================================================

=====================
Plan review findings
=====================

1. Findings
===========

The plan was reviewed against the statement of work by working concrete
cases through it. Each finding is listed below with its failing case, its
severity, the fix that is now in the specification, and the bench run or
flow run that covers it. Bench runs are named by their ``+test=`` value.

=====  ========  ==========================================  ===========================================  ==================================
ID     Severity  Failing case                                Fix                                          Covered by
=====  ========  ==========================================  ===========================================  ==================================
DR-1   high      A sidelobe 16 or 32 samples from the true   Thinning by related class within 64          ``iso``, ``sidelobe``; model test
               peak locks a context for 228 issues, so 64  samples, start-flag test before thinning,    ``test_model.py``; throughput
               candidates need 7,300 cycles a segment.     history cleared per segment, close at        counted on distinct bursts in
                                                           issue 35 on a flag mismatch (spec 4.3,       ``workload``
                                                           4.6).
DR-2   high      ``smp_valid`` pauses after a context        The writer publishes its word count per      ``gaps``
               opens, and the prefetch reads words of the  slot, and a prefetch at or beyond it is
               previous segment.                           held (spec 4.5).
DR-3   high      With ``res_ready`` low, a slot is released  Release only when the correlator has         ``backpressure``
               while its candidates wait, and is           finished and no candidate of the slot is
               overwritten.                                queued or open (spec 4.2, 4.5).
DR-4   high      A core reset alone leaves the host end of   Either reset clears both ends; the host      ``core_reset``, ``host_reset``,
               a crossing pending, and a write             resends the whole configuration after        ``resets``
               acknowledged in reset is lost.              either reset; no acknowledge to logic in
                                                           reset (spec 3.2).
DR-5   high      Nine SRAMs and their channels exceed the    Candidate SRAM on the north edge, 10 um      first placed floorplan,
               core height.                                pin-less abutment, two stacks below a        ``scripts/check_layout``
                                                           2.0 mm core (doc/floorplan.rst).
DR-6   medium    SRAM inputs need about 1.0 ns of hold at    Hold cells in the channels, counted in the   hold at both corners after the
               the slow corner against 0.35 ns of          size estimate.                               clock tree (not yet run)
               clock-to-output.
DR-7   medium    The insertion budget cannot be split as     Trunk on a double-width rule, at most        clock tree run with the project's
               planned (3.1 ns in all).                    1.2 ns, at most 1.6 ns below the tap, leaf   insertion-delay script (not yet
                                                           gates of six registers.                      run)
DR-8   medium    The west strip is clocked about 1.3 ns      Branches padded to the tap's latency.        the same clock tree run (not yet
               before the lanes.                                                                        run)
DR-9   medium    A peak at s = 3,071 reappears at s = 0 of   Accept only ``64 <= s < 3136`` (spec 4.3).   ``boundary``
               the next segment.
DR-10  medium    Host hold uncertainty was relaxed to        0.6 ns for setup and hold in both modes.     ``--early`` sign-off run on the
               0.05 ns.                                                                                 constraints
=====  ========  ==========================================  ===========================================  ==================================

2. Lesser observations
======================

The lesser observations and their outcome are listed below.

========================================================  ==================================================================
Observation                                               Outcome
========================================================  ==================================================================
A three-word window leaves nine samples of filter span.   The window has four words, and the sampling point is held within
                                                          them at every offset (spec 4.5, 4.6).
Derotating the whole span at every issue is costly.       Kept at issue rate: eight taps are derotated per issue, which
                                                          keeps each context's arithmetic independent of its neighbours.
The W + 1 bypass is exercised only by lane moves.         Issue picks the oldest eligible context for either lane, and the
                                                          bench reads six bypass counters after ``workload``.
Noise floor warm-up, early segment end, zero words.       Defined in spec 4.1, 4.3 and 4.5; ``early`` and ``noise``.
A clock gate drives about six flip-flops at 150 ps.       Gates are split to six registers in the flow.
62% is the routed figure.                                 The outline allows 15% to 20% of growth (doc/floorplan.rst).
TopMetal1 has a minimum density rule.                     Strap width and pitch are chosen for it (doc/floorplan.rst).
========================================================  ==================================================================

3. Second review
================

A second reading of the plan gave the cases below.

=====  ==============================================  ===============================================  =====================
Case   Failing case                                    Outcome                                          Covered by
=====  ==============================================  ===============================================  =====================
R2-1   A tag change ends a segment while an open       Fixed in the specification. An ended slot's      ``early``
       burst still needs words past its end; its       missing words read as zero, so the burst runs
       prefetch is held forever and the ring stops.    to completion and its slot is released.
R2-2   A sidelobe larger than the true peak            Fixed. The start-flag test comes before          ``sidelobe``
       suppresses it and then fails the flag test.     thinning, so only aligned peaks suppress.
R2-3   A late issue of a finished context writes       Already handled. The scheduler sees the done     loop and bypass
       over the next burst in the same entry.          flag in the write-back cycle and never issues    assertions in the RTL
                                                       a done context; an entry is reopened only with
                                                       no prefetch in flight.
R2-4   The timing loop crosses a word edge and the     Fixed. The window has four words and the first   ``iso``
       filter taps leave the window.                   word is chosen so that the sampling point stays
                                                       inside it for offsets of plus or minus two
                                                       samples.
R2-5   A context that closes early has a record with   Fixed. A record is sent only on status 1; on     ``noise``
       no defined outcome.                             status 2 or 3 it is freed in order without
                                                       output.
=====  ==============================================  ===============================================  =====================
