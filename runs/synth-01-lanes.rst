.. ==========================================================================
.. synth-01-lanes.rst  First full synthesis and the choice of LANES
.. ==========================================================================

===========================================
Run synth-01: first synthesis, ``LANES``
===========================================

The whole RTL at commit 56f2918 was synthesized at the slow corner
(slow_1p08V_125C) with registers kept and the ``func`` constraints, once for
each value of ``LANES``. The counts include buffers and inverters and exclude
nothing. The ``LANES = 2`` run is the flow's own synthesis
(``build/winterset/synth_results.txt``); the other two were the same script
with ``-parameter LANES=1`` and ``LANES=3`` added to ``read_rtl``.

The results are listed below.

=======  ========  ==========  ===============  ==========================
LANES    Cells     Registers   Area (um2)       Distance from 115,000
=======  ========  ==========  ===============  ==========================
1        72,476    16,181      2,770,917        -42,524
2        127,071   23,973      3,620,195        +12,071
3        200,039   31,733      4,639,949        +85,039
=======  ========  ==========  ===============  ==========================

``LANES = 2`` comes nearest to 115,000 cells and is kept. It is also the
only value at which the specification's throughput of 32 bursts a segment
can be met, because one lane carries 16. The plan's size is corrected to
about 127,000 cells in doc/floorplan.rst; no function was added or removed
to move the count.

Areas include the 11 SRAMs (about 1.46 mm2). Synthesis reported a worst
slack of -1.25 ns against ideal clocks and fan-out wire loads before any
repair, and its own layout estimate met the 8.0 ns clock; the placed figure
is in the placement record.
