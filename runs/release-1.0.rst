.. ==========================================================================
.. release-1.0.rst  Release run of version 1.0
.. ==========================================================================

=======================================
Run release-1.0: release of version 1.0
=======================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 84f1fc3: the flow from synthesis to GDS in 16 minutes, then the whole
sign-off in 3,856 s with the kit's main DRC rules, then the project's own
checks. The verdict was::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote its 16 figures to ``runs/signoff.csv`` in this run,
and is therefore not applicable in it. The make target itself ended by
naming three project checks that failed: the timing paths, the routed
layout check and the proof of the final netlist, whose target is now
``equivalence-final`` (section 4).

The later commits change no input of the layout: the testbench (run
mutants-02 in section 5 checks it on this build), the timing path report,
the equivalence reference's naming, documents and run records.

2. Sign-off lines
=================

The lines of the layout and timing checks were::

    PASS  crossings    7 of 7 items passed, 586 s
    PASS  equiv        6 of 6 items passed, 623 s
    PASS  slack        36 of 36 items passed, 1165 s
    PASS  clocks       16 of 16 items passed, 1801 s
    PASS  gatesim      24 of 24 items passed, 1995 s
    PASS  power        4 of 4 items passed, 2492 s
    PASS  rtl          7 of 7 items passed, 3127 s
            note: not a full proof: 922 of 75666 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 3588 s
    PASS  lvs          12 of 12 items passed, 3636 s
    PASS  routing      6 of 6 items passed, 3692 s
    PASS  drc          3 of 3 items passed, 3730 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 3856 s
            note: survivor 5 (all): rtl/burst_sched.sv:167: u_sched.done_q[14] stuck at 1 in '!done_q[e]'
            note: survivor 16 (all): rtl/reset_ctrl.sv:60: u_reset.test_mode stuck at 0 in 'host_in_host_n | test_mode'
            note: survivor 104 (control): rtl/corr_detect.sv:137: u_corr.u_detect.out_valid is never reset
    PASS  goals        5 of 5 items passed, 0 s

3. Figures
==========

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.151 ns (func, slow)
   * - Hold slack, worst mode and corner
     - +0.029 ns (fast, both modes)
   * - Clock mean arrival, skew and port skew (sign-off, slow)
     - 2.228 ns, 0.387 ns, 0.146 ns
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Die, aspect, core
     - 3,060 x 2,354 um (7,203,240 um2), 1.2999, 3,039.84 x 2,328.48 um
   * - Cell area, macro area, routed utilization
     - 2,936,817 um2, 1,453,440 um2, 62.02%
   * - Synthesized cells, logic cells, registers
     - 128,660, 119,406, 24,244
   * - Wire length
     - 11.71 m, none on Metal1, TopMetal1 or TopMetal2
   * - Power on the workload, static IR drop
     - 211.1 mW, 0.054% (0.64 mV)
   * - Coverage, lines and branches
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 93.3%, 95.0%
   * - Bench, sustained workload
     - 4,096 cycles a segment, 32.17 bursts a segment

4. Project checks
=================

The project checks of ``make signoff`` ran on this build:

* Clock report, all six mode and corner runs passed: core_clk insertion
  2.264 ns, register skew 0.298 ns, port registers within 0.068 ns of the
  mean at the slow corner (1.476 and 0.188 typical, 1.014 and 0.118 fast);
  host_clk 0.449 ns.
* Four-state check: ``XCHECK PASS`` on the RTL and on ``synth.v``.
* Scan shift: ``SCAN PASS  16 chains shifted in 7 s``.
* Hand-off views: ``LEF CHECK PASS ... 180 pins, obstructions on Metal1
  Metal2 Metal3 Metal4 Metal5 TopMetal1, size 3060 by 2354``, and
  ``LIBERTY CHECK PASS`` at both corners on 80 figures of 19 ports, the
  largest difference 16 ps (``reg_addr[7]`` setup, slow).
* Timing path report: failed in the run on eight register names that the
  new array naming had changed (``entry_pipe[1]``, ``rel_q``, ``dec_j_q``,
  ``dec_valid_q`` of each lane). The report was corrected (commit d472b3f)
  and passed on this build at every mode and corner (section 6).
* Layout check on the routed DEF: failed on utilization, 62.02% against the
  62.0% that it allows (1,770 um2 of cells). The cells grew by 2,117 um2
  from run signoff-02 with the hold repair of the 0.05 ns input margin. All
  other items passed, the bank channels holding 4,157 cells of their own
  banks. Listed in ``signoff/pending``.
* The equivalence proof of ``final.v``: the run's proof used a reference of the old
  naming and was stopped. With the reference named as synthesis now names
  arrays (commit 5548280) it was run again on this build: section 7.

5. Testbench additions
======================

