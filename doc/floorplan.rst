.. ==========================================================================
.. floorplan.rst  Floorplan, power grid, scan and placement of the block
.. ==========================================================================

===============================
Winterset-BSD floorplan
===============================

1. Outline
==========

The block is a 1.3:1 rectangle of 3,060 um by 2,354 um, fixed at RTL freeze.
Its core is inset by 10.08 um in x and 11.34 um in y, so that the core edges
fall on the site (0.48 um) and row (3.78 um) grids. The outline and its
settings are in ``flow/config.tcl``. It is sized for a routed utilization of
62%, counted as standard cells without fill or decap, plus macros, over the
core.

The outline was derived in three steps, listed below. Each row names the run
whose figures it uses.

.. list-table::
   :header-rows: 1

   * - Step
     - Outline (um)
     - Utilization
     - Source
   * - First trial, planned size
     - 3,000 x 2,300
     - 62.1% placed
     - place-01 (first synthesis, 142,016 cells)
   * - Grown for the tree and repair
     - 3,185 x 2,450
     - 53.1% placed, 57% routed
     - place-01, route-01
   * - Routed trial
     - 3,045 x 2,342
     - 62.5% routed
     - freeze-trial in runs/freeze-01.rst
   * - Frozen
     - 3,060 x 2,354
     - 62% routed by the trial's area
     - 4,383,219 um2 / 0.62 = 7.07 mm2 of core

The routed trial held 2,929,779 um2 of standard cells (without fill) and
1,453,440 um2 of macros. At 62% that needs a core of 7,069,700 um2. With the
insets and w = 1.3 h, h is 2,351 um; rounded up, the die is 3,060 um by
2,354 um, whose core of 7,086,800 um2 gives 61.9% for the same cells.

2. SRAM placement
=================

The SRAMs are found by their master names and placed by ``flow/floorplan.tcl``
from the plan in ``flow/lib.tcl``. Every SRAM has its pins on one long edge,
which in R0 faces south. Positions are snapped to the site grid in x and to
the row grid in y, both of which lie on the 5 nm manufacturing grid.

The eight sample banks form one column 449.76 um from the west die edge, in
four facing pairs. In each pair the even bank is mirrored (MX, pins north)
and the odd bank above it is in R0 (pins south), so that both open onto one
west-to-east channel. The column height follows from the macro height of
191.34 um.

===========================  =============  =====================================
Part                         Height (um)    Rule
===========================  =============  =====================================
Bank, eight                  191.34 each    kit LEF
Pin channel, four            92.16 each     90 um rounded up to whole rows
Gap between pairs, three     12.78 each     10 um rounded up to whole rows
Column                       1,937.70       top at the north core edge
South channel                336.42         core bottom to the lowest bank
===========================  =============  =====================================

A pin channel holds the registers of its two banks (157 cells each in the
trial netlist), their ties and, after the clock tree, their hold delay
cells. Between its two 20 um halos it is 52.16 um high, 40,919 um2, which
the trial netlist fills to 56% during global placement. If the core is less than
2,000 um high, the banks are split into two stacks of four pairs side by
side, 10 um apart.

The other SRAMs are placed as follows. The trial positions are listed, lower
left corner of the placed macro.

===========================  ===========  ===========  ======  ===============
SRAM                         x (um)       y (um)       Orient  Pins face
===========================  ===========  ===========  ======  ===============
bank 0, 2, 4, 6              449.76       347.76 +     MX      north
                                          487.62 k
bank 1, 3, 5, 7              449.76       631.26 +     R0      south
                                          487.62 k
candidate queue (256x64)     1,273.92     2,165.94     R0      south
result ring 0 (512x32)       2,573.28     2,094.12     R0      south
result ring 1 (512x32)       2,573.28     11.34        MX      north
===========================  ===========  ===========  ======  ===============

The candidate SRAM sits on the north edge 40 um east of the column, facing
the scheduler. The result rings sit at the east edge, ring 0 at the north
corner and ring 1 at the south corner, both facing the packer between them.
Bank ``k`` is the SRAM under ``u_bank[k]``, and ring 0 the first result SRAM
by name.

