.. ============================================================================
.. physical.rst  Floorplan, power grid, scan and clocking of both levels
.. ============================================================================

Floorplan and clocking
======================

.. sectnum::
   :prefix: 9.

Design
------

The block is a rectangle about twice as wide as it is tall. The samples enter
at the west edge and the turnaround words leave at the east edge, so the data
flows along the long side. The eight channels stand in two rows of four along
the north and south edges, each with its history SRAM along the outer edge and
its pins facing the centre band. The centre band holds the lane receivers and
the deskew unit at its west end, the router spines, the two acquisition
engines with their SRAM pairs side by side, the tap selects, and the
turnaround pin registers at its east end. The south row opens a pin window at
the vertical centreline, between channels 5 and 6, for the AHB, clock, reset
and test pins. The north row leaves the same gap between channels 1 and 2, and
the core clock trunk rises through both.

::

   +--------------------------------------------------------------------------+
   |  [SRAM 0]        [SRAM 1]                  [SRAM 2]        [SRAM 3]      |
   |  channel 0       channel 1       gap       channel 2       channel 3     |
   |L ===== north spine, taps, register bus ============================== TA|
   |A  deskew   [replica/bins] engine 0   |   engine 1 [replica/bins]      TA|
   |N ===== south spine, taps, register bus ============================== TA|
   |E  channel 4       channel 5      window     channel 6       channel 7    |
   |  [SRAM 4]        [SRAM 5]     AHB, clocks   [SRAM 6]        [SRAM 7]     |
   +--------------------------------------------------------------------------+

Channels use Metal1 to Metal5 for signals, as the whole block does, so the top
routes no signal over a channel, and every top net runs in the centre band or
the window. The channel level is floorplanned by ``flow/channel/floorplan.py``
from its synthesized netlist and the SRAM's LEF, and the top by
``flow/floorplan.py`` from its synthesized netlist, the channel's abstract and
the engine SRAMs' LEFs. The layout scripts find the channels and SRAMs by their
master and the unit that holds them, and the ports by name pattern. Each
script writes a derivation table beside its floorplan, from which the figures
of this chapter are taken.

Channel outline
---------------

The channel's core holds its cells and its SRAM at the density d that the
top's outline goal needs. The cell area is the synthesized area without the
synthesis buffers, which the flow takes out before placement, plus the scan
flip-flops' own area over the plain ones, plus a growth g for the clock tree,
port buffers and repair:

.. math::

   A_{core} = \frac{(1 + g) \cdot (A_{synth} + A_{scan}) + A_{SRAM}}{d}

The specification's 62% is the density of the whole outline. Eight channels
are three quarters of it, and the centre band is set by its crossing nets and
not by its area (section 9.3), so the goal of 9.36 mm² leaves each channel
about 0.89 mm² of die, which holds its routed contents at about 70%. So d is
70%. The growth is 12%, which covers the 11.9% measured from the scan netlist
(393,408 µm²) to the routed channel (440,232 µm²) with every repair made
against the kit's Liberty (run 19). The core is 1.20 times as wide as it is
high and at least as wide as the SRAM with a 20 µm keep-out on each side. Four
channels, the pin window and the gaps set the top's width, and two channels
with the 423.36 µm band its height, so a wider channel costs the top more
area but gives the top's own cells more room in the band. At 1.20:1 the
channel of release 2.1 gives a die of 9.12 mm² at 1.98:1, and the top's
contents fill 47.18% of its core outside the channels, within their ceiling
of 48%. At 1.13:1 they filled 48.46%. The die adds 5.28 µm on the west and
east sides and 7.56 µm on the north and south sides for pin access.

The history SRAM (784.48 x 191.34 µm) stands on the north edge of the core,
centred and unmirrored, with its pins facing south. Every signal pin of the
channel is on the south edge, on Metal2, which faces the band when the channel
is placed. The following table gives the pin groups from west to east. The
groups keep 20 µm from the corners and 10 µm from each other. The clock group
stands in a 30 µm window at the centre, and each side of it is shared between
its two groups by pin count.

