.. ==========================================================================
.. clocking.rst  Clock tree plan, budgets and measurement
.. ==========================================================================

==========================
Winterset-BSD clock trees
==========================

1. Structure
============

``core_clk`` enters at the southwest corner, while most of its registers sit
in the lanes, the context register file and the sample windows, east of the
sample column. The clock is therefore carried east by a buffered trunk in
the south channel under the column and turned north to a tap at the centroid
of the lane and register file registers. A tree is built from the tap for
every register east of the column. The west strip (correlator, writer and
sample-port registers) and the sample column (the eight banks with their
channel registers) are fed by branches that leave the trunk near them and
are padded with delay cells to the tap's latency. ``host_clk`` has a tree
of its own from its north pin.

The parts of the ``core_clk`` network are listed below. The tree from the
tap and the branch trees are built by the tree builder with at most 8 loads
a driver, which is the kit's fanout limit.

==============  ==========================================================
Part            Construction
==============  ==========================================================
Trunk           ``sg13g2_buf_16`` every 800 um from the pin, east at the
                pin's height, then north to the tap; Metal4 and Metal5 at
                double width and spacing
Tap             last trunk buffer, at the centroid of ``u_lane*`` and
                ``u_ctx*`` registers
West branch     root ``sg13g2_buf_16`` beside the first trunk buffer, for
                every sink west of the column
Column branch   root beside the trunk buffer nearest the column, driving a
                spine of ``sg13g2_buf_16`` 15 um east of the column with a
                root at the mouth of each of the four pin channels, whose
                tree holds that channel's registers
SRAM branches   for each 512-word SRAM, a buffered way from a point of its
                capture registers' tree to its clock pin (section 6)
Gated trees     each ``sg13g2_slgcp_1`` of the netlist at the centroid of
                its registers, driving a tree of its own
==============  ==========================================================

The netlist has 141 clock gates driving 8 to 2,299 registers each, 14,844
in all. Each gate is moved to the centroid of its registers and drives a
tree of its own, which the tree builder makes with an ``sg13g2_buf_8`` at
the root and ``sg13g2_buf_4`` or ``sg13g2_buf_8`` cells below it, at a slew
aim of 0.15 ns.
These trees are built first, so that the trees above see their delay and
balance the gated registers against the free ones, and their buffers are
then held against resizing, because the trees above would otherwise swap
them for their own ``sg13g2_buf_16``. Behind a gate that is mostly enabled
(the correlator delay line, the window and context reads) such buffers
switch nearly every cycle. The trees above the gates thus end at 127 gate
inputs and about 9,700 free registers and SRAM clocks, and take
``sg13g2_buf_4`` leaf drivers at a slew aim of 0.15 ns.

The gated trees are built by the registers' places alone
(``-no_timing``). The registers of one gate are spread widely: those of a
context entry over about 0.5 mm by 0.9 mm and those of a sample window
over 0.8 mm by 1.3 mm, since the placer keeps each bit beside the read
logic that it feeds, and the placer's option to draw a clock's registers
together changed these spreads by at most 6% a gate and 0.4% in sum
(trial t8 against release run release-1.1). Where the builder was free to
plan skew on purpose for the data paths, it gave such registers a leaf
buffer each: the context read stage had 148 leaf buffers for 155
registers, and the gated trees 6,244 buffers in all (trial t8). By place
alone they take 4,011, the gated buffers' power fell from 12.6 to
10.1 mW, and timing repair after the tree meets setup with some 1,800
more data buffers than before (trial t9, run record release-1.1b).

A gate is copied only where its registers spread wider than the gate span
of 1.5 mm (``gate_span``), one copy for each group within the span, found
by halving the registers along the longer side. The span follows from the
insertion budget. The tree from the tap to a free register takes 1.56 ns
at the slow corner (trial t3 at the clock-tree stage: mean 2.487 ns, tap
0.923 ns). A gate stands at least one buffer stage (0.17 ns) below the tap
and adds its own delay of about 0.2 ns into the root buffer of its tree,
so its tree may take 1.19 ns without raising the insertion delay of the
whole clock. The gate drives only that root buffer beside it, so its drive
does not bound the span. Over the 127 gated trees of that trial the
builder's latency fits 0.19 ns + 0.66 ns/mm times the longer side of the
registers' spread, which reaches 1.19 ns at 1.5 mm. The widest gates, of
the sample windows, spread over 1.38 mm and reach 1.16 ns. No gate of the
current placement is therefore copied.

