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
Column branch   root beside the trunk buffer nearest the column, for the
                banks' SRAMs and channel registers
Gated trees     each ``sg13g2_slgcp_1`` of the netlist at the centroid of
                its registers, driving a tree of its own
==============  ==========================================================

The netlist has 127 clock gates driving 8 to 2,299 registers each, 14,396
in all. Each gate is moved to the centroid of its registers and drives a
tree of its own, which the tree builder makes with an ``sg13g2_buf_8`` at
the root and ``sg13g2_buf_4`` cells below it, at a slew aim of 0.15 ns.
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

3. Trunk routing
================

The trunk nets, from the ``core_clk`` port to the tap, carry the rule
``clock_trunk``, which doubles the width and spacing of Metal4 and Metal5,
and are routed on those two layers only. They are not touched by timing
repair. The tree builder gives its own root nets a non-default rule as well
(``-apply_ndr root_only``). Other clock nets are routed on Metal3 to Metal5
like the rest of the clocks.

4. Measurement
==============

``make clock-report`` runs ``scripts/clock_report.tcl`` on the final DEF
and its extracted parasitics, once for each mode (``func``, ``shift``) at
each corner (slow, typical, fast). Each run traces every clock from its
port through buffers, inverters and clock gates to the register and SRAM
clock pins and reads the early and late arrival of the rising edge at each.
It reports the following figures.

=================  ========================================================
Figure             Definition
=================  ========================================================
Insertion delay    latest late arrival at any sink, derates included
Skew               spread of the sinks' arrivals, each taken midway between
                   its early and late arrival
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
release-1.1b (die 3,060 um by 2,354 um), measured by ``make clock-report``
on the final DEF with each corner's extracted parasitics. They are the
same in both modes, since the modes differ only in period and case
analysis of the test pins.

==================================  ========  ========  ========  =========
Figure (ns)                         Slow      Typical   Fast      Limit
==================================  ========  ========  ========  =========
``core_clk`` insertion delay        2.939     1.821     1.224     3.0
``core_clk`` register skew          0.438     0.258     0.190     0.6
Trunk, pin to tap (late)            0.868     0.557     0.385     1.2
Sample-port registers from mean     -0.184    -0.089    +0.048    0.3
Result-port registers from mean     -0.056    -0.026    +0.014    0.3
Earliest SRAM clock from mean       -0.101    -0.055    -0.023
Latest SRAM clock from mean         +0.011    +0.028    +0.054
``host_clk`` insertion delay        0.518     0.323     0.216
Worst slew at a register clock pin  0.132     0.082     0.053
==================================  ========  ========  ========  =========

The trunk takes 0.87 ns of its 1.2 ns. The gated trees reach up to
1.48 ns below their gates' outputs (a sample window, from 1.28 ns to
2.76 ns late, by a script over the routed database), over the 1.19 ns of
section 1 at which they would raise nothing, and the free tree is padded
to match, so the insertion delay is 0.06 ns under the limit and the skew
0.16 ns under its own. The
first candidate of release 1.1, whose gated trees planned skew for the
data paths, had 2.898 ns and 0.534 ns, and release 1.0, whose gates were
copied down to six registers, 2.264 ns and 0.298 ns. The SRAM clocks lie
within 0.11 ns of the mean of the registers at every corner. The
constraints set no clock-path slew limit, so the slew figures are reported
only. The sign-off's own skew figure (``clock_skew_ns``) was 0.467 ns,
under the 0.6 ns limit.
