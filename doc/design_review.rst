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

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A sidelobe 16 or 32 samples from the true peak locks a context for 228 issues, so 64 candidates need about 7,300 cycles a segment.
     - Thinning by related class within 64 samples, the start-flag test before thinning, history cleared at each segment, and a close at issue 35 on a flag mismatch (spec 4.3, 4.6).
     - ``iso``, ``sidelobe`` and the model test ``model/test_model.py``; throughput counted on distinct bursts in ``workload``
   * - DR-2
     - high
     - ``smp_valid`` pauses after a context opens, and its prefetch reads words of the previous segment.
     - The writer publishes its word count per slot, and a prefetch at or beyond it is held (spec 4.5).
     - ``gaps``, which also pauses the sustained case for 4,000 to 5,000 cycles with every entry waiting
   * - DR-3
     - high
     - With ``res_ready`` low, a slot is released while its candidates wait, and is overwritten.
     - A slot is released only when the correlator has finished it and no candidate of it is queued or open (spec 4.2, 4.5).
     - ``backpressure``
   * - DR-4
     - high
     - A core reset alone leaves the host end of a crossing pending, and a write acknowledged in reset is lost.
     - Either reset clears both ends of the configuration handshake (the snapshot and interrupt handshakes the host reset alone, RC-2 and RC-3), the host resends the whole configuration after either reset, and logic in reset is not acknowledged (interface specification, section 6).
     - ``core_reset``, ``host_reset``, ``resets``
   * - DR-5
     - high
     - Nine SRAMs and their channels are taller than the core.
     - The candidate SRAM is on the north edge, pin-less edges abut at 10 um, and the banks split into two stacks below a 2.0 mm core (doc/floorplan.rst).
     - first placed floorplan, ``scripts/check_layout.tcl``
   * - DR-6
     - medium
     - SRAM inputs need about 1.0 ns of hold at the slow corner against 0.35 ns of clock-to-output.
     - Hold cells in the channels, counted in the size estimate.
     - run route-01: hold +0.064 ns after routing, with 0.1 ns of margin on the SRAM inputs; sign-off hold at both corners in every mode
   * - DR-7
     - medium
     - The insertion budget cannot be split as planned (3.1 ns in all).
     - A trunk of at most 1.2 ns on a double-width rule, at most 1.6 ns below the tap, and a tree of its own behind each clock gate within 1.19 ns (doc/clocking.rst).
     - run route-01 with ``scripts/clock_report.tcl``: insertion 2.685 ns, skew 0.310 ns at the slow corner, trunk 0.786 ns; below the tap 1.9 ns against the planned 1.6 ns; release run release-1.1b: insertion 2.939 ns, skew 0.438 ns, trunk 0.868 ns, gated trees up to 1.48 ns below their gates (over the 1.19 ns planned) with the free tree padded to match
   * - DR-8
     - medium
     - The west strip is clocked about 1.3 ns before the lanes.
     - Branches padded to the tap's latency.
     - run route-01: sample and result port registers within 0.121 ns of the mean; sign-off ``clocks`` passed
   * - DR-9
     - medium
     - A peak at s = 3,071 reappears at s = 0 of the next segment.
     - A peak is accepted only for ``64 <= s < 3136`` (spec 4.3).
     - ``boundary``
   * - DR-10
     - medium
     - The host hold uncertainty was relaxed to 0.05 ns.
     - 0.6 ns for setup and hold in both modes.
     - ``--early`` sign-off run on the constraints

2. Lesser observations
======================

The lesser observations and their outcome are listed below.

.. list-table::
   :header-rows: 1

   * - Observation
     - Outcome
   * - A three-word window leaves nine samples of filter span.
     - The window has four words, and the first word is chosen so that the sampling point stays inside it at every offset (spec 4.5, 4.6).
   * - Derotating the whole span at every issue is costly.
     - Kept at issue rate: eight taps are derotated at each issue, which keeps each context's arithmetic independent of the others.
   * - The W + 1 bypass is exercised only by lane moves.
     - Issue takes the oldest eligible context for either lane, and the bench reads six bypass counters after ``workload``.
   * - Noise floor warm-up, early segment end and zero words are undefined.
     - Defined in spec 4.1, 4.3 and 4.5; covered by ``early`` and ``noise``.
   * - A clock gate drives about six flip-flops at 150 ps.
     - Each gate drives only the root buffer of its own tree, placed beside it (doc/clocking.rst).
   * - 62% is the routed figure.
     - The outline allows 15% to 20% of growth (doc/floorplan.rst).
   * - TopMetal1 has a minimum density rule.
     - Strap width and pitch are chosen for it (doc/floorplan.rst).

3. Second review
================