2. Budgets
==========

The insertion delay of ``core_clk`` is at most 3.0 ns at the slow corner
(1.08 V, 125 C) with 5% derates, and the skew at most 0.6 ns. Port
registers must lie within 300 ps of the mean arrival. The budget is split
as follows.

==========================  ===========  ==================================
Part                        Budget (ns)  Basis
==========================  ===========  ==================================
Trunk, pin to tap           1.2          2.7 mm, 5 stages of 0.19 ns, +5%
Tap to registers            1.6          clock gate and its tree, 1.19 ns
                                         at most (section 1), or 6 to 7
                                         levels of about 0.17 ns, +5%
Insertion delay             2.8          of the 3.0 ns allowed
Skew                        0.6          builder's own limit 0.25 ns, the
                                         rest for padding and routing
==========================  ===========  ==================================

The trunk figure is derived from its wire and buffers. The tap follows the
placement, and lies at (2,141 um, 663 um) in the current one, so the trunk
runs 2.7 mm from the pin and five buffers are placed. At double width Metal4 has about 0.32 ohm/um,
so an 800 um stage has 250 ohm and about 0.14 pF, with a wire delay of
about 17 ps. The ``sg13g2_buf_16`` takes about 0.17 ns at the slow corner
into that load, which gives about 0.19 ns a stage and 1.0 ns for the trunk
with derates.

Below the tap, 24,000 registers at 8 loads a driver need at least five levels,
and a gated register also waits for its gate and the gate's own tree,
0.2 ns to 1.2 ns at the slow corner. The tree builder is given a skew limit of 0.25 ns
(``tree_max_skew``), which leaves 0.35 ns of the 0.6 ns for the padding of
the branches, whose mean is matched to within 0.04 ns, and for routing.

A tree over the whole column, as in release 1.2, ran its nets across the
SRAMs, which the router takes round the long way, so its registers arrived
up to 0.45 ns later than the tree stage had them. With a root at each
channel's mouth every column net stays in its channel, and each channel
root is padded to the tap's mean like the other branches (run speed-01).
With ``sg13g2_buf_4`` alone, the gated trees of the context entries took
1.33 ns below their gates at 7.5 ns, and the insertion delay was 3.056 ns.
``sg13g2_buf_8`` among their buffers brought it to 2.842 ns.

3. Trunk routing
================

The trunk nets, from the ``core_clk`` port to the tap, carry the rule
``clock_trunk``, which doubles the width and spacing of Metal4 and Metal5,
and are routed on those two layers only. They are not touched by timing
repair. The column's spine and the long nets of the SRAM branches are
routed on Metal4 and Metal5 as well, at the default width, because the
estimate then prices them by those layers. Estimated with the mean clock
wire of section 7, the spine took 0.36 ns more than it did routed, so the
channel registers, padded to the tap by that estimate, were the earliest
of the clock (0.25 ns before the mean in release run release-2.0b). The tree builder gives its own root nets a non-default rule as well
(``-apply_ndr root_only``). Other clock nets are routed on Metal3 to Metal5
like the rest of the clocks.

4. Measurement
==============

``make clock-report`` runs ``scripts/clock_report.tcl`` on the final DEF
and its extracted parasitics, once for each mode (``func``, ``shift``) at
each corner (slow, typical, fast). Each run traces every clock from its
port through buffers, inverters and clock gates to the register and SRAM
clock pins and reads the early and late arrival of the rising edge at each.
It reports the following figures, and lists the registers' own spread and
each SRAM clock against the mean.

=================  ========================================================
Figure             Definition
=================  ========================================================
Insertion delay    latest late arrival at any sink, derates included
Skew               spread of the arrivals of every sink, register and SRAM
                   clock pins alike, each taken midway between its early
                   and late arrival
