.. ==========================================================================
.. route-01.rst  First clock tree, route and GDS of the full-size design
.. ==========================================================================

==========================================
Run route-01: first clock tree and route
==========================================

1. Run
======

The placement of run place-01 (commit 9321b27 with the segment writer fix
in the work tree) was taken through ``make cts route finish gds
clock-report`` with 8 threads in 11 min 44 s. The scripts are those of
commit 535c48d. A second run repeated it exactly.

2. Figures by stage
===================

Setup and hold slack at each stage are listed below, at the slow and the
fast corner respectively.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Tree built, before repair
     - -15.41
     -
     - -0.522
     - 2,308 gate copies still unbuffered on ``scan_en``
   * - After clock-tree repair
     - +0.387
     - 0
     - +0.030
     - 56% utilization
   * - Global route
     - -0.279
     - -0.357
     - -0.234
     - overflow 502 tracks on 452 edges, none short of tracks
   * - After global-route repair
     - +0.454
     - 0
     - +0.049
     -
   * - Detailed route, extracted
     - +0.493
     - 0
     - -0.067
     - repaired with about 1,250 hold buffers
   * - Final, extracted
     - +0.493
     - 0
     - +0.064
     - 57% utilization

The router's last check read::

    [INFO RCX-0911] Round 1 kept: setup slack 0.493, total 0.000, hold slack 0.064, pins at or over limits 0.
    router violations: 0 on signal nets, 4 on supply nets alone
    Violations left: 2 Cut Short on TopVia1, 2 Cut Spacing on TopVia1.

The four markers are on VSS just east of the candidate SRAM, where the SRAM
grid's Metal5 to TopMetal1 vias overlap the core grid's. They are a fault of
the grid script, which is being fixed, and not of the signal routing.

3. Clock tree
=============

The project's clock report passed in all six mode and corner runs. Its
figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
     - Limit
   * - Insertion delay
     - 2.685
     - 1.786
     - 1.291
     - 3.0
   * - Register skew
     - 0.310
     - 0.228
     - 0.209
     - 0.6
   * - Trunk, pin to tap
     - 0.786
     -
     -
     - 1.2
   * - Sample-port registers, furthest from the mean
     - -0.121
     -
     -
     - 0.3
   * - Result-port registers, furthest from the mean
     - -0.095
     -
     -
     - 0.3

Below the tap the tree takes about 1.9 ns against the 1.6 ns of the plan,
because of the buffer behind each leaf gate. The total stays under 3.0 ns.
The typical and fast figures come from the one extraction of this run, so
they are estimates. 2,435 leaf gates drive at most six registers each.

4. Sign-off
===========

A whole sign-off run on this database stopped its netlist checks at once::

    ERROR rtl  ... Cannot add cell `\clk_column_pad0' because a signal with the same name was already created

The branch padding gave a cell and its output net one name. The script now
names the net ``clk_column_pad0_net``. The checks that ran passed: lock,
design, size, bench, coverage, placement, grid and antenna.
