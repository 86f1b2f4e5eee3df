.. ============================================================================
.. physical.rst  Floorplan, power grid, scan and clocking
.. ============================================================================

Floorplan and clocking
======================

.. sectnum::
   :prefix: 9.

Design
------

The block is one flat level on a rectangular outline about twice as wide as it
is tall. The samples enter at the west edge and the turnaround words leave at
the east edge, so the data flows along the long side. The history SRAMs stand in
two rows along the north and south core edges, half of the channels in each,
with their pins facing the core. Each channel's logic lies between its own SRAM
and the centre band. The centre band holds the lane receivers and the deskew
unit at its west end, the acquisition engines with their four SRAMs in two
stacked pairs, and the turnaround registers at its east end. The south row opens a pin
window on the vertical centreline for the AHB, clock, reset and test pins, and
the core clock trunk rises from it.

The floorplan is computed by ``flow/floorplan.py`` from ``CHANNELS`` in
``rtl/puku_pkg.sv``, the SRAM sizes in the kit's LEF and the cell area of the
synthesized netlist. The layout scripts find the SRAMs by their master and the
unit that holds them, and the ports by name pattern, so the same scripts serve
every value of ``CHANNELS``.

Outline
-------

The width is the larger of two: the width that one row of history SRAMs and
the south window need, and the width that a 2:1 core of the needed area has.
With ``CHANNELS`` at 4 the second is larger. The window stands on the vertical
centreline. A row holds :math:`N = \lceil C/2 \rceil`
SRAMs of 784.48 µm, and the wider half of it :math:`\lceil N/2 \rceil` of them,
each with at least a 20 µm keep-out beside it:

.. math::

   W_{row} = w_{win} + 2 \lceil N/2 \rceil \cdot (784.48 + 20)

The window takes the south pins at two Metal2 tracks (0.96 µm) with a 20 µm
keep-out on each side, and is at least 130 µm wide without them. With 21 scan
chains there are 139 south pins, which gives :math:`w_{win}` = 133.44 + 40 =
173.4 µm, or 173.8 µm on the site grid.

The core area holds the cells and the SRAMs at 62% utilization. The
cell area is the synthesized area without the synthesis buffers, which the
flow takes out before placement, plus the scan flops' own area over the plain
flops, plus a growth g for the clock tree, port buffers and repair:

.. math::

   A_{core} = \frac{(1 + g) \cdot (A_{synth} + A_{scan}) + A_{SRAM}}{0.62}

The growth is measured on routed layouts. Run 05 grew from 2,117,158 µm² to
2,351,279 µm² (11.1%) and run 07 from 2,123,934 µm² to 2,365,045 µm² (11.35%),
so g is 11.5%.

The core is :math:`\max(W_{row}, \sqrt{2 A_{core}})` wide and
:math:`A_{core}` divided by that width tall, so a core that needs more area
than the row gives keeps the 2:1 shape. In each half of a row the SRAM nearest
the window stands flush with it, and the rest of the half is shared evenly
between the gaps and the row end. The die adds 5.28 µm (11 sites) on the west
and east sides and 7.56 µm (two rows) on the north and south sides for pin
access. The block has no power ring, so nothing else stands there.

The following table gives the derivation for run 07, the whole RTL with
``CHANNELS`` = 4.

================================== ====================================
Quantity                           Value
================================== ====================================
Cells, flops (synthesized)         109,650, 19,578
:math:`A_{synth}`, no buffers      1.838 mm²
:math:`A_{scan}`                   0.286 mm²
:math:`A_{SRAM}`                   0.841 mm²
:math:`A_{core}`                   5.182 mm²
:math:`W_{row}`                    1,782.7 µm
:math:`\sqrt{2 A_{core}}`          3,219.3 µm
Core                               3,217.9 x 1,610.3 µm
Row end beyond each SRAM           737.6 µm
Die                                3,228.5 x 1,625.4 µm (5.25 mm², 1.99:1)
================================== ====================================

At four channels each half of a row holds one SRAM, so the width comes from
the area and not from the row. The outline is 5% above the 5 mm² estimate of
the statement of work and within the outline limit of 5.26 mm², which 62% of
the areas at the RTL freeze gives.

Macro places
------------

Every SRAM is placed by the floorplan and fixed before the grid. The SRAM pins
lie on Metal2 along the bottom edge of the LEF view, so the north row stays
unmirrored and the south row is mirrored about the x axis. The following table
gives the places.