=============== ========================================================= ==========================
Group           Ports                                                     Reason for the place
=============== ========================================================= ==========================
sample          ``in_word``, ``in_strobe``, ``in_present``                meets the router spine
register        ``reg_*``, ``irq``                                        meets the register bus
clock           ``scan_in``, ``scan_en``, ``core_rst_n``, ``core_clk``,   clock near the centre of
                ``scan_out``                                              the channel
tap             ``tap_*``                                                 meets the tap selects
turnaround      ``ta_lock``, ``ta_chip``, ``ta_phase``                    heads for the east pins
=============== ========================================================= ==========================

The following table gives the channel's derivation, with the plan's estimate
beside it. The middle column is the first layout (run 11, at 62%), and the
last column comes from the channel's derivation table and the routed layout
of run 19.

=================================== ===================== ===================== =====================
Quantity                            Estimate              Run 11                Run 19
=================================== ===================== ===================== =====================
Cells, flip-flops (synthesized)     21,800, about 3,400   22,512 without        21,120 without
                                                          synthesis buffers,    synthesis buffers,
                                                          3,451 flip-flops      3,519 flip-flops
:math:`A_{synth} + A_{scan}`        0.38 mm²              0.405 mm²             0.393 mm²
:math:`A_{SRAM}`                    0.150 mm²             0.150 mm²             0.150 mm²
Density d, growth g                 62%, 11.5%            62%, 11.5%            70%, 12%
:math:`A_{core}`                    0.93 mm²              0.970 mm²             0.844 mm²
Core                                about 1,080 x 860 µm  1,101.60 x 880.74 µm  1,006.56 x 839.16 µm
Die                                                       1,112.16 x 895.86 µm  1,017.12 x 854.28 µm
Utilization, placed and routed      62% after routing     59.3%, 61.2%          64.3% estimated at
                                                                                placement, 69.80%
                                                                                routed
=================================== ===================== ===================== =====================

Run 14 judged three floorplans at placement and global route: 70% with the
earlier growth (70.4% routed with the tighter tree), 70% with the measured
growth, which stands, and 75%, which routed clean at 74.3% and is kept as the
reserve for the top's outline.

Top outline and centre band
---------------------------

The top's width is set by the channel rows and the window. Each row holds
four channel outlines of width :math:`w_{ch}`, two west and two east of the
window, with 20.16 µm (42 sites) between neighbours in each half:

.. math::

   W_{core} = 4 w_{ch} + 2 \cdot 20.16 + w_{win}

The window holds the 139 south pins on Metal2 with a 20 µm keep-out on each
side. At one Metal2 track each (0.48 µm) they need 139 x 0.48 + 40 = 106.7 µm,
so the window is its 130 µm minimum, 130.08 µm on the site grid, and the pins
are spread over its 90 µm between the keep-outs, 0.648 µm apart. The north
row keeps the same columns, and its gap over the window is open to placement.

The height is two channel outlines and the centre band, whose height
:math:`h_{band}` is the largest of three needs:

* An engine pair: the replica and bins SRAMs stand side by side with their
  pins facing south, 1,053.1 x 158.8 µm with their keep-outs, and the band
  keeps 20 µm to the channel rows, 198.8 µm in all.
* The east pins: 8 channels of 26 pins at 1.68 µm (four Metal3 tracks) with a
  keep-out at each end, 208 x 1.68 + 40 = 389.4 µm.
* The nets that cross the band from north to south, which must use at most
  70% of its tracks at each cut. The counts are the router's own, taken from
  the global route guides of the first full pass (``flow/crossings.tcl``): 782
  nets at the centreline, and 866 beside engine 1's pair, where the SRAMs
  block Metal1 to Metal4 over 118.78 µm of the band.

The script's own cut model had counted 938 and 634 nets, and a band sized from
it at 70% failed global routing beside a stacked pair. With the router's 866
nets beside a stacked pair, which blocked 237.6 µm, the band would have needed
474 µm and a die of 9.47 mm², so the pairs now stand side by side. The band
rounds up to whole rows. The following table gives the derivation. The last
column comes from the top floorplan's derivation table and the routed layout
of run 19.

=================================== ===================== ===================== =====================
Quantity                            Estimate              First full pass       Run 19
                                                          (``96bd110``)
