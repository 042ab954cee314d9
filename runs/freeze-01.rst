.. ==========================================================================
.. freeze-01.rst  Routed trial that fixed the outline at RTL freeze
.. ==========================================================================

==================================================
Run freeze-01: the outline for 62% routed
==================================================

The RTL of commit 1acae73, which is the frozen RTL, was taken from
synthesis to the final database with the grid fix of the next commit, at a
trial outline of 3,045 x 2,342 um (1.3:1), in a copy of the work tree with
6 threads. The whole flow took about 13 minutes.

The figures against the earlier outline are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01 (3,185 x 2,450 um)
     - freeze-01 (3,045 x 2,342 um)
   * - Placed utilization
     - 53.1%
     - 59%
   * - Placed setup WNS (ns)
     - -0.39 (RTL before 1acae73)
     - +0.24
   * - Global-route overflow (tracks, edges short of tracks)
     - 502, 0
     - 2,474, 0
   * - Final setup WNS, TNS (ns)
     - +0.493, 0
     - +0.474, 0
   * - Final hold WNS, TNS (ns)
     - +0.064, 0
     - +0.066, 0
   * - Router markers
     - 4 (supply)
     - 0
   * - Routed utilization (cells without fill, and macros)
     - 57%
     - 62.5%

The project's layout check on the final DEF read::

    PASS  outline  3045.00 x 2342.00 um
    FAIL  utilization  62.5 % (cells 2929779 um2, macros 1453440 um2, core 7008144 um2)
    FAIL  keepouts  11 halos, 3 gaps, 4 channels holding 4426 cells
    PASS  scan  16 chains of {1605 1606 ... 1606 157} flip-flops

A first reading also listed fill cells in the channels; the check now
passes over fill. The nine cells left in the channels after the clock tree
and routing repairs are logic (five a22oi_1, two o21ai_1, one a21o_1 and one
scan flip-flop) that repair moved there after the placement's clean-up; the
check at placement passes. From the routed area the frozen outline is
3,060 x 2,354 um (doc/floorplan.rst).
