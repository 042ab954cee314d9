.. ==========================================================================
.. signoff-02.rst  Second whole sign-off run, after the naming fix
.. ==========================================================================

==============================================
Run signoff-02: whole sign-off after rtl-01
==============================================

1. Run
======

``make signoff THREADS=8`` ran on a fresh clone of commit e980fdd (frozen
RTL 1acae73, synthesis with array registers named as in run rtl-01, bank
channels held clear after every repair). The flow took 15 minutes from
synthesis to GDS and the sign-off 4,898 s, with the kit's main DRC rules
only. The verdict was SIGNOFF FAIL with 26 checks passed and four failed.

2. Sign-off lines
=================

The lines of the failing checks were::

    FAIL  crossings    5 of 7 items passed, 597 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_host.u_bus.irq_ack (host_clk) to u_host.u_core.u_irq_ack.meta (core_clk)
            fail synchroniser/u_host.u_bus.cfg_req: u_host.u_bus.irq_seen_q: matches no crossing that an earlier entry has not taken
    FAIL  slack        34 of 36 items passed, 1351 s
            fail hold/func/fast_1p32V_m40C: -0.006405 ns (at least 0), scan_in[10] to u_lane[1].u_unit.u_filter.y_im[0]$_DFF_PP0_/SCD
            fail hold/shift/fast_1p32V_m40C: -0.006405 ns (at least 0), scan_in[10] to u_lane[1].u_unit.u_filter.y_im[0]$_DFF_PP0_/SCD
    FAIL  rtl          7 of 9 items passed, 4188 s
            fail pending/registers: nothing fails under the pending row winterset:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row winterset:rtl:macros: remove the row
    FAIL  record       3 of 4 items passed, 0 s
            fail listed: 14 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL winterset (not signed off): 26 passed; failed: rtl, crossings, slack, record

3. Causes and fixes
===================

* ``rtl``: the check now pairs every register (run rtl-01). Nothing failed
  under the two pending rows of run signoff-01, and they are removed.
* ``crossings``: with arrays read as bits, synthesis names the register
  behind the ``irq_ack`` output of ``reg_bus`` after that output, so the
  entry ``u_host.u_bus.irq_seen_q`` matched nothing. The entry now names
  ``u_host.u_bus.irq_ack``.
* ``slack``: the path from ``scan_in[10]`` through its port buffer into the
  first stage of chain 10 missed hold by 6 ps at the fast corner. The
  capture register's clock arrives 0.155 ns after the reference register
  from which the sign-off counts the input budget, while the flow, which
  picks that register on its own extraction, saw the path met with its
  0.03 ns margin. The layout constraints now repair input hold against a
  minimum input delay 0.05 ns below the budgets' zero.
* ``record``: the locked limits added goals since run signoff-01. The next
  run is made with ``SIGNOFF_FLAGS=--record``.

4. Figures
==========

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.466 ns
   * - Hold slack, worst mode and corner
     - -0.006 ns (one endpoint, fast corner, section 2)
   * - Clock arrival core_clk, slow corner (sign-off mean)
     - 2.222 ns
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Global route overflow after repair
     - 1,769 tracks, no edge short of tracks
   * - Die, aspect
     - 3,060 x 2,354 um (7,203,240 um2), 1.2999
   * - Cell area
     - 2,934,700 um2
   * - Synthesized cells
     - 128,671
   * - Power on the workload, static IR drop
     - 211.2 mW, 0.096% (1.15 mV)
   * - Coverage, lines and branches
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 93.3%, 95.0%

The mutant check passed its bars with three survivors, each a miss of the
testbench: ``done_q[14]`` stuck at 1 in the scheduler's ``waiting`` logic
(``rtl/burst_sched.sv:167``), ``test_mode`` stuck at 0 in the host reset's
test bypass (``rtl/reset_ctrl.sv:60``) and a lost reset of the detector's
``out_valid`` (``rtl/corr_detect.sv:137``).

5. Project checks
=================

The project checks of ``make signoff`` ran on this build:

* Clock report, all six mode and corner runs passed: core_clk insertion
  2.264 ns and skew 0.266 ns at the slow corner (1.474 and 0.173 typical,
  1.010 and 0.113 fast); host_clk 0.445 ns.
* Layout check on the routed DEF: passed, 62.0% utilization, the four bank
  channels holding 4,141 cells of their own banks. The clock-tree stage
  moved three foreign cells out of them.
* Four-state check: ``XCHECK PASS`` on the RTL and on ``synth.v``.
* Scan shift: ``SCAN PASS  16 chains shifted in 6 s``.
* The equivalence proof of ``final.v``: see run equivalence-01.