=================================== ===================== ===================== =====================
Channel outline (LEF)               1,080 x 860 µm        1,112.16 x 895.86 µm  1,017.12 x 854.28 µm
Band for the engine pair            357.6 µm (stacked)    357.6 µm (stacked)    198.8 µm (side by
                                                                                side)
Band for the east pins              389.4 µm              389.4 µm              389.4 µm
Crossing nets                       about 1,000 before    938 and 634 by the    782 and 866 by the
                                    the tap selects       script's model        router
Band for the nets                   about 450 µm at 70%   453.6 µm at 60%       417.4 µm at 70%
Band                                about 450 µm          453.60 µm             423.36 µm
Window                              at least 130 µm       173.76 µm             130.08 µm
Core                                                      4,662.72 x            4,238.88 x
                                                          2,245.32 µm           2,131.92 µm
Die                                 about 4.5 x 2.2 mm    4,673.28 x            4,249.44 x
                                                          2,260.44 µm           2,147.04 µm
                                                          (10.56 mm²)           (9.12 mm², 1.98:1)
=================================== ===================== ===================== =====================

On the layout of run 19 the router counted 782 crossing nets at the
centreline (53% of 1,462 tracks), 730 beside engine 0's pair and 776 beside
engine 1's pair (61% of 1,263). Global routing left 10,489 tracks over the
adjusted capacity on 5,741 gcell edges, all with free tracks, and detailed
routing ended with no violation (section 9.10). The band was not lowered to these smaller counts, because
global routing still ran above the adjusted capacity beside the pairs.

The outline goal of 9,360,000 µm² comes from 62% of the routed contents of
the first full pass. The die of run 19 is 9,123,718 µm², 2.5% inside it, and
the flat utilization is 63.08% (section 9.12).

Macro places
------------

Every channel and every SRAM is placed by the floorplan and fixed before the
grid. The SRAM pins and the channel pins lie along the bottom edge of their
LEF views, so an unmirrored macro has its pins facing south. The following
table gives the places.

=================== ======= ============================== ============ ==========
Macro               Count   Place                          Orientation  Pins face
=================== ======= ============================== ============ ==========
Channel             4       north row, channels 0 to 3     R0           south
Channel             4       south row, channels 4 to 7     MX           north
History, 512x64     8       inside each channel, outer     R0 in the    the
                            edge                           channel      channel's
                                                                        core
Replica, 256x32     2       centre band, east of its bins  R0           south
Bins, 256x48        2       centre band, west of its       R0           south
                            replica
=================== ======= ============================== ============ ==========

Channels are numbered west to east in each row. Engine 0's pair stands in the
middle of the band between the lane fences and the centreline's clearance
(half the window plus one keep-out), and engine 1's between the same clearance
east of the centreline and the core's east edge.

The SRAMs block Metal1 to Metal4, so routes that cross the band from north to
south must pass beside them or over them on Metal5. In release 1.1 a pair
with its two SRAMs side by side closed 1,033 µm of the band and drew overflow
into the 20 µm gap between them (run 05), so release 2.0 first stacked them,
which closes 596 µm of the band's length but 237.6 µm of its height. The
router's count beside a stacked pair (866 nets) then needed a 474 µm band
(section 9.3). Side by side with the keep-outs of both SRAMs between them
(40 µm), a pair closes 1,053 µm of the band's length and only 118.78 µm of
its height, and the band holds 70% of its tracks at 423.36 µm.

A placement blockage keeps cells 20 µm off every channel and SRAM, and the gaps
between neighbouring channels in each half of a row are blocked whole. Each
lane receiver is fenced into its quarter of the band at the west end, as deep
as its area at 62% needs, and each channel's reset branch register into a
30 µm box in the band in front of that channel's ``core_rst_n`` pin.

Pin windows
-----------

The ports are placed by edge in fixed windows, which the following table gives.
The side windows divide the band between its keep-outs. Pins are spread at a
fixed pitch from the middle of each window, on routing tracks.

=============== ======= ======== ================================== =========== ============================================
Group           Edge    Layer    Window                             Pitch       Order
=============== ======= ======== ================================== =========== ============================================
Lane 0 to 3     west    Metal3   one quarter of the band each       1.68 µm     lane 0 northmost, each lane ``rclkN``,
                                                                                ``lrstN_n``, ``laneN_mark``, then I and Q
