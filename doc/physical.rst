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
engines with their SRAMs in stacked pairs, the tap selects, and the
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

The channel's core holds its cells and its SRAM at 62% utilization. The cell
area is the synthesized area without the synthesis buffers, which the flow
takes out before placement, plus the scan flip-flops' own area over the plain
ones, plus a growth g for the clock tree, port buffers and repair:

.. math::

   A_{core} = \frac{(1 + g) \cdot (A_{synth} + A_{scan}) + A_{SRAM}}{0.62}

The growth is 11.5%, as measured on the routed flat layouts of release 1.1
(11.1% in run 05 and 11.35% in run 07). The core is 1.25 times as wide as it
is tall, so that four channels side by side and two rows over the centre band
give the die its 2:1, and at least as wide as the SRAM with a 20 µm keep-out
on each side. The die adds 5.28 µm on the west and east sides and 7.56 µm on
the north and south sides for pin access.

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
beside it.

=================================== ========================= ==================================
Quantity                            Estimate                  First full pass of release 2.0
=================================== ========================= ==================================
Cells, flip-flops (synthesized)     21,800, about 3,400       pending
:math:`A_{synth} + A_{scan}`        0.38 mm², 0.20 mm² of it  pending
                                    in scan flip-flops
:math:`A_{SRAM}`                    0.150 mm²                 0.150 mm²
:math:`A_{core}`                    0.93 mm²                  pending
Core                                about 1,080 x 860 µm      pending
Die                                                           pending
Utilization, placed and routed      62% after routing         pending
=================================== ========================= ==================================

.. note::

   Pending. The last column is entered from the channel's derivation table
   and the run record of the first full pass of release 2.0.

Top outline and centre band
---------------------------

The top's width is set by the channel rows and the window. Each row holds
four channel outlines of width :math:`w_{ch}`, two west and two east of the
window, with 20 µm between neighbours in each half:

.. math::

   W_{core} = 4 w_{ch} + 2 \cdot 20 + w_{win}

The window takes the 139 south pins at two Metal2 tracks (0.96 µm) with a
20 µm keep-out on each side, 139 x 0.96 + 40 = 173.4 µm, or 173.76 µm on the
site grid, which is more than the 130 µm minimum.

The height is two channel outlines and the centre band, whose height
:math:`h_{band}` is the largest of three needs:

* A stacked engine pair: the replica and bins SRAMs (118.78 µm each) with a
  keep-out above, between and below them for their Metal2 pin escapes,
  118.78 + 118.78 + 4 x 20 = 317.6 µm, and the keep-outs to the channel rows,
  357.6 µm in all.
* The east pins: 8 channels of 26 pins at 1.68 µm (four Metal3 tracks) with a
  keep-out at each end, 208 x 1.68 + 40 = 389.4 µm.
* The nets that cross the band from north to south. At the centreline and
  beside each engine pair the script counts the nets of the netlist that cross
  that line, by interface, and the band must hold them in at most 70% of its
  adjusted horizontal tracks. Beside a pair only Metal5 is free, less the
  SRAM straps.

The script settles the band by placing the units for the count again at each
new height, and rounds it up to two rows. The plan estimated about 450 µm,
set by the crossing nets. The following table gives the derivation.

=================================== ========================= ==================================
Quantity                            Estimate                  First full pass of release 2.0
=================================== ========================= ==================================
Channel outline (LEF)               1,080 x 860 µm            pending
Band for the pair                   357.6 µm                  357.6 µm
Band for the east pins              389.4 µm                  389.4 µm
Crossing nets at the worst cut      about 1,000 before the    pending
                                    tap selects
Band for the nets, at 70%           about 450 µm              pending
Band                                about 450 µm              pending
Core                                                          pending
Die                                 about 4.5 x 2.2 mm        pending
                                    (9.9 mm², 2:1)
Top cells (no buffers), flip-flops  26,000                    pending
Top utilization, placed and routed  at most 62%               pending
=================================== ========================= ==================================

.. note::

   Pending. The last column is entered from the top floorplan's derivation
   table and the run record of the first full pass of release 2.0, with the
   congestion of its first global route at the band.

The outline is above the 5 mm² estimate of the statement of work, because the
channel is 1.8 times its estimate. It replaces that estimate, and the outline
goal joins the limits at the RTL freeze of release 2.0.

Utilization is stated for each level. The channel's cells and SRAM fill 62% of
its core. The top's own cells and SRAMs are counted against its core less the
channel outlines and their keep-outs, and are as dense as the band's routing
allows, up to 62%. The flat figure counts every cell and SRAM of the block, each channel
by its contents, over the top's core, and is held to the requirement's 62%
(Project scripts).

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
Replica, 256x32     2       centre band, top of a pair     MX           north
Bins, 256x48        2       centre band, foot of a pair    R0           south
=================== ======= ============================== ============ ==========

