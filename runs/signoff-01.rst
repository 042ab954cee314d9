.. ==========================================================================
.. signoff-01.rst  First whole sign-off run from a clean checkout
.. ==========================================================================

=================================================
Run signoff-01: whole sign-off of the frozen RTL
=================================================

1. Run
======

``make signoff THREADS=8`` ran on a fresh clone of commit fe661e9 (frozen
RTL 1acae73, outline 3,060 x 2,354 um): the flow from synthesis to GDS in
about 20 minutes, then the whole sign-off in 3,489 s, with the kit's main
DRC rules only. The verdict was SIGNOFF FAIL with 24 checks passed and six
failed. The project's clock report, four-state check and scan check were run
on the same build afterwards.

2. Sign-off lines
=================

The lines of the failing and of the layout and timing checks were::

    PASS  structure    6 of 6 items passed, 187 s
    FAIL  crossings    2 of 3 items passed, 475 s
            fail unlisted/func: 279 crossings with no [[crossing]] entry: u_host.u_bus.cfg_corr[7] (host_clk) to u_host.u_core.thresh[7] (core_clk), ...
    PASS  equiv        6 of 6 items passed, 608 s
    PASS  electrical   19 of 19 items passed, 1124 s
    FAIL  gatesim      12 of 24 items passed, 1132 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 20 errors, after: ERROR at core cycle 31: scan_out is 0x0001 before scan insertion
    PASS  slack        36 of 36 items passed, 1145 s
    ERROR power        0 of 1 items passed, 1451 s
    ERROR ir           0 of 1 items passed, 1451 s
    PASS  clocks       16 of 16 items passed, 1766 s
    PASS  routing      6 of 6 items passed, 2333 s
    PASS  mutants      2 of 2 items passed, 2492 s
    FAIL  rtl          4 of 6 items passed, 3112 s
            fail registers: 4417 of 24516 registers' next states differ from the RTL: u_corr.u_projection.exact[0], ...
            fail macros: 6 of 2866 macro inputs differ from the RTL: u_packer.g_ring[1].u_sram.u_macro/A_MEN, ...
    PASS  drc          3 of 3 items passed, 3213 s
    PASS  lvs          12 of 12 items passed, 3489 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL winterset (not signed off): 24 passed; failed: gatesim, rtl, crossings, power, ir, record

3. Causes and fixes
===================

* ``crossings``: the host and core handshakes had no ``[[crossing]]``
  entries. Four entries now name the toggle synchronizers and the data they
  qualify. ``--only crossings`` on the same build then passed 7 of 7.
* ``gatesim``, ``power`` and ``ir``: the bench required ``scan_out`` to read
  zero, which holds for the RTL but not for a netlist with stitched chains,
  so every gate-level run failed. The check is removed. ``--only
  bench,gatesim,power,ir`` on the same build then passed: gatesim 24 of 24,
  power 211.6 mW on the workload, static IR drop 0.086% (1.03 mV) with the
  supplies fed at their 76 TopMetal1 pin shapes.
* ``record``: ``runs/signoff.csv`` did not exist; it is written with
  ``--record``.
* ``rtl``: open. The equivalence tool proves ``synth.v`` equal to the RTL,
  and the sign-off's ``equiv`` check proves the final netlist equal to
  ``synth.v``, yet the random runs of ``rtl`` find 4,417 registers whose next
  state differs, starting in the correlator's projection. The difference
  between the two readings of the RTL is not found yet.

4. Figures
==========

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.279 ns (func, slow)
   * - Hold slack, worst mode and corner
     - +0.026 ns (func and shift, fast)
   * - Clock latency and skew (sign-off)
     - 2.300 ns, 0.328 ns
   * - Port skew
     - 0.157 ns
   * - Clock slew at register pins, typical
     - 53.7 ps
   * - Router violations, DRC markers
     - 0, 0
   * - Die, core
     - 3,060 x 2,354 um, 3,039.84 x 2,328.48 um
   * - Cell area, macro area
     - 2,929,684 um2, 1,453,440 um2
   * - Synthesized cells, logic cells
     - 128,808, 119,375
   * - Coverage, lines and branches
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 93.3%, 95.0%

The project's own checks on this build:

* Clock report, all six mode and corner runs passed: insertion 2.326 ns,
  skew 0.209 ns at the slow corner (1.520 and 0.164 typical, 1.046 and 0.124
  fast); host_clk 0.461 ns.
* Scan shift: ``SCAN PASS  16 chains shifted in 7 s``, 15 chains of 1,605
  or 1,606 flip-flops on core_clk and one of 157 on host_clk.
* Four-state check: ``XCHECK PASS`` on the RTL and on ``synth.v``, 27,070
  core and 10,828 host cycles with no unknown control output.
* Layout check on the routed DEF: utilization 61.9%, and one failure, two
  logic cells in the channel of banks 2 and 3 (listed in signoff/pending).
* The equivalence proof of the routed ``final.v``, in a trial build: no answer
  (``INCONCLUSIVE (exit 2)``, 3,115 registers without partner, mostly the
  clock gates' copies); on the placed ``3_place.v``: ``EQUIVALENT (exit 0)``.
  CI proves the placed netlist.

Not run: the kit's extra DRC rules, and a whole sign-off after the fixes
above; the fixed checks were each rerun alone on this build.