The bench of commit b58d49d, which catches survivors 5 and 16 above, was
checked on this build with ``signoff run --only
bench,coverage,mutants,gatesim`` (run mutants-02)::

    PASS  bench        16 of 16 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 1519 s
    PASS  mutants      2 of 2 items passed, 1858 s
            note: survivor 104 (control): rtl/corr_detect.sv:137: u_corr.u_detect.out_valid is never reset

Mutants 5 and 16 are now caught, by ``test=gaps,seed=4`` and ``test=regs``.
A local run of ``.ci/run`` on commit d700da4 with an empty home passed in
27 minutes, its mutant check with the same single survivor.

Survivor 104 changes no output: ``out_valid`` feeds only the thinning
stage, which shares its reset, and the reset synchronizer's two edges clear
it in both designs before any reader sees it. It stays a listed miss.

6. Hold classes and the fixed latencies
=======================================

The timing path report (``make timing-paths``) on this build, with the
flow's extraction, gave these figures. Its worst hold slack is 37 ps above
the sign-off's, which scales the wire capacitance to the fast corner.

The 20 worst hold paths at the fast corner, by class, are the same in both
modes: 10 register to register and 7 scan shift paths in the host domain's
register bank (+0.066 ns to +0.075 ns), and 3 SRAM inputs of the sample
banks (+0.072 ns to +0.075 ns). No port or crossing path is among them.
The hold slack at every SRAM input pin group at the fast corner, in ``func``
mode, is listed below (A_BM, A_DLY and the BIST pins are tied off, but
those of the packer's SRAMs, whose A_BM is driven).

================================  ======  =====  =====  =====  =====  =====
SRAM                              A_ADDR  A_DIN  A_BM   A_WEN  A_REN  A_MEN
================================  ======  =====  =====  =====  =====  =====
u_bank[0]                         0.129   0.115  tied   0.239  0.136  0.106
u_bank[1]                         0.121   0.086  tied   0.112  0.072  0.075
u_bank[2]                         0.086   0.085  tied   0.098  0.148  0.109
u_bank[3]                         0.073   0.112  tied   0.084  0.155  0.082
u_bank[4]                         0.125   0.099  tied   0.134  0.107  0.154
u_bank[5]                         0.120   0.109  tied   0.114  0.149  0.106
u_bank[6]                         0.127   0.116  tied   0.098  0.089  0.090
u_bank[7]                         0.101   0.107  tied   0.076  0.097  0.082
u_candq                           0.392   0.176  tied   0.552  0.932  0.868
u_packer.g_ring[0]                0.190   0.089  0.134  0.462  0.157  0.148
u_packer.g_ring[1]                0.120   0.105  0.135  0.131  0.121  0.150
================================  ======  =====  =====  =====  =====  =====

At the slow corner in ``func``, the worst path through the context bypass
into each lane's read register, and the worst path into each cycle of the
lane loop, were these (slack in ns)::

    Lane  Paths                      Slack  Startpoint                                Endpoint
       0  any start                  1.007  u_sched.u_issue.iss_entry[2]              u_ctx.g_read[0].data_q[72]
       0  staged write, tag compare  1.195  u_ctx.stage_entry[12]                     u_ctx.g_read[0].data_q[72]
       0  20-to-1 entry select       5.254  u_ctx.g_entry[16].value_q[24]             u_ctx.g_read[0].data_q[24]
       1  any start                  1.097  u_sched.u_issue.iss_entry[9]              u_ctx.g_read[1].data_q[97]
       1  staged write, tag compare  1.291  u_ctx.stage_entry[12]                     u_ctx.g_read[1].data_q[97]
       1  20-to-1 entry select       4.889  u_ctx.g_entry[17].value_q[138]            u_ctx.g_read[1].data_q[138]

    Cycle  Stage                            Lane 0  Lane 1
        1  context read, select and bypass   1.007   1.097
        2  window align, NCO phases          0.726   0.949
        3  derotation, filter phase          0.937   0.958
        4  filter half sums                  0.559   0.415
        5  filter output, predecessors       3.083   2.902
        6  add-compare-select                0.798   0.625
        7  metric lift, loop errors          0.870   1.160
        8  loop update, completion           1.092   0.911
        9  write-back                        4.112   5.307

The report times the 4,238 loop endpoints with and without the exceptions
of the constraints and found the same slack at every one, so no timing
exception touches the bypass or the loop.

7. Equivalence of the final netlist
===================================

``make equivalence-final`` on this build, with the reference of commit
5548280, gave no answer, as in run equivalence-01: 3,115 registers behind
the clock-gate copies have no partner in the reference.

The placed netlist of the same naming was proved (run equivalence-01), and the
sign-off's ``equiv`` check proved this final netlist equal to ``synth.v``.

8. Not run or open
==================

* The kit's extra DRC rules: run separately on this GDS (run extra-drc-01).
* Power at the slow and fast corners was not computed.
* The open items of ``signoff/pending``: the equivalence proof of ``final.v``, the routed
  utilization of the layout check, and the extra DRC rules.