Channels are numbered west to east in each row. Engine 0's pair stands in the
middle of the band between the lane fences and the centreline's clearance
(half the window plus one keep-out), and engine 1's between the same clearance
east of the centreline and the core's east edge.

The SRAMs block Metal1 to Metal4, so routes that cross the band from north to
south must pass beside them. In release 1.1 a pair with its two SRAMs side by
side closed 1,033 µm of the band and drew overflow into the 20 µm gap between
them (run 05). Stacked, a pair closes 596 µm.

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
South           south   Metal2   the window less its keep-outs      0.96 µm     west to east: scan in, scan out, ``scan_en``,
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
Level       Limit                     Feeds           First full pass of release 2.0
=========== ========================= =============== ==================================
channel     1.0% on each rail         Metal5 pins     pending
top         2.0% on each rail         chip feed       pending
                                      points
=========== ========================= =============== ==================================

.. note::

   Pending. The static drop of each level is entered from the sign-off run of
   the first full pass of release 2.0.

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
no chain ends on a first stage. The following table gives the chains.

=========== ==================== ======================== ==================================
Chains      Ports                Clock                    Flip-flops each, first full pass
=========== ==================== ======================== ==================================
channel 0,1 ``scan_in[0..1]``    ``core_clk``             pending (about 1,700)
0 to 15     ``scan_in[0..15]``   ``core_clk``             pending (at most 2,100, channel
                                                          chain included)
16 to 19    ``scan_in[16..19]``  ``rclk0`` to ``rclk3``   pending
20          ``scan_in[20]``      ``hclk``                 pending
=========== ==================== ======================== ==================================

.. note::

   Pending. The chain lengths are entered from the scan chain reports of both
   levels in the first full pass of release 2.0.

Clock trees
-----------

The core clock enters in the south window. A port buffer stands on the
vertical centreline just inside the window, and the trunk rises from it up the
centreline on Metal4, at double width and spacing, to a second buffer at the
centre of the core. The builder spreads the tree from the centre buffer on
Metal4 (vertical) and Metal5 (horizontal) to the band, the west edge and the
eight channel clock pins. No SRAM and no channel blocks the centreline.

Each channel balances its own tree from its ``core_clk`` pin, about 1.1 ns at
the slow corner. The top tree delivers the eight channel pins that much
earlier than its own registers, so the channels' flip-flops and the top's see
the clock together. The insertion limit of 3.0 ns and the skew limit of 0.6 ns
hold over every core sink, the channels' included, measured flat. The
following table gives the budget.

=============================== ======================= ==================================
Stage                           Budget (ns)             First full pass of release 2.0
=============================== ======================= ==================================
Port buffer and trunk           0.5                     pending
Channel tree, pin to flip-flop  about 1.2, 1.11 mean    pending
                                in the channel's first
                                routed tree
Top tree to a channel pin       3.0 less the channel    pending
                                tree, about 1.8
Latest core sink, flat          3.0 limit               pending
Skew over every core sink       0.6 limit               pending
=============================== ======================= ==================================

.. note::

   Pending. The flat insertion and skew are entered from the project's clock
   tree script on the assembled layout of the first full pass.

The builder's leaves drive at most 8 pins, the library's fanout limit, and its
skew bound is 0.3 ns. It may use buffers only, and every clock gate drives
its registers through buffers. The SRAM clock pins are sinks of the register
tree. Each lane clock's tree stays in its own fence in the west band, within
2.7 ns of insertion and 0.5 ns of skew, and the ``hclk`` tree stays at the
window. The tree step reads the constraints again with propagated clocks and
``scan_en`` free, and repairs setup and hold at both corners with a hold
margin of 0.15 ns. The lane inputs are timed against their clock pin, so
their hold is met by delay cells.

Routing
-------

Signals route on Metal2 to Metal5 at both levels and reach the cells' Metal1
pins. The channel's abstract blocks Metal1 to Metal5 over its outline, so the
top's router keeps out of it. After detailed routing a scripted stage gives a
delay cell to every top register or macro input that keeps less than 0.08 ns
of hold at the fast corner with at least 1.0 ns of setup to spare, and the
router completes the touched nets again. Filler cells close the rows, and
KLayout merges the GDS of the top with the channel's GDS and the SRAMs'.

The following table gives the stages of each level, with setup at the slow
corner and hold the worst of both corners.

======= ============= ============== =========== ============ ==================
Level   Stage         ``core_clk``   Hold (ns)   Overflow     DRC after
                      setup (ns)                              detailed routing
======= ============= ============== =========== ============ ==================
channel placement     pending        n/a         n/a          n/a
channel final         pending        pending     pending      pending
top     placement     pending        n/a         n/a          n/a
top     global route  pending        pending     pending      n/a
top     final         pending        pending     pending      pending
======= ============= ============== =========== ============ ==================

.. note::

   Pending. The stage figures are entered from the run record of the first
   full pass of release 2.0.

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
utilization     top cells and SRAMs over the core less the channel outlines, from 2
                points below the floorplan's estimate at placement up to 62%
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