=================== ======= ============================== ============ ==========
SRAM                Count   Place                          Orientation  Pins face
=================== ======= ============================== ============ ==========
History, 512x64     N       north row, channels 0 to N-1   R0           south
History, 512x64     C - N   south row, channels N to C-1   MX           north
Replica, 256x32     2       centre band, top of a pair     MX           north
Bins, 256x48        2       centre band, foot of a pair    R0           south
=================== ======= ============================== ============ ==========

The history SRAMs are flush with the north and south core edges. Channels are
numbered west to east in each row, and the first half of a row, rounded up,
stands west of the window. Engine 0 stands west of the centreline and engine 1
east of it. In each pair the replica SRAM stands above the bins SRAM, two
keep-outs (40 µm) apart, with both pin edges facing out, and the pair is
centred on the core's horizontal centreline. Engine 0's pair stands in the
middle of the band between the lane fences and a line 106.9 µm (half the
window plus one keep-out) west of the centreline, and engine 1's in the middle
of the band between the same distance east of it and the core's east edge.

The SRAMs block Metal1 to Metal4, so routes that cross the centre band from
north to south must pass beside them. With the two SRAMs of a pair side by
side (run 05) each pair closed 1,033 µm of the band, the gap of 20 µm between
them drew the engines' read data and the register buses, and global routing
ended 1,012 tracks over the adjusted capacity there and at the lane fences.
Closing that gap only moved the overflow to the centreline (run 07, first
try, 816 tracks). Stacked, a pair closes 596 µm.

A placement blockage keeps cells 20 µm off every SRAM, and the gaps between
neighbours in a row are blocked whole, so no cell stands where only SRAM pins
and straps can reach it.

Pin windows
-----------

The ports are placed by edge in fixed windows, which the following table gives.
The side windows divide the centre band between the row keep-outs. Pins are
spread at a fixed pitch from the middle of each window, on routing tracks.

=============== ======= ======== ================================== =========== ============================================
Group           Edge    Layer    Window                             Pitch       Order
=============== ======= ======== ================================== =========== ============================================
Lane 0 to 3     west    Metal3   one quarter of the band each       1.68 µm     lane 0 northmost, each lane ``rclkN``,
                                                                                ``lrstN_n``, ``laneN_mark``, then I and Q from
                                                                                the top bit
Channel 0..N-1  east    Metal3   upper half of the band, one slice  1.68 µm     channel 0 northmost, each channel
                                 each                                           ``ta_lock``, ``ta_chip``, then ``ta_phase``
                                                                                from the top bit
Channel N..C-1  east    Metal3   lower half of the band             1.68 µm     as above
South           south   Metal2   the window less its keep-outs      0.96 µm     west to east: scan in, scan out, ``scan_en``,
                                                                                ``test_mode``, resets and clocks, AHB
=============== ======= ======== ================================== =========== ============================================

In run 07 the band runs from 218.9 µm to 1,406.5 µm, so each lane and each
channel has 296.9 µm of edge. The south pins span 132.5 µm of the 173.8 µm
window.

Power grid
----------

The grid uses Metal1 rails, TopMetal1 straps that carry the block's supply pins,
and Metal5 straps over every SRAM. The SRAM supplies (``VDD!``, ``VDDARRAY!``,
``VSS!``) run upright on Metal4 over the whole macro height, and ``VDDARRAY!``
starts 45.5 µm from the pin edge. ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and
``VSS!`` joins ``VSS``. Nothing of the block uses TopMetal2, which belongs to the
chip. The following table gives the straps.

=========== ========= ========== ========= ================ ====================================
Layer       Direction Width      Pitch     Offset           Connects
=========== ========= ========== ========= ================ ====================================
Metal1      x         0.44 µm    3.78 µm   on the rows      cell rails
Metal5      x         2.00 µm    20.0 µm   5.0 µm in SRAM   SRAM Metal4 pins to TopMetal1
TopMetal1   y         2.20 µm    75.6 µm   13.6 µm          Metal1 rails, Metal5, block pins
=========== ========= ========== ========= ================ ====================================

A 20 µm pitch crosses ``VDDARRAY!`` at least three times on the 118.78 µm SRAMs
and at least seven times on the 191.34 µm ones. The flow stops if either supply
net is not in one piece after the grid.

The placement step estimates the static drop at the slow corner with default
activity, taking every TopMetal1 strap as a feed. This is a lower bound until
the chip's feed points are known, and sign-off measures the drop with them. On
the run above the estimate gave 141 mW, 1.46% on ``VDD`` and
1.01% on ``VSS``, against the limit of 3%.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan and before the
grid, and its scan enable joins ``scan_en``. After the first global placement
the flops of each clock domain are ordered along a serpentine of 40 µm rows,
and the core clock's serpentine is cut into ``CORE_CHAINS`` parts of equal
length. The two stages of each synchronizer stay next to each other in their
chain, first stage first, so no chain ends on a first stage and a first stage
feeds only its own second stage. The following table gives the chains of
run 07.

