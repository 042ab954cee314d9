.. ==========================================================================
.. eco-01.rst  First counter clear ECO on the release 1.1 database
.. ==========================================================================

=====================================================
Run eco-01: counter clear ECO, old cones removed
=====================================================

1. Run
======

The first ECO of release 1.2 was made by ``make LAYOUT=eco gds`` at commit
5bf2685 (``eco/edit.tcl``, ``eco/route.tcl`` and ``eco/finish.tcl``) on the
routed database of release run release-1.1b, rebuilt from commit 0f4c793's
inputs. The patched RTL was synthesized in 29 s, and the three stages and
the GDS merge took 1.5 minutes at 8 threads. The sign-off then ran on
``signoff/winterset-eco.toml`` with ``--only logic,timing,layout,decks``,
since the bench patch did not exist yet.

2. The change by kind
=====================

The edit found the 448 counter registers, their D drivers and the 15
event nets of the bits that an event can set by query, and made the
changes below. The repair on global routes held every start cell and every
untouched net.

=============================================  =======
Kind                                           Cells
=============================================  =======
Clear gates (433 ``nor2b_1``, 15 ``mux2_1``)   448
Strobe buffers (56 ``buf_2``, 7 ``buf_4``)     63
New scan registers (``sdfrbpq_1``)             2
Read-data, request and clear cones             235
Repair on global routes                        92
Old read-data cones, removed                   -245
=============================================  =======

The held request bit took ``clknet_leaf_11_host_clk`` (7 sinks before) and
the clear register ``clknet_leaf_648_clk_trunk_4`` (7 sinks), 185 um from
the middle of the counters, which is the nearest ungated ``core_clk`` leaf
with room: every leaf nearer to the counters has 8 sinks, the fanout limit.
Detailed routing took 7 s with 0 markers, and the routed repair found
nothing to repair (setup +0.212 ns, hold +0.034 ns). The finishing stage
reported setup +0.185 ns and hold +0.028 ns.

A first edit connected each event's own register output to its mux and
read -0.969 ns at global route: ``u_writer.ev_segment`` then drove 0.497 pF
across the die with a 3.06 ns slew. The edit now takes the copy of each
event, through the flow's buffers and inverter pairs, that lies nearest to
the counter, and read +0.081 ns.

3. Sign-off
===========

Every check that ran passed except ``frozen``, ``power`` and ``ir``::

    PASS  equiv        6 of 6 items passed, 606 s
    PASS  slack        36 of 36 items passed, 910 s
    ERROR frozen       0 of 1 items passed, 962 s
            error run: openroad exited with 1: Error: incompatible database
            schema revision 0.139 > 0.129
    ERROR power        0 of 1 items passed, 1226 s
            error run: the workload test=workload fails on the final netlist:
            ... first access after reset: ID 0x57530002, done 1
    PASS  routing      6 of 6 items passed, 3034 s
    PASS  rtl          7 of 7 items passed, 3044 s
    PASS  drc          3 of 3 items passed, 3401 s

``structure``, ``crossings`` (with the request bit in the configuration's
qualified entry), ``clocks``, ``electrical``, ``sdc``, ``grid`` and
``antenna`` passed as well. ``power`` and ``ir`` need the workload run,
which the release 1.1 bench fails on purpose here, since it expects ``ID``
0x57530001. ``lvs`` passed, 12 of 12, after 3,524 s. The run's figures
were setup +0.184 ns and hold +0.025 ns, the host read-back's hold path.

The sign-off reads the frozen start with its own OpenROAD, which refuses
the database that the flow writes, so the start is now release 1.1's DEF,
which the same finishing stage writes from that database. The check then
ran alone (``--only frozen``)::

    FAIL  frozen       6 of 7 items passed, 464 s
            fail placement: 245 changes: _107361_ (removed), ...
    figures: cells_added=840 cells_removed=245 cells_resized=0 cells_moved=0
             nets_rerouted=1961

4. Cause and fix
================

The frozen placement counts a removed cell as a change, and the
configuration's ``except`` names only the two new clock sinks. The old
read-data cones now stay in place, cut off at the registers' D pins: 245
cells that drive nothing. That keeps every start cell where it was and
every net that the ECO does not touch as it was, at the cost of their
leakage and of the input toggles of the dead cells, which lie in the host
domain. With the cells kept, the hold repair's own legalization moved 19
start cells by one or two sites, so the start cells are now locked through
the repair as well, and the stage fails if any start cell has moved. Run
eco-02 has the result.