3. Keep-outs
============

Each SRAM has a hard placement blockage 20 um deep along its pin edge, and
the gaps between bank pairs are blocked. During global placement each pin
channel is an exclusive fence. Its group holds its two banks' cells and the
tie cells and gates whose loads, through at most eight levels of logic, are
only those cells and SRAMs, so that no other logic enters it. The fences are
replaced by soft blockages before repair, because the cells that repair adds
beside the SRAM pins belong to no group, and legalization would else push
them out of a fence by up to 400 um along the channel (2 ns of setup slack
in a trial). The last legalization fences the channels again around the
cells that stand in them (section 8). The placed design then carries soft
blockages over the channels, so that the clock tree and hold repair can
still put their cells beside the SRAM pins.

Rows are cut under every SRAM. Tie cells are split to one per load before
placement, so that each tie can stand beside its pin.

4. Pins
=======

Pins are placed by edge and stretch, counted in microns from the west or
south end of the edge. Horizontal pins are on Metal3, vertical pins on Metal4,
and no pin lies within 20 um of a die corner.

==========  ======  ===============  ==================================================
Group       Edge    Stretch (um)     Ports
==========  ======  ===============  ==================================================
clock       west    20 to 80         ``core_clk``, ``core_rst_n``
sample      west    700 to 1,500     ``smp_*``
result      east    400 to 1,900     ``res_*``
host        north   2,110 to 2,550   ``host_clk``, ``host_rst_n``, ``reg_*``
test        south   1,300 to 2,500   ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
==========  ======  ===============  ==================================================

The north stretch lies between the candidate SRAM and result ring 0, where
the host registers can reach it without crossing a macro. The scan pins are
placed as one ordered group, ``scan_in[i]`` beside ``scan_out[i]``, from west
to east in chain order.

5. Routing layers
=================

Signals are routed on Metal2 to Metal5 and clocks on Metal3 to Metal5.
Metal1 carries the rails and the cells' own wiring and is reached by pin
access only. TopMetal1 carries the supply straps, and TopMetal2 is left to
the SoC.

6. Power grid
=============

The grid uses Metal5 and TopMetal1, and the block's supply pins are its
TopMetal1 straps. The SRAM supply pins ``VDD!`` and ``VDDARRAY!`` are joined
to ``VDD``, and ``VSS!`` to ``VSS``.

==========  =========  ===========  ==========  ===========================
Layer       Width      Pitch (net)  Direction   Connects
==========  =========  ===========  ==========  ===========================
Metal1      0.44 um    7.56 um      horizontal  cell rails, to TopMetal1
Metal5      2.0 um     22.68 um     horizontal  SRAM Metal4 pins, TopMetal1
TopMetal1   6.5 um     40 um        vertical    block supply pins
==========  =========  ===========  ==========  ===========================

The TopMetal1 straps of ``VDD`` and ``VSS`` alternate every 20 um. The rails
meet a strap of their net every 40 um through stacked vias of at most six
columns of cuts, which block about an eighth of the Metal2 and Metal4
tracks. The pitch is set by the rails. The drop along a rail grows with the
square of the distance between its straps, and at an 80 um pitch the
densest lane logic saw 8% with the default activities, against 2.4% at
40 um.

TopMetal1 has a minimum density of 25% in every 200 um window. Two 6.5 um
straps in each 40 um cover 32.5%, and a window that holds only nine straps,
as at the edges of the pattern, still reaches 29%.

Metal5 straps are drawn only over the SRAMs, where the macros leave Metal5
free. Each 512-word SRAM is crossed by 8 VDD and 9 VSS straps and the
256x64 by five of each. The straps are centred midway between cell rails, at
a pitch of six rows with the first centre 2.5 rows above the macro's lower
edge, because a strap that runs past its macro to a TopMetal1 strap would
otherwise put its TopVia1 cuts on a rail's via stack.
Every strap crosses all of the upright ``VDD!`` and ``VSS!`` pins, and every
strap more than 45.5 um from the pin edge crosses the ``VDDARRAY!`` pins as
well. The static IR drop must stay under 3% on each rail.