Mean               mean of those arrivals over the registers, SRAMs left out
Port offset        arrival of a register that a ``smp_*``, ``res_*`` or
                   ``reg_*`` path starts or ends at, less the mean
Clock slew         worst slew at any pin of the trees
=================  ========================================================

A run fails when the insertion delay of ``core_clk`` is over 3.0 ns, its
skew over 0.6 ns, or a port register more than 0.3 ns from the mean of its
clock. Where the mode's constraints limit the slew of clock paths
(``set_max_transition -clock_path``), every pin of the trees is also held to
that limit. The limits can be tightened for a trial through the variables
``CLOCK_INSERTION_LIMIT``, ``CLOCK_SKEW_LIMIT`` and ``CLOCK_PORT_LIMIT``.
Each corner reads its own SPEF, the flow's extraction with the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one, as the
sign-off reads it.

5. Results
==========

The figures below are those of the routed design of the release run
release-2.2 (die 3,060 um by 2,354 um), measured by ``make clock-report``
on the final DEF with each corner's extracted parasitics. They are the
same in both modes, since the modes differ only in period and case
analysis of the test pins.

==================================  ========  ========  ========  =========
Figure (ns)                         Slow      Typical   Fast      Limit
==================================  ========  ========  ========  =========
``core_clk`` insertion delay        2.908     1.813     1.196     3.0
``core_clk`` skew, every sink       0.570     0.321     0.183     0.6
``core_clk`` skew, registers alone  0.498     0.290     0.172
Trunk, pin to tap (late)            0.895     0.578     0.401     1.2
Sample-port registers from mean     -0.228    -0.142    -0.086    0.3
Result-port registers from mean     -0.028    -0.012    +0.006    0.3
Earliest SRAM clock from mean       -0.304    -0.173    -0.102
Latest SRAM clock from mean         -0.041    -0.021    -0.003
``host_clk`` insertion delay        0.576     0.362     0.243
Worst slew at a register clock pin  0.130     0.081     0.052
==================================  ========  ========  ========  =========

The trunk takes 0.90 ns of its 1.2 ns, and the insertion delay is 0.09 ns
under its limit. The earliest sink is an SRAM clock (bank 7), 0.17 ns
earlier than the floor of section 6, and the latest a context entry's
register behind its gate, so the skew over every sink is 0.03 ns under its
limit. Release 2.1's routed layout gave 0.477 ns, with its earliest SRAM
clock on the floor. The constraints set no clock-path slew limit, so the
slew figures are reported only. The sign-off's own skew figure
(``clock_skew_ns``) was 0.544 ns.

6. Early SRAM clocks
====================

A read of a 512-word SRAM takes 6.74 ns to 6.78 ns at the slow corner
with the 5% late derate, and the capture register is a scan flip-flop,
whose D setup at that slew is 0.32 ns by the library. At 7.5 ns and with
0.24 ns of uncertainty a read therefore leaves 7.5 - 0.24 - 6.78 - 0.32 =
0.16 ns for wire and clock differences. Each capture register stands at
its data pin with no logic in front of it (doc/floorplan.rst, section 8),
and each macro's clock arrives earlier than its capture registers by a
planned offset of 0.45 ns (``sram_clock_offset``).

No SRAM clock may arrive earlier than the latest register less 0.40 ns
(``sram_skew_room``), so that the skew over every sink stays within its
limit, and where that floor is later than the capture registers' mean less
the planned offset, the floor is the target. In release run release-2.2
the latest register came 0.01 ns later routed than the estimate had it
(2.769 ns against 2.757 ns) and the earliest SRAM clock, bank 7's,
0.12 ns earlier (2.199 ns against 2.324 ns), and the skew over every sink
was 0.570 ns. The requirements ask for 125 MHz, where a read has
0.5 ns more, so the skew limit comes before the planned offset.