Channel 0 to 3  east    Metal3   upper half of the band, one slice  1.68 µm     channel 0 northmost, each channel
                                 each                                           ``ta_lock``, ``ta_chip``, then ``ta_phase``
                                                                                from the top bit
Channel 4 to 7  east    Metal3   lower half of the band             1.68 µm     as above, channel 4 northmost
South           south   Metal2   the window less its keep-outs      0.648 µm    west to east: scan in, scan out, ``scan_en``,
                                                                                ``test_mode``, resets and clocks, AHB
=============== ======= ======== ================================== =========== ============================================

The band's height and the window's place, and so each pin's position, come
from the first full pass and are given in the integration notes.

Power grid
----------

Each level has its own grid, and the top's grid joins the channels' grids at
their supply pins. The SRAM supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) run
upright on Metal4 over the whole macro height, and ``VDDARRAY!`` starts
45.5 µm from the pin edge. ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and
``VSS!`` joins ``VSS``. Nothing of the block uses TopMetal2, which belongs to
the chip. The following table gives the straps.

======= =========== ========= ========== ========= ================ =====================================
Level   Layer       Direction Width      Pitch     Offset           Connects
======= =========== ========= ========== ========= ================ =====================================
channel Metal1      x         0.44 µm    3.78 µm   on the rows      cell rails
channel Metal4      y         1.00 µm    50.4 µm   10.0 µm          rails to the Metal5 straps
channel Metal5      x         2.00 µm    40.0 µm   over the SRAM's  SRAM Metal4 pins, channel supply pins
                                                   short ``VDD!``
top     Metal1      x         0.44 µm    3.78 µm   on the rows      cell rails
top     Metal5      x         2.00 µm    20.0 µm   5.0 µm in SRAM   engine SRAM Metal4 pins to TopMetal1
top     TopMetal1   y         2.20 µm    75.6 µm   13.6 µm          rails, Metal5, channel Metal5 straps,
                                                                    block supply pins
======= =========== ========= ========== ========= ================ =====================================

Each channel's Metal5 straps are its supply pins, one ``VDD`` and one ``VSS``
in each 40 µm. The top's TopMetal1 straps run north to south over the whole
outline, channels included, and join every channel strap of the same net that
they cross. The SRAM's short ``VDD!`` pins reach only 38.8 µm up from its pin
edge, so the channel lays a ``VDD`` strap across them. The flow of each level
stops if either supply net is not in one piece after the grid.

The static drop is shared between the levels, because their drops add: 1.0%
of the supply in the channel from its Metal5 pins, and 2.0% at the top from
the chip's feed points, 3% per rail together. The following table gives the
figures.

=========== ========================= =============== ==================================
Level       Limit                     Feeds           Static drop
=========== ========================= =============== ==================================
channel     1.0% on each rail         Metal5 pins     0.066% on ``VDD``, 0.059% on
                                                      ``VSS`` (run 19)
top         2.0% on each rail         chip feed       0.071% on ``VDD``, 0.091% on
                                      points          ``VSS`` (run 19)
=========== ========================= =============== ==================================

The channel's drop is computed with ideal supplies at its 20 ``VDD`` and 21
``VSS`` pin shapes on Metal5, and the top's at the 840 ``VDD`` and 784 ``VSS``
feed points of the integration notes. The drop of each level rests on the
power of the workload run at the typical corner, without glitch power, so it
is an estimate.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan and before the
grid, at each level. The channel's flip-flops form two chains, stitched by
place after the first global placement: chain 0 takes the west half and
chain 1 the east half, and each runs up its outer quarter and back down its
inner quarter, so both of its ends lie near the scan ports at the centre of
the south edge. Each chain ends on its ``scan_out`` through an AND gate with
``scan_en``, so ``scan_out`` is low in mode ``func``, as the RTL ties it.

At the top, chains 0 to 15 run on ``core_clk``, chains 16 to 19 on ``rclk0``
to ``rclk3`` and chain 20 on ``hclk``. Core chain k carries channel k / 2
(rounded down), chain k mod 2, and a sixteenth of the top's own core
flip-flops. The first half of those flip-flops leads from ``scan_in[k]`` into
the channel and the second half out of it to ``scan_out[k]``, so every top
chain begins and ends on top flip-flops and no scan port times against a
channel's early clock pin. The top's flip-flops of a core chain lie in the
band below or above the channel column that the chain passes through. The two
stages of each synchronizer stay next to each other, first stage first, and
no chain ends on a first stage. The following table gives the chains, with
their lengths from the chain reports of both levels in run 19.