A second reading of the plan gave the cases below.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - R2-1
     - A tag change ends a segment while an open burst still needs words past its end, its prefetch is held forever and the ring stops.
     - Fixed in the specification. The missing words of an ended slot read as zero, so the burst runs to completion and its slot is released.
     - ``early``, which also cuts three segments mid-word, overflows one segment's 64 candidates and sends a tag change into the skid register
   * - R2-2
     - A sidelobe larger than the true peak suppresses it and then fails the flag test.
     - Fixed. The start-flag test comes before thinning, so only aligned peaks suppress others.
     - ``sidelobe``
   * - R2-3
     - A late issue of a finished context writes over the next burst in the same entry.
     - Already handled. The scheduler sees the done flag in the write-back cycle and never issues a done context, and an entry is reopened only with no prefetch in flight.
     - loop and bypass assertions in the RTL
   * - R2-4
     - The timing loop crosses a word edge and the filter taps leave the window.
     - Fixed. The window has four words and the first word is chosen so that the sampling point stays inside it for offsets of plus or minus two samples.
     - ``iso``
   * - R2-5
     - A context that closes early has a record with no defined outcome.
     - Fixed. A record is sent only on status 1, and on status 2 or 3 it is freed in order without output.
     - ``noise``

4. Counter clear review (release 1.2)
=====================================

The counter clear of release 1.2 (interface specification, section 5.4)
was reviewed as planned, before its specification. Each finding is listed
below with its fix and the run that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - medium
     - A clear while records are still in the ring and contexts are open counts their later events under the next capture, and a clear that wins over its cycle's event loses that event.
     - Every counter is loaded with the increment of the clear cycle, and the specification gives the firmware's sequence for the counts of one capture (section 5.4).
     - ``backpressure``: a clear with records in the ring and contexts open, counter by counter against the model; a clear placed on each side of an event of each counter (exact for ``REC_SENT`` and ``BUBBLES``, swept for the six others, invariants only for ``BYPASS_LlPp``)
   * - ECO-2
     - medium
     - A read-modify-write of ``CTRL`` in the busy window reads the request back and asks for a second clear.
     - ``CTRL.clear`` is write-only and reads 0, and ``CTRL.clear_pending`` shows the held request.
     - ``backpressure``: ``CTRL`` written 0x3, read two host cycles later as 0x5 and written back, one clear; a write to ``LANE_CFG`` while a clear is pending
   * - ECO-3
     - medium
     - A host reset in the load cycle clears some counter bits and not others, through the strobe's buffer tree.
     - The core registers the request in one register that only the core reset clears, and every counter follows it one cycle later.
     - ``host_reset``: a host reset in each of 18 core cycles of a clear transfer, every counter cleared or none; clock report of release 1.2, ``core_clk`` insertion 2.939 ns and skew 0.438 ns as in release 1.1
   * - ECO-4
     - low
     - A request written during a core reset is acknowledged at once and was dropped by the plan, while the interface sends the set after the release.
     - The held request is cleared by the host reset alone and rides on the transfer after the release, several requests merging into one clear.
     - ``core_reset``: a request with a core reset of 80 ns in each of 16 cycles of its transfer, two requests in one reset, a request with configuration writes during a reset, and one in the first cycle after it
   * - ECO-5
     - low
     - ``ID`` and the ``CTRL`` read-back are folded into the read-data logic, so no cell or net holds them for the edit to find.
     - The ECO copies the read-data cones from the synthesis of the patched RTL and cuts the old ones off at the registers.
     - sign-off ``equiv`` and ``rtl`` on ``signoff/winterset-eco.toml`` (run eco-01: 6 of 6 and 7 of 7); ``make LAYOUT=eco equivalence-final``

5. Speed grade review (release 2.0)
===================================