The offset is built after the trees and the branch padding, from the
estimated arrivals. The macro's clock pin is taken off its leaf. The nets
common to every capture register's clock path are tried from the latest
up to the trunk. For each, a branch is laid from its driver to the pin:
an ``sg13g2_buf_16`` beside the driver, repeaters every 400 um along a way
that runs round the column rather than over it, and an ``sg13g2_buf_4`` at
the pin. The first net from which the pin arrives by the target, within
0.04 ns, is kept, and delay cells in front of the branch take up what is
left. For the banks the point is the channel root's feed, or a net between
its pad cells, so the pad cells delay only the capture side. The result
rings split inside the tap's tree.

The offsets of the routed layout of release run release-2.2 are listed
below, from ``scripts/sram_clocks.tcl`` on the final DEF with each corner's
extracted parasitics at 7.5 ns. The offset is the capture registers' late
mean less the macro's late arrival. Both branches are late delays from the
common point. The slack is that of the worst read, whose setup time is the
library's.

=========  ====================  ======  =======  =======  ======  ======  =====
SRAM       Common point          Offset  SRAM     Capture  Read    Access  Setup
                                 (ns)    branch   branch   slack
=========  ====================  ======  =======  =======  ======  ======  =====
bank 0     channel 0, pad 3      0.416   0.398    0.802    0.484   6.782   0.321
bank 1     channel 0, pad 2      0.421   0.560    0.976    0.478   6.781   0.324
bank 2     channel 1 root        0.224   0.559    0.779    0.303   6.781   0.321
bank 3     channel 1 root        0.229   0.555    0.776    0.304   6.781   0.322
bank 4     channel 2, pad 1      0.256   0.544    0.792    0.333   6.779   0.321
bank 5     channel 2, pad 1      0.252   0.547    0.795    0.331   6.780   0.322
bank 6     spine 3               0.316   1.117    1.426    0.329   6.780   0.324
bank 7     spine 3               0.327   1.105    1.426    0.345   6.777   0.324
ring 0     tap tree, root        0.194   1.339    1.525    0.241   6.737   0.323
ring 1     tap tree, level 6     0.244   0.255    0.492    0.388   6.742   0.321
=========  ====================  ======  =======  =======  ======  ======  =====

Every macro's target was the floor, 2.357 ns by the estimate, so the
offsets follow the capture registers' place against the latest register
rather than the planned 0.45 ns. Outside the common part each read sees the
late derate on the SRAM branch and the early one on the capture branch,
and the reads keep 0.24 ns to 0.48 ns of slack at 7.5 ns, 0.5 ns more at
8.0 ns. Ring 0's branch leaves the tap's tree at its root, nine levels
above its capture registers, and is the longest, 1.34 ns through nine
cells, so its offset and slack are the smallest. Routed, the banks 6 and 7
came 0.12 ns earlier than the estimate had them (clock report), which sets
the skew over every sink (section 5).

At the fast corner the offsets are 0.08 ns to 0.18 ns, since every delay
scales down, and the reads have 4.67 ns to 4.78 ns of slack. The capture
registers' hold slack is at least 2.05 ns.

The earlier clock costs the SRAM inputs the same time on setup and gives
it them on hold. At the slow corner the least setup slack into an SRAM
input is 4.49 ns (ring 1, ``A_MEN``), and the least hold slack 0.28 ns
(bank 0, ``A_DIN[25]``). At the fast corner they are 6.20 ns (ring 1,
``A_MEN``) and 0.07 ns (bank 2, ``A_ADDR[3]``).

7. Clock wire estimate
======================

The layout stages estimate clock wires at 1.27e-3 ohm/um and 1.66e-4 pF/um
(``clock_wire_rc`` in ``flow/config.tcl``), which ``scripts/clock_wire_rc.py``
measured on the routed clock nets of run merge-01 with the platform's layer
values. Those nets run 15% on Metal2, 38% on Metal3, 38% on Metal4 and 9%
on Metal5, which gives half the platform's clock resistance and 1.14 times
its capacitance. With it, and with no net crossing the column, the tree
stage put the latest register at 2.796 ns, against 2.842 ns routed, where
release 1.1's tree stage had 0.252 ns of skew against 0.438 ns routed.