=========== ==================== ======================== ==================================
Chains      Ports                Clock                    Flip-flops each
=========== ==================== ======================== ==================================
channel 0,1 ``scan_in[0..1]``    ``core_clk``             1,759 and 1,760
0 to 15     ``scan_in[0..15]``   ``core_clk``             2,042 or 2,043 (limit 2,100),
                                                          the channel chain included
16 to 19    ``scan_in[16..19]``  ``rclk0`` to ``rclk3``   425
20          ``scan_in[20]``      ``hclk``                 115
=========== ==================== ======================== ==================================

Of the 34,499 flip-flops on the chains, 28,152 lie inside the channels and
6,347 at the top.

Clock trees
-----------

The core clock enters in the south window. A port buffer stands on the
vertical centreline just inside the window, and the trunk rises from it up the
centreline on Metal4, at double width and spacing, to a second buffer at the
centre of the core. The builder spreads the tree from the centre buffer on
Metal4 (vertical) and Metal5 (horizontal) to the band, the west edge and the
eight channel clock pins. No SRAM and no channel blocks the centreline.

Each channel balances its own tree from its ``core_clk`` pin, about 1.15 ns
at the slow corner, with its SRAM's clock pin among its flops. A
``sg13g2_buf_16`` drives the channel's tree, and the builder's skew bound in
the channel is 0.08 ns, which keeps the channel's own flops and SRAM within
0.116 ns at slow and 0.065 ns at fast (run 19). In the first layout the bound
was 0.3 ns, and the SRAM hung on a short branch 0.22 ns before the earliest
flop.

The top tree delivers the eight channel pins earlier than its own registers
by the channel's insertion, so the channels' flip-flops and the top's see the
clock together. Each channel's clock pin is driven by a ``sg13g2_buf_8``, with
delay cells before it that centre the channel's flops on the top's sinks, and
these cells are sized once more on the extracted routed layout. That
extraction reads the technology's via resistance of 20 ohm a cut, which the
platform's wire values had set to a tenth, so the flow sees the delays that
sign-off reads. The insertion limit of 3.0 ns and the skew limit of 0.6 ns
hold over every core sink, the channels' included, measured flat at the slow
and the fast corner. The following table gives the budget and the figures of
the first full pass (commit ``96bd110``) and of run 19, with the late
derate. The flat figures come from ``make measure-clock-tree`` with
sign-off's parasitics of both levels (Layout measurements).