The plan for the 133 MHz grade of release 2.0 was reviewed before its
constraints and layout. Each finding is listed below with its fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - serious
     - One more stage on the writer's ready path, between the configuration load and ``smp_ready``, or on the ``REC_SENT`` increment moves a port cycle that the locked bench tests exactly.
     - No port cycle that the interface specification fixes moves. The RTL of release 2.0 is release 1.2's, with the clear merged, and adds no stage, because placed timing at 7.5 ns needed none (run speed-01).
     - the locked bench on the RTL at 8.0 ns (``signoff/winterset.toml``, 16 of 16) and at 7.5 ns (``signoff/winterset-133.toml``, 15 of 16: the ``backpressure`` run's timed clear checks stop on the bench's own ratio of two host to five core periods, listed in ``signoff/pending``); ``gatesim`` on the netlist; interface specification sections 2 to 5 unchanged
   * - SG-2
     - medium
     - The SRAM read budget took a plain flip-flop's setup, while the capture register is a scan flip-flop with about 0.31 ns of D setup at slow.
     - Every read of a 512-word SRAM is captured at the macro's data pins (doc/floorplan.rst), and each macro's clock is taken from an earlier point of its capture registers' tree by about 0.45 ns, derived per macro from the routed path (doc/clocking.rst, section 6).
     - ``scripts/sram_clocks.tcl`` on the routed layout at both corners; the sign-off's ``slack`` at 7.5 ns in both modes and at every corner; the layout check's ``captures`` item
   * - SG-3
     - low
     - The plan's 192.2 mW at 8.0 ns relaxed release 1.1's standing target of 190.0 mW.
     - At most 190.0 mW at 8.0 ns, and the same energy a segment at 7.5 ns, at most 202.7 mW.
     - ``power_mw`` goals in ``signoff/winterset.toml`` and ``signoff/winterset-133.toml``
   * - SG-4
     - low
     - With one design file at 8.0 ns, the bench and the power workload of the 7.5 ns configuration would run at 8.0 ns.
     - ``design-133.json`` has a core period and target of 7.5 ns and the files and runs of ``design.json``. It is generated by ``scripts/design_grade.py`` and checked against ``design.json`` by ``make ci``.
     - both configurations' ``bench`` and ``power`` figures in the release run, each at its own period

6. Release 2.1 review
=====================

The faults below were found in release 2.0. RC-1 to RC-4 cannot be shown
by a simulation without delays, because a reset pin falls at any point of
the other clock's period, so they were read from the RTL of release 2.0,
and their fix from the RTL of release 2.1.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SO-1
     - serious
     - Slots are released out of order, since a segment without candidates leaves at once while an older one keeps queued candidates, and the scheduler ordered the live slots by a 3-bit wrapping segment number. With segments 5, 6, 9 and 10 in the four slots every slot saw another ahead of it and no context opened; at other distances a later segment was served first.
     - The writer records, as each segment starts, which busy slots started earlier, and a slot is served when no live slot older than it remains (spec 4.2, 8.2).
     - ``gaps`` (``segment_order``): four slots holding segments 5, 6, 9 and 10 with ``res_ready`` low, then five apart; 194 records bit-exact in segment order each time
   * - SO-2
     - medium
     - A segment ended early while its new-tag sample waited in the skid register was given no end, so its pending peaks were not queued and its slot was not released until another slot was, while ``smp_ready`` stayed low.
     - The correlator is given the end with the early end itself (spec 4.2, 8.2), and the slot is free at most 24 cycles later when it holds no candidate.
     - ``early`` (``early_end_skid``, ``early_end_flush``): the waiting sample starts its segment with ``res_ready`` low, and the pending peak is queued at the tag change
   * - SO-3
     - medium
     - The clock report took the skew over the registers alone, 0.568 ns, while the SRAM clocks, early by up to 0.82 ns for the 133 MHz grade's reads, made the spread over every sink 1.060 ns.
     - Skew is taken over every sink. No SRAM clock comes before the latest register less 0.40 ns, and the column's spine and the SRAM branches route on Metal4 and Metal5, which the tree stage's estimate then prices (doc/clocking.rst, sections 3 and 6).
     - ``make clock-report`` at every corner and mode (runs skew-01 and release-2.1: 0.477 ns over every sink at the slow corner); ``make sram-clocks`` for the reads at 7.5 ns
   * - RC-1
     - serious
     - A configuration write waits on a running transfer when ``core_rst_n`` falls. The host end of the handshake was cleared at once, so the write enable of the 32-bit register and the D input of ``reg_ack`` changed anywhere in the ``host_clk`` period: ``reg_ack`` could go metastable and the register take some bits of the write, which the core was then sent.
     - Each reset reaches the other domain's end of the crossings through three stages, the first cleared by the pin and the other two without reset (``rtl/reset_ctrl.sv``), so that end is cleared at an edge of its own clock and every decision behind it is timed like any register path (interface specification, section 6.1).
     - reading of ``rtl/reset_ctrl.sv``, ``rtl/reg_bus.sv`` and ``rtl/reg_core.sv``; the bench runs ``core_reset``, ``host_reset`` and ``resets`` pass; the sign-off's ``slack`` times the stages' outputs into the cleared registers
   * - RC-2
     - serious
     - A counter or ``STATUS`` read completes as ``core_rst_n`` falls. Its acknowledge term fell with the host end's reset, and the snapshot data were cleared by the core reset while the host took them, so ``reg_ack`` and ``reg_rdata`` could go metastable or take a torn value.
     - The acknowledge term follows the staged reset of RC-1. The snapshot handshake and its data are cleared by the host reset alone and take the counters only through the stage of RS-3, so a core reset never changes data that the host may be taking (interface specification, sections 6.1 and 7).
     - as RC-1
   * - RC-3
     - serious
     - After an odd number of interrupt handshakes a core reset cleared the synchronized request and the host's copy of it at once, and while their clears were skewed a ``host_clk`` edge could set ``IRQ_STAT`` and raise ``reg_irq`` with no event.
     - The interrupt handshake is cleared by the host reset alone and takes the causes only through the stage of RS-2, so a core reset changes no register that ``IRQ_STAT`` is loaded from. Causes not yet sent are cleared by either reset.
     - as RC-1
   * - RC-4
     - serious
     - After an odd number of transfers a host reset cleared the core's synchronized request and its acknowledge at once, and their skew, or a host reset in the load cycle, pulsed or cut the load of the core copy, which then held a mix of old and reset bits.
     - The host reset reaches the core end through the staged reset of RC-1, so the load term changes only after a ``core_clk`` edge, and the copy takes the set through the stages of RS-1, so it loads the whole set or none.
     - as RC-1

