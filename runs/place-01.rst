.. ==========================================================================
.. place-01.rst  First placement of the full-size design
.. ==========================================================================

=====================================
Run place-01: first full placement
=====================================

1. Run
======

The RTL of commit 9321b27, with the segment writer's part-select write then
being rewritten in the work tree, was synthesized (127,342 cells, 118,838
without buffers, 23,973 registers) and taken through ``make synth floorplan
place`` with 6 threads. Scan flip-flops were swapped in after the floorplan
and stitched into 16 chains after the first global placement. Timing is at
the slow corner with ideal clocks, 0.24 ns setup uncertainty and 5% derates
on cells and nets.

2. Outline
==========

The first trial at 3,000 x 2,300 um placed at 62.1%, before the clock tree
and repair add their 15% to 20%, so the outline was grown to 3,185 x 2,450
um (1.3:1). The figures below are for the larger outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3,000 x 2,300 um
     - 3,185 x 2,450 um
   * - Utilization (cells and macros over core)
     - 62.1%
     - 53.1%
   * - Setup WNS (ns)
     - 0.00
     - -0.39
   * - Setup TNS (ns)
     - 0.00
     - -3.37
   * - Static IR estimate, VDD and VSS
     - 2.43%, 2.54%
     - 2.84%, 2.44% (28.4 mV and 24.4 mV of 1.08 V)

The smaller outline's figures come from an earlier synthesis of the same
units, before the correlator and scheduler had their final clock gates.

3. Worst paths
==============

Twenty-four endpoints fail. The worst run from a sample bank's read-valid
register through the window write decode into the sample windows::

    Startpoint: u_bank[3].u_unit.rvalid$_DFF_PP0_
    Endpoint: u_window.g_window[4].value_q[224]$_DFF_PP0_
       7.741   data arrival time
       7.354   data required time
      -0.388   slack (VIOLATED)

The bank return selects which of the 20 windows shifts, so one register
drives the enables of 5,120 window bits through a chain of repair buffers
and a weak a221oi_1 (1.29 ns at a slew of 1.58 ns). The next group starts at
``reg_addr`` on the host port. The fix is to register the decoded window
write once more and shift the scheduler's window-ready flag by the same
cycle, which the 10-cycle rotation allows.

4. Checks
=========

The project's layout check passed on this placement::

    PASS  outline  3185.00 x 2450.00 um
    PASS  utilization  53.1 % (cells 2628220 um2, macros 1453440 um2, core 7679822 um2)
    PASS  macros  11 SRAMs
    PASS  keepouts  11 halos, 3 gaps, 4 channels holding 3818 cells
    PASS  pins  178 signal ports
    PASS  layers  signals Metal2-Metal5, clocks Metal3-Metal5, supply pins on TopMetal1
    PASS  scan  16 chains of {1587 1588 ... 1588 157} flip-flops
    7 passed, 0 failed

The early sign-off run on ``3_place.def`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 292 s
    PASS  constrained  19 of 19 items passed, 294 s
    PASS  sdc          23 of 23 items passed, 294 s
    SIGNOFF PARTIAL winterset (not signed off)

The scan shift check passed on the placed netlist with 15 chains of 1,587 or
1,588 flip-flops on core_clk and one of 157 on host_clk. Nothing beyond
placement was run: no clock tree, no global route and no detailed route.
