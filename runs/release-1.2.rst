.. ==========================================================================
.. release-1.2.rst  Release run of release 1.2, the counter clear ECO
.. ==========================================================================

============================================
Run release-1.2: counter clear, release run
============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran at 8 threads on a clean clone
of commit 0184873, started at 07:27 UTC. Beside it ran only document
edits and three short jobs on the development build (a path report, the
clock report and the layout picture, a few minutes at 4 threads). It
rebuilt release 1.1 to GDS and ran its sign-off, built the patched copy,
ran the ECO on release 1.1's routed database, ran release 1.2's sign-off
and then every project check on the ECO result. It took 120 min 23 s and
ended with::

    SIGNOFF PASS winterset: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS winterset-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: both sign-offs and the project checks passed

Both ``record`` checks wrote their figures to ``runs/signoff.csv`` (16
rows), which is committed after the run. The release 1.1 DEF equals run
release-1.1b's and the ECO's DEF that of run eco-02, byte for byte (SHA-256 2969a76a... and e1a33959...). The release 1.2 GDS,
``build/eco/final.gds`` and the hand-off copy, has SHA-256
dfd5e27ab114a4f3853caea3f2c60f6b9f802c5bd3a043f22844139c3b262d77.

2. The change by kind
=====================

The ECO is that of run eco-02, whose record lists it by kind. In short:
448 clear gates (433 ``nor2b_1``, 15 ``mux2_1``), a strobe tree of 63
buffers in two levels, the held request bit (chain 15,
``clknet_leaf_11_host_clk``) and the core's clear register (chain 10,
``clknet_leaf_648_clk_trunk_4``), 235 cone cells from the patched
synthesis, and 89 cells of repair. The 245 cells of the old read-data
cones stay in place, cut off at the registers. The frozen check against
release 1.1's final DEF::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 2 changes
    cells_added=837 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1723

The ECO's own count is 748 cells, so ``cells_added`` may reach 1,496; no
start cell may move, and at most the 245 cells of the replaced cones may
go. The goals passed, 8 of 8, with the throughput goals (4,096 cycles and
32.17 bursts a segment).

3. Sign-off excerpts
====================

Release 1.2 (``signoff/winterset-eco.toml``)::

    PASS  bench        16 of 16 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 711 s
    PASS  slack        36 of 36 items passed, 1121 s
    PASS  gatesim      24 of 24 items passed, 1273 s
    PASS  power        4 of 4 items passed, 1693 s
    PASS  ir           2 of 2 items passed, 2131 s

``rtl``, ``frozen``, ``mutants``, ``coverage``, ``drc``, ``lvs``,
``routing``, ``crossings`` (with ``u_host.u_bus.cfg_clear`` in the
configuration's qualified entry) and every other check passed as well.
The sign-off's figures were setup +0.184 ns, hold +0.052 ns, 186.58 mW on
the sustained workload, of which the clock network 31.94 mW, and 60.77%
utilization. The release 1.1 sign-off gave setup +0.184 ns, hold +0.054
ns, 186.53 mW and 60.65%, as in run release-1.1b.

4. Project checks on the ECO result
===================================

======================  ====================================================
Check                   Result
======================  ====================================================
Clock report            PASS at every mode and corner; ``core_clk`` 2.939 ns
                        insertion and 0.438 ns skew at the slow corner, 24,099
                        sinks; port registers within 0.185 ns of the mean
Timing paths            PASS, ``func`` and ``shift`` at the fast corner,
                        ``func`` at the slow one
Four-state reset check  PASS on the patched netlist, 10 s
Scan shift              PASS, 16 chains; 1,605 or 1,606 on ``core_clk``, 158
                        on ``host_clk``
Routed layout check     PASS, 60.77% routed utilization
Cell area               2,847,889 um2 of cells, 24,246 registers
Power by class          PASS, 186.580 mW, 0.000% off the sign-off's total
Equivalence, final      EQUIVALENT against the patched RTL
Hand-off views          LEF check PASS, 180 pins; the LEF is byte for byte
                        release 1.1's; Liberty check PASS, 80 figures of 19
                        ports at each corner, largest difference 13.9 ps
                        (``reg_addr[7]`` setup, slow) and 8.9 ps (fast)
======================  ====================================================

5. Before and after
===================

=============================================  =============  =============
Figure                                         release-1.1b   release-1.2
=============================================  =============  =============
Setup slack, worst over modes and corners      +0.184 ns      +0.184 ns
Hold slack, worst                              +0.054 ns      +0.052 ns
``core_clk`` insertion delay, slow             2.939 ns       2.939 ns
``core_clk`` skew, slow                        0.438 ns       0.438 ns
``host_clk`` insertion delay, slow             0.518 ns       0.545 ns
``host_clk`` skew, slow                        0.009 ns       0.028 ns
Power, sustained workload                      186.53 mW      186.58 mW
Routed utilization (layout check)              60.65%         60.77%
Registers                                      24,244         24,246
Logic area                                     858,073 um2    863,996 um2
Buffer and inverter area                       282,899 um2    284,023 um2
Hold buffer area                               47,131 um2     48,071 um2
Clock buffers and gates                        5,794          5,794
Liberty check, largest difference, slow        17.1 ps        13.9 ps
=============================================  =============  =============

The worst paths through the new logic are those of run eco-02, section 4:
+0.695 ns of setup through a clear gate and +0.054 ns of hold through a
read-data cone.

6. Not run or not met
=====================

The kit's extra DRC rules were not run on this GDS: they take over two
hours on one core and must run alone on the machine early in a session. They
were run on it in the next session (run extra-drc-05): six decks, 0
errors.
Power was computed at the typical corner only. The bench's weaknesses and
the mutant draws are listed in run eco-02, section 6.