=========== ==================== ======================== ================
Chains      Ports                Clock                    Flops each
=========== ==================== ======================== ================
0 to 15     ``scan_in[0..15]``   ``core_clk``             1,110 to 1,111
16 to 19    ``scan_in[16..19]``  ``rclk0`` to ``rclk3``   425
20          ``scan_in[20]``      ``hclk``                 115
=========== ==================== ======================== ================

Each chain ends on ``scan_out`` of the same index through an AND gate
(``sg13g2_and2_1``) whose second input is ``scan_en``. In functional mode every
``scan_out`` is therefore low, as the RTL ties it, even where a chain ends on a
register without a reset. ``scan_en`` and
``test_mode`` get buffer trees in the repair after placement, because both reach
far more pins than the fanout limit of 8.

Placement
---------

Global placement runs timing driven and routability driven, with a target
density of 0.64. Each lane receiver is fenced into a strip at its own quarter
of the west band, so that its clock tree and Gray pointers stay short.
Synthesis names only the registers after their unit, so the gates that feed a
lane's registers are given to the lane by the cells that they drive, and join
its fence too. A buffer, inverter or delay cell that placement, the tree
builder or repair adds joins the fence in which all its loads lie, before each
legalization, starting from the middle of its loads. The strip is as deep as
the lane's synthesized and scan area, with the growth, needs at 62% (225.6 µm
for 41,482 µm² in run 07).

Until run 07 the fences held only the named registers. The read multiplexers
and every port, tree and repair buffer of a lane then stood in a wall along the
fence's east edge, and each buffer word crossed the edge twice. That wall was
the lane part of the overflow of run 05. The placer and global router see the
following layer adjustments.

====================== ================= =================
Layer                  Placement         Global routing
====================== ================= =================
Metal2                 0.30              0.50
Metal3                 0.30              0.40
Metal4, Metal5         0.30              0.15
====================== ================= =================

Signals route on Metal2 to Metal5 and reach the cells' Metal1 pins. Routing
tracks lie on the cell grid, 0.48 µm in x and 0.42 µm in y on Metal1 to Metal5.

The following table gives the placed results of run 07, at the slow corner
with ideal clocks, the constraints' uncertainty and 5% derates, scan flops and
clock gates in.

=================== =========== ============ =============
Group               WNS (ns)    TNS (ns)     Failing ends
=================== =========== ============ =============
``core_clk``        +0.359      0            0
``hclk``            +8.480      0            0
``rclk0`` to 3      +16.780     0            0
recovery            +0.344      0            0
=================== =========== ============ =============

Clock trees
-----------

The core clock enters in the south window. A port buffer (``sg13g2_buf_16``)
stands on the vertical centreline just inside the window, and the trunk rises
from it straight up the centreline on Metal4, at double width and spacing, to a
second ``sg13g2_buf_16`` at the centre of the core. Both buffers are placed by
``flow/clock_trunk.tcl`` before the tree builder runs and are held, so the
builder spreads the tree from the centre buffer. The levels between the centre
buffer and the leaf clusters drive buffers only, and global routing holds them
to Metal4 (vertical) and Metal5 (horizontal). No SRAM blocks the centreline.

The tree builder's leaves drive at most 8 pins, the library's fanout limit, and
its skew bound is 0.3 ns, so that it does not spend skew on timing. It may use
buffers only, because it once put an inverter straight after a clock gate.
Every clock gate drives its registers through buffers, and the flow stops if
one does not. The builder bounds only its leaves, so a lane tree small enough
to hang every leaf buffer on the port's net can exceed the limit at its root.
Such a root is split after the tree into groups of at most 8 neighbouring
loads, each behind an ``sg13g2_buf_8``, so every branch gains the same stage
(``rclk2`` in run 05).
The SRAM clock pins are sinks of the register tree. Each lane clock's tree stays
in its own fence in the west band, and the ``hclk`` tree stays at the window.
The reset nets get their buffer trees in the repair after placement.

The port budgets count from the mean clock arrival at the registers, which
exists only once the tree is built. The tree step therefore reads the
constraints again with propagated clocks and with ``scan_en`` free, so that the
scan paths get hold repair too, and then repairs setup and hold at both corners
with a hold margin of 0.15 ns. Ports that meet logic directly, such as scan
inputs stitched after the port buffers, get a buffer of their own at this step,
and every port's net is then held, because repair had hung the synchronizer
inputs of ``lrst3_n`` on the port again. The check runs once more after repair.
The lane inputs are timed against their clock pin, so their hold is met by
delay cells.