=============================== =================== ======================= =======================
Stage                           Budget (ns)         First full pass (ns)    Run 19 (ns)
=============================== =================== ======================= =======================
Channel tree, pin to flip-flop  about 1.2           0.763 to 1.223 (flow's  1.164 to 1.281 slow,
                                                    extraction)             0.512 to 0.577 fast
                                                                            (flow's extraction)
Channel means, eight channels   equal               2.692 to 2.758          2.573 to 2.700
Latest core sink, flat          3.0 limit           2.828                   2.775 slow, 1.260 fast
Skew over every core sink       0.6 limit           0.611, a miss           0.418 slow, 0.240 fast
=============================== =================== ======================= =======================

In run 19 the 32,696 core sinks, the 12 SRAM clock pins included, arrive from
2.358 ns (the clock pin of engine 1's replica SRAM) to 2.775 ns (a head
register of lane 0's receiver) at slow. The top's own sinks spread 0.418 ns
and the channels' flops 0.116 ns within each channel. A ``sg13g2_buf_8`` at
each lane clock pin and at ``hclk`` lets the pin drive one input on a short
wire. The lane trees reach 1.407 to 1.571 ns of insertion and 0.346 to
0.391 ns of skew, and the ``hclk`` tree 0.713 ns and 0.019 ns.

The builder's leaves drive at most 8 pins, the library's fanout limit, and at
the top its skew bound is 0.3 ns. It may use buffers only, and every clock gate drives
its registers through buffers. The SRAM clock pins are sinks of the register
tree. Each lane clock's tree stays in its own fence in the west band, within
2.7 ns of insertion and 0.5 ns of skew, and the ``hclk`` tree stays at the
window. The tree step reads the constraints again with propagated clocks and
``scan_en`` free, and repairs setup and hold at both corners with a hold
margin of 0.1 ns. The lane inputs are timed against their clock pin, so
their hold is met by delay cells.

Core reset
----------

The core reset synchronizer (``u_core_reset``) stands in a 30 µm fence at the
top of the south window. It drives only the reset branch registers, each in a
30 µm fence at its own loads: the channel branches in front of each channel's
``core_rst_n`` pin, the engine branches beside their pairs, the west branch
at the lane fences, the bus branch beside the synchronizer and the east
branch at the turnaround registers. Every branch register has its test
multiplexer in its fence.

The synchronizer's net is built before placement repair as a root buffer and
two spokes on each side, all ``sg13g2_buf_16``, and is held so that repair
does not rebuild it. To the farthest branch (``g_channel_reset[2]``) the
reset passes 3 buffers and the test multiplexer, and arrives 1.25 ns after
the clock pin of the synchronizer, with sign-off's slow parasitics on the
layout of commit ``96bd110``. On the first layout of run 12 the synchronizer's
net also fed about 6,000 top flip-flops, and repair had built it as a chain of
about 50 buffers, 6.5 ns long.

``scan_en`` and ``test_mode`` are distributed the same way. Each port drives
a held root at its pin, a hub where the window meets the band and a chain of
``sg13g2_buf_16`` spokes about 600 µm apart along the band, south of the
engine pairs. Each spoke drives the next, a tap for the top's own loads on
either side of the band and a ``sg13g2_buf_4`` in front of each channel pin
near it (6 spokes, 22 taps, fanout at most 5). Repair builds only the local
trees below the taps. In run 19 the deepest ``scan_en`` load is 19 cells from
the pin and the deepest channel pin 6, where repair had left 37 and 31, and
``test_mode`` is 6 deep.

Routing
-------

Signals route on Metal2 to Metal5 at both levels and reach the cells' Metal1
pins. The channel's abstract blocks Metal1 to Metal5 over its outline, so the
top's router keeps out of it. After detailed routing a scripted stage gives a
delay cell to every top register or macro input that keeps less than 0.08 ns
of hold at the fast corner with at least 1.0 ns of setup to spare, and the
router completes the touched nets again. Filler cells close the rows, and
KLayout merges the GDS of the top with the channel's GDS and the SRAMs'.

The following table gives the flow's own figures by stage, with setup at the
slow corner and hold the worst of both corners, for the channel of run 11 and
the top of the first full pass at commit ``96bd110`` (run 12). The overflow is
that of global routing, in tracks over the adjusted capacity.

======= ============= ============== =========== ===================== ==================
Level   Stage         ``core_clk``   Hold (ns)   Overflow              DRC after
                      setup (ns)                                       detailed routing
======= ============= ============== =========== ===================== ==================
channel placement     +0.615         n/a         n/a                   n/a
channel final         +0.503         +0.122      2 tracks on 2 edges   0
top     placement     +0.316         n/a         n/a                   n/a
top     global route  +0.003         +0.101      6,265 tracks on 3,846 n/a
                                                 edges, 590 short
top     final         +0.584         +0.120      cleared by the router 0
======= ============= ============== =========== ===================== ==================

Both flows, the channel's views and sign-off read the kit's standard-cell
Liberty of each corner, as synthesis and the project's measurements do.
Sign-off reads the routed layouts with heavier parasitics (capacitance times
1.12 at the slow corner). In run 19 it gives the channel +0.743 ns of setup
and +0.094 ns of hold, and the top +0.466 ns and +0.080 ns with every channel
read as its Liberty view, which makes the top's figures estimates across the
channel pins. The flat timing of both netlists is given in Layout
measurements. No pin of either level exceeds its slew limit. The worst at the
top is 0.726 ns against 0.75 ns at the slow corner, at a channel's input pin
(``in_word[40]`` of channel 4).

In run 19 sign-off's DRC and LVS pass on both levels, with density not
checked. The channel's history SRAM is a black box, and at the top the
channels and the engine SRAMs are.

Floorplan check
---------------

``tests/floorplan_check/check.py`` reads the top's placed DEF and the
floorplan of a run, and fails unless every item below holds. It is run on every landing,
and ``tests/cases/floorplan_faults.json`` plants faults in a copy of the
placed layout, each of which must be caught.

=============== =====================================================================
Check           Rule
=============== =====================================================================
outline         width over height from 1.8 to 2.2, south window at least 130 µm
utilization     die no larger than the channel rows, the window and the band; top cells
                and SRAMs over the core less the channels and their keep-outs, from 2
                points below the floorplan's estimate at placement up to 66%
macro           each channel and SRAM at its place and orientation, inside the core,
                pins facing the band, no overlap
keep-out        no cell within 20 µm of a channel or SRAM
fences          every named cell of a lane receiver and of a reset branch inside its
                fence
pins            every port in its window, on its edge and layer
layers          signal routing within Metal1 to Metal5, grid within Metal1 to
                TopMetal1, supply pins on TopMetal1
chains          every flop a scan flop, each chain whole from ``scan_in`` to
                ``scan_out``, one clock each, in port order, through its channel
                chain, at most 2,100 flops, not ending on a first synchronizer stage
=============== =====================================================================

Utilization
-----------

Utilization is counted on the routed DEF of each level. The used area is the
LEF area of every placed standard cell and SRAM, clock tree, repair buffers
and antenna diodes included. Filler and decap cells (class ``CORE SPACER``)
and tap cells are not counted. The core is the box that the placement rows
span. A channel counts at the top by its contents, never by its outline, so
the figures of the two levels can be compared and added.

The following table gives the three figures and the limit that each is held
to.

======= =============================== ================================ ===========
Level   Used area                       Over                             Limit
======= =============================== ================================ ===========
channel channel cells and history SRAM  the channel's core               at most 70%
top     top cells and engine SRAMs      the top's core less the eight    at most 48%
                                        channel outlines
flat    top contents and eight times    the top's core                   at least
        the channel's contents                                           61.53%
======= =============================== ================================ ===========

The flat figure is the specification's 62%. The outline is built of whole
placement rows (3.78 µm) and sites (0.48 µm), so an outline can hold 62% of
its exact area and still read lower once rounded. The floor is 62% less the
largest such rounding, which is derived below for the outline goal's core of
4,306 x 2,153 µm (9,270,818 µm²).

================================================ ============ ============
Rounding                                         Width (µm)   Height (µm)
================================================ ============ ============
Channel core up to one site and one row, four    1.92         7.56
channels in a row, two rows
Two 20 µm gaps between channels on the site      0.32
grid (20.16 µm each)
South window up to one site                      0.48
Centre band up to two rows                                    7.56
Total                                            2.72         15.12
================================================ ============ ============

The channel's die margins (5.28 and 7.56 µm) are whole sites and rows, so
they add no rounding. The core grows by at most 4,306 x 15.12 + 2,153 x 2.72 +
2.72 x 15.12 = 71,004 µm², or 0.77%. An outline that holds 62% of its exact
area then reads 62% x 9,270,818 / 9,341,822 = 61.53%, which is the floor, a
tolerance of 0.47 points.

The ceilings are the densities at which each level's routing is judged. The
outline goal leaves each channel a slot of about 1,035 x 849 µm, which holds
the channel's routed contents at about 70% of its core. The channel's
placement and global route are judged at that density, so 70% is its
ceiling. With eight such outlines the goal's core keeps 2,241,098 µm² for the
top, which its routed contents of the first full pass (994,935 µm²) fill to
44.4% with the band kept at 453.6 µm. The band is sized from the router's
crossing counts (run 15), which give 423.36 µm. With that band, the 130.08 µm
window and channel slots of 1,035.36 x 849.24 µm, the core is 4,311.84 x
2,121.84 µm and keeps 2,114,882 µm² outside the slots, which the same
contents fill to 47.0%. The rise from the 39.8% of the first full pass comes
from the narrower band, the empty north gap and the wider window, which leave
the outline. The top's ceiling is 47.0% rounded up to 48%.