7. Release 2.2 review
=====================

The faults below were found in release 2.1, where a register that one
reset leaves running took values that this reset clears at once. RS-1 is
shown by the bench. RS-2 and RS-3 cannot be shown by a simulation without
delays, because they need the pin to fall within a register's setup and
hold window, so they were read from the RTL of release 2.1, and their fix
from the RTL of release 2.2.

Each fix follows one rule (interface specification, section 6.1). The
value is taken into a stage, and passed on two ``core_clk`` edges later
only if the edge between them has not seen the reset. That edge sees the
reset through the second stage of its chain in ``rtl/reset_ctrl.sv``
(``host_core_q[1]`` or ``core_edge_q[1]``), which takes the first stage's
fall asynchronously and drives the load or send enable in the same cycle.
It has one ``core_clk`` period less the enable's logic to settle, and the
sign-off's ``slack`` times that path. A stage taken as the pin falls can
hold a torn value, and it is never passed on, because the next edge sees
the reset.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RS-1
     - serious
     - A host reset falls while a configuration transfer is in the core's synchronizer. The host set was cleared at once, and the core's load term only at the second ``core_clk`` edge after the pin, so the copy loaded the reset values with ``enable`` clear and ``smp_ready`` fell while the host reset was low. In silicon a pin that falls at the load edge left a mix of the written set and the reset values in the copy, and in the clear register.
     - Two stages follow the host set while no transfer is seen, so a load takes the set as it was on the edge before the request toggle was synchronized, and the core loads only if the edge before the load has not seen the host reset. The copy keeps the old set or takes the written one whole, and the clear rides on it (interface specification, sections 6.1 and 7).
     - ``host_reset`` (``transfer_host_reset``): a host reset alone at 15 points from the first to the third ``core_clk`` edge of a transfer of ``CTRL``, ``CTRL`` with a clear, or ``CORR_CFG``, where ``smp_ready`` fell at every point on release 2.1's RTL and stays high on release 2.2's at 8.0 ns and 7.5 ns; ECO-3 in the same run expects each clear whose load edge is by the first ``core_clk`` edge after the pin
   * - RS-2
     - serious
     - A core reset falls at the edge at which a set of interrupt causes is sent. The request and its bits, which the core reset leaves running, took their enable and data from the pending causes and the event strobes, which it clears at once, so the request could toggle while some bits kept the set sent before, and ``IRQ_STAT`` could take bits of events that did not occur or lose some that did.
     - The set is taken into a stage that either reset clears at a ``core_clk`` edge, and sent two edges later unless the core reset was seen between them. A set that is stopped is lost with the causes not yet sent (interface specification, section 6.2).
     - reading of ``rtl/reg_core.sv`` and ``rtl/reset_ctrl.sv``; ``core_reset`` (``interrupt_core_reset``) shows from the ports that a cause not yet sent is lost in a core reset, and fails when the stage is kept through it; ``crossings`` 7 of 7 and ``slack`` 36 of 36 in run release-2.2; the bench runs ``core_reset``, ``resets`` and ``regs`` pass
   * - RS-3
     - serious
     - A core reset falls at the edge at which a snapshot is taken. The snapshot data, which the core reset leaves running, took the counters and ``STATUS``, which it clears at once, so a read could return some bits of the count and some of zero.
     - The snapshot is taken into a stage at the same edge as before and sent two edges later under the rule of RS-2. A snapshot that is stopped is taken again after the release, so a read returns a value from before the reset or one counted since the release (interface specification, section 7).
     - as RS-2, and the ``backpressure`` run's snapshot calibration and clear sweeps, which place the snapshot edge (3 cycles after a read's first core edge, as in release 2.1) and pass