The following table gives the insertion budget of the core clock, against the
limit of 3.0 ns at the slow corner with the 5% derate, and the routed figure of
run 07.

======================= ================ ===========================
Stage                   Budget (ns)      Routed (ns)
======================= ================ ===========================
Port buffer             0.2              0.17 (sign-off setup path)
Trunk to the centre     0.3              0.20 (sign-off setup path)
Spread and clusters     1.9              the rest
Latest register         2.5 (estimate)   2.142
======================= ================ ===========================

Routing
-------

Signals route on Metal2 to Metal5 and reach the cells' Metal1 pins. Nothing of
the block uses TopMetal2. Global routing sees the layer adjustments of the table
in the placement section, and the detailed router then repairs antennas.

A scripted stage on the routed database follows detailed routing
(``flow/route_eco.tcl``). It extracts the layout, and every register or macro
input that keeps less than 0.08 ns of hold at the fast corner, with at least
1.0 ns of setup to spare, gets a delay cell (``sg13g2_dlygate4sd1_1``) in the
fence of its register. The other cells stay locked, the touched nets lose their
wires, and the router completes them again. Global-route repair had run out of
room beside the SRAM pin rows in an earlier layout, where sign-off then read
hold 0.012 ns short into one history SRAM's ``A_DIN``. In run 07 one end was
below the margin and got a delay cell.

Filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) close the rows, because the
kit's decap cells break Metal1 spacing next to some cells. The final step
extracts the layout, writes its DEF, netlist, SPEF and constraints, and KLayout
merges the GDS. The platform's layer map writes every pin shape on its metal's
drawing and pin datatypes.

The following table gives the stages of run 07 with 8 threads. Setup is at the slow corner and hold is the worst of both corners.
The tree and global route figures rest on estimated wires, and the final ones
on the extracted layout.

============= ============== =========== ============ ==================
Stage         ``core_clk``   Hold (ns)   Recovery     Core insertion,
              setup (ns)                 (ns)         skew (ns)
============= ============== =========== ============ ==================
Placement     +0.359         n/a         +0.344       ideal
Clock tree    +0.443         +0.150      +1.578       2.308, 0.438
Global route  +0.522         +0.150      +1.582       2.216, 0.472
Final         +0.344         +0.082      +1.694       2.124, 0.447
============= ============== =========== ============ ==================

Every other clock meets setup by more than 8 ns. Detailed routing ends with no
violation and no antenna violation. Global routing leaves 5 tracks over the
adjusted capacity on 5 gcell edges, all of which have free tracks (run 05: 1,012
tracks on 511 edges). The whole flow from synthesis to GDS takes under three
minutes.

The project's own measurements on the routed layout of run 07, at the slow
corner with the flow's extracted SPEF, give the following clock figures.

=============== ======= ================ ======= ============== =======
Clock           Sinks   Insertion (ns)   Limit   Skew (ns)      Limit
=============== ======= ================ ======= ============== =======
``core_clk``    17,771  2.142            3.0     0.451          0.6
``rclk0`` to 3  425     1.006 to 1.084   2.7     0.164 to 0.213 0.5
``hclk``        115     0.725            none    0.018          none
=============== ======= ================ ======= ============== =======

The eight Gray pointer buses measure at most 0.398 ns of delay and 0.079 ns of
bit-to-bit skew, against 6.0 ns and 1.0 ns.

Floorplan check
---------------

``tests/floorplan_check/check.py`` reads the placed DEF and the floorplan of
the run, and fails unless every item below holds. It is run on every landing,
and ``tests/cases/floorplan_faults.json`` plants one fault for each kind of
check in a copy of the placed layout, each of which must be caught.

=============== =====================================================================
Check           Rule
=============== =====================================================================
outline         width over height from 1.8 to 2.2, south window at least 130 µm
utilization     cells and SRAMs over the core, from 2 points below the floorplan's
                estimate at placement up to 62%
macro           each SRAM at its place, inside the core, pins facing the core,
                no overlap
keep-out        no cell within 20 µm of an SRAM
fences          every named cell of a lane receiver inside its fence
pins            every port in its window, on its edge and layer
layers          signal routing within Metal1 to Metal5, grid within Metal1 to
                TopMetal1, supply pins on TopMetal1
chains          every flop a scan flop, each chain whole from ``scan_in`` to
                ``scan_out``, one clock each, in port order, at most 2,000 flops,
                not ending on a first synchronizer stage
=============== =====================================================================