7. Scan
=======

After the floorplan every flip-flop is rebuilt on its scan twin under the
same name, with its scan enable on ``scan_en``.

================  ==================
Flip-flop         Scan twin
================  ==================
sg13g2_dfrbp_1    sg13g2_sdfrbp_1
sg13g2_dfrbp_2    sg13g2_sdfrbp_2
sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
================  ==================

After the first global placement the chains are stitched by location. Each
flip-flop's clock is traced back through buffers, inverters and clock gates
to its port. The ``core_clk`` flip-flops are sorted by x into 15 stripes of
equal count, which become chains 0 to 14 from west to east. A chain runs
north through the west half of its stripe and back south through the east
half, so that both ends are near the test pins. Chain 15 holds every
``host_clk`` flip-flop in the same pattern. No chain ends on the first
stage of a ``sync_cell``. The tie on each ``scan_out`` port is removed with
its buffer. Repair gives ``scan_en`` its buffer tree.

The trial netlist gives core chains of 1,593 or 1,594 flip-flops and a host
chain of 157.

8. Placement
============

Placement runs in the steps listed below (``flow/place.tcl``).

==  ==========================================================================
#   Step
==  ==========================================================================
1   global placement at a target density of 0.62, with the channel fences
2   scan stitching by location
3   incremental timing-driven global placement, then the fences become soft
    blockages
4   design repair (slew, capacitance, fanout, the ``scan_en`` tree) and
    detailed placement
5   setup repair at the slow corner on the legal placement
6   other logic that repair put into a channel is moved out of its nearer
    mouth, the fences return around what stands in the channels, and
    detailed placement and mirroring follow, after which the fences become
    soft blockages again
==  ==========================================================================

Before step 3 every register whose D input a data pin of a 512-word SRAM
drives (64 for each bank, 32 for each result ring, 576 in all) is moved to
that pin, 21 um from the macro edge outside its halo, and held in place
through the timing-driven placement. At 7.5 ns a read leaves no room for a
long wire or for logic in front of the register, and in a trial without
this step the timing-driven placement pulled the result rings' registers
toward their loads and put pairs of inverters in front of them (run
speed-01). Legalization then spreads each macro's registers over the
nearest rows of its channel.

The placed database and DEF are ``build/winterset/3_place.odb`` and
``3_place.def``, and ``flow/image.tcl`` draws ``place.png`` from the DEF.
Setup is reported at the slow corner with the 5% derates of the constraints.

9. Layout check
===============

``scripts/check_layout.tcl`` holds the placed design and the flow's
settings to this floorplan. It reads a DEF (``CHECK_DEF``, by default the
placed one), prints one line for each check below and exits 1 when one
fails. With ``CHECK_STAGE=floorplan`` unstitched chains are accepted.

===========  ================================================================
Check        Passes when
===========  ================================================================
outline      the die has the size of the settings and an aspect ratio of
             1.3 within 0.02
utilization  cells and macros cover at most 62% of the core
macros       the 11 SRAMs are fixed, on the manufacturing grid, at their
             planned positions and orientations
keepouts     every halo and gap has a hard blockage and holds no cell, and
             every channel has a fence or soft blockage and holds only its
             group's kind of cells (section 3), buffers, inverters, delay
             cells and ties
pins         every signal port is on its group's edge and stretch, the clock
             pins within 100 um of the southwest corner, and no pin above
             Metal5
layers       the signal and clock layers lie within Metal1 to the limits'
             top layer (Metal5), no supply wire is on TopMetal2, and the
             supply pins are on TopMetal1
captures     every data pin of a 512-word SRAM drives exactly one
             register's D input, which stands within 60 um of the pin
scan         16 chains from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14
             on ``core_clk`` and 15 on ``host_clk``, every scan flip-flop in
             one chain, no plain flip-flop left, no chain ending on a
             synchronizer's first stage, core chains within one flip-flop
             of each other
===========  ================================================================
