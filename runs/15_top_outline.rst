.. ============================================================================
.. 15_top_outline.rst  Top outline at the specification's utilization
.. ============================================================================

Run 15: top outline, mode port trees and slew
=============================================

The top was laid out again on the RTL of ``96bd110`` to bring the die within
the outline goal of 9,360,000 µm2, to give ``scan_en`` and ``test_mode`` a
designed distribution, and to close the slew misses of run 13. The floorplan
was first judged on a stand-in of the channel of run 13 resized to
1,035.36 x 849.24 µm (``make channel-standin STANDIN_OUTLINE="1035.36
849.24"``, pins and timing views kept), and the layout of record was then
built from a clean folder on the channel of run 14 (1,036.32 x 850.50 µm),
published in ``build/channel`` during this run. Every run used 6 threads.

Band crossings counted by the router
------------------------------------

The script's cut model counted 938 nets at the centreline and 634 beside
engine 1's pair. The router's guides on the global route of the first pass
(``flow/crossings.tcl``, a net counts when its guides in the band lie on both
sides of the cut) gave the following.

============================ ======== ================= ==============
Cut, first pass (96bd110)    Nets     Tracks at 453.6   Share
============================ ======== ================= ==============
Centreline                   782      1,566             50%
Engine 0 pair                649      1,168             56%
Engine 1 pair                866      1,168             74%
============================ ======== ================= ==============

The stacked pair blocks Metal1 to Metal4 over 237.6 µm of the band, so
beside it only 216 µm of the band has all its tracks. At 866 nets and 70%
that needs a band of 474 µm, and a die of about 4,322 x 2,191 µm
(9.47 mm2), so the stacked pair cannot meet the goal with these counts.

Floorplan B: pairs side by side, window at its minimum
------------------------------------------------------

Each engine's SRAMs stand side by side in the middle of the band with their
pins facing south (1,053.1 x 158.8 µm with keep-outs), so that a pair blocks
the lower layers over 118.8 µm only. The south pins are spread over the 90 µm
between the channels' keep-outs, each on a Metal2 track (0.648 µm apart), so
the window is its minimum of 130.08 µm. The north row keeps its columns over
the window, and that gap is open to placement. The band is derived from the
router's counts of the first pass at 70% of the tracks, which gives 417.4 µm
at the engine pair and 325.1 µm at the centreline, and the 208 east pins need
389.4 µm, so the band is 423.36 µm (``flow/floorplan.py``, derivation in
``build/flow/floorplan/derivation.txt``).

On the stand-in the die is 4,322.40 x 2,139.48 µm (9.25 mm2, 2.02:1). Global
routing counted 699 nets at the centreline (48% of 1,462 tracks), 714 at
engine 0's pair and 824 at engine 1's (65% of 1,263). Its last pass left
13,192 tracks over the adjusted capacity on 7,381 edges, all with free
tracks, tightest at 135% beside engine 1's pair, and detailed routing ended
with no violation. Setup of ``core_clk`` was +0.013 ns at global routing and
hold +0.037 ns. The top's own cells and SRAMs took 61.4% of its core less the
channels at placement.

.. code-block:: text

   Band  423.36 um; centreline 782 of 1462 tracks (54%), engine pair 866 of 1263 tracks (69%)
   Core  4 x 1035.36 + 2 x 20.16 + 130.08 = 4311.84 um by 2 x 850.50 + 423.36 = 2124.36 um
   Die   4322.40 x 2139.48 um (9.25 mm2, 2.02:1)

On the channel of run 14 the die is 4,326.24 x 2,139.48 µm (9,255,904 µm2,
2.02:1), 1.1% inside the goal. The router counted 819 nets at the centreline
(56%), 670 at engine 0's pair and 801 at engine 1's (63%), global routing
left 2,354 tracks over the adjusted capacity (tightest 117%, 0.2% of the die
above 100%), and detailed routing ended with no violation. The top's own
cells and SRAMs took 62.2% of its core less the channels at placement. On
the channel of run 13 the same script gave 4,629.60 x 2,230.20 µm
(10.32 mm2), with 878 nets beside engine 1's pair (70%), and also routed
clean.

Mode port trees
---------------

Placement's timing-driven pass had already built ``scan_en`` from 1,255 to
1,303 buffers and inverter pairs, and repair left 1,635 cells, 37 stages deep,
with 31 cells before channel 1's pin. ``flow/mode_star.tcl`` now puts every
load back on the port, and builds a root at the pin, a hub where the window
meets the band and a chain of ``sg13g2_buf_16`` spokes every 600 µm along the
strip south of the engine pairs. Each spoke drives the next, one tap for the
top's own loads on either side of the band and an ``sg13g2_buf_4`` in front
of each channel pin near it (6 spokes, 22 taps, fanout at most 5). These
cells and nets are held, and repair builds only the local trees below the
taps. The following table compares the trees on the extracted layout at the
slow corner with their case lifted.

================================ ================== ==================
Figure                           First pass         Run 15
================================ ================== ==================
``scan_en`` cells                1,635              1,297
Deepest load, cells              37                 17
Deepest channel pin, cells       31                 6
Worst slew, ``scan_en``          0.509 ns           0.623 ns
Largest net load                 211 fF             446 fF (root)
``test_mode`` cells, depth       22, 17             12, 6
================================ ================== ==================

The first pass is read on the flow's nominal extraction, run 15 on the
extraction scaled as described below. An earlier layout of this run left
0.888 ns on a local repair buffer at two clock gate test enables of engine 1,
because the routed repair saw both ports under case analysis. The case is now
lifted there as at global routing.

Slew
----

The flow's own extraction of the routed layout already read the misses of
run 13 (``hold22133/A`` 0.80 ns, a channel 0 input 0.77 ns), which repair had
last seen on global-route estimates. The routed stage now reads its
extraction with sign-off's capacitance scale for each corner (1.12 slow,
0.88 fast) and repairs slew and load there before the hold delay cells, in
the same incremental route. On floorplan B this found 11 to 22 slew misses,
and repaired them with 12 to 16 cells.

Sign-off then still read 18 pins over the limit, up to 1.258 ns, all ``B1``
inputs of the register bus multiplexer driven from the channels' held
``reg_rdata`` output buffers across 1.1 mm of the band. The flow's extraction
read 0.64 ns on the same pin. Both extractions give the same capacitance
within 1%, but sign-off's resistance is 2.2 times the flow's on the median
net and 3.3 times on nets over 1.5 kohm (``_00832_``: 3,191 against 830
ohm). The routed stage therefore reads its slow copy with 3.3 times the
resistance, the held output buffers are let go for that repair, and
placement repair buffers every wire over 500 µm first.

.. code-block:: text

   slew/func/slow_1p08V_125C  18 pins over; worst remap22147/B1 1.258 ns   (B, before)
   slew/func/slow_1p08V_125C  0 pins over; worst rebuffer8740/A 0.7396 ns  (final)

Figures
-------

The following table compares the first pass with the layout of record. Both
columns are sign-off's (``--only slack,electrical,clocks,placement,routing,
antenna,macros,grid``, ``build/checks/top/d_final``), except the global route
and the clock figures, which are the flow's.

=============================== ======================= =======================
Figure                          First pass (96bd110)    Run 15 (channel of 14)
=============================== ======================= =======================
Die                             4,673.28 x 2,260.44 µm  4,326.24 x 2,139.48 µm
Die area                        10,563,669 µm2          9,255,904 µm2
Band, window                    453.6 µm, 173.76 µm     423.36 µm, 130.08 µm
Setup, worst                    +0.520 ns               +0.578 ns
Hold, worst                     +0.124 ns               +0.084 ns
Global route, tracks over       6,265                   2,354
Router violations, antennas     0, 0                    0, 0
Slew over 0.75 ns, slow         14 pins                 0 (worst 0.740 ns)
Top cells placed                42,037                  41,978
Channel clock pins, spread      0.092 ns                0.084 ns
Flat core clock, flow's model   0.562 ns                0.568 ns
=============================== ======================= =======================

Not run or not met
------------------

Only the sign-off checks named above ran on the layout of record, and
``electrical`` fails only on the pending row of the slew misses, under which
nothing fails now. DRC, LVS, equivalence, power, drop and the bench were not
run on it. The project's clock tree measurement (``make measure-clock-tree``, on the
flow's nominal extraction of both levels, not sign-off's) still fails the
flat core clock at the slow corner: 0.666 ns of skew against 0.6, insertion
2.754 ns, from engine 0's replica SRAM clock pin at 2.087 ns to a flop of
channel 5 at 2.754 ns. At the fast corner it reads 0.283 ns. The channel pins
now sit within 0.084 ns of each other, so the engines' early SRAM clock pins
and the top's own spread of 0.568 ns are what is left. The north gap
over the window is open to placement and was not given logic of its own. The
band stays at the first pass's counts, although the router counted fewer
nets on this outline, because global routing still ran above the adjusted
capacity beside the engine pairs.

Second round: extraction, clock pins and GDS merge
==================================================

The layout of a06ebb1 passed sign-off's slew and load checks only because the
routed stage read its slow extraction with 3.3 times the resistance, and the
flat core clock passed at 0.576 ns against 0.6 on sign-off's parasitics. This
round found why the flow's extraction read low, and rebuilt the top on the
same floorplan and the published channel of 84e6626. Every run used 6
threads.

Via resistance
--------------

The platform's wire values set 2 ohm on each cut of Via1 to Via4 and 0.4 ohm
on TopVia1, and that value replaces the technology LEF's 20 ohm and 4 ohm in
the database. Every extraction from the database after that read the vias
ten times low, which on long band nets with many vias gave a third of the
resistance. The layout tool now reads ``flow/layer_rc.tcl`` in place of the
platform's file (``LAYER_PARASITICS_FILE``). It sets the platform's values
and then each cut layer's resistance from the technology LEF, for the
estimates as well as for extraction. The factor of 3.3 on the slow copy of
the routed extraction is dropped, and the capacitance factors of 1.12 and
0.88 stay.

The following table compares the flow's final extraction with sign-off's
slow extraction of the same layout (sign-off's capacitance carries its 1.12).

============================ ======================= =======================
Figure                       Layout of a06ebb1       This round
============================ ======================= =======================
Resistance summed, flow      2.600 Mohm              8.753 Mohm
Resistance summed, sign-off  8.532 Mohm              8.791 Mohm
Median ratio, nets > 100 ohm 2.148                   1.004
``_01291_``                  820 / 1,600 ohm         1,587 / 1,597 ohm
``_00832_``                  830 / 3,191 ohm         1,901 / 1,913 ohm
Capacitance, sign-off / flow 1.103                   1.103
============================ ======================= =======================

Channel clock pins
------------------

On the corrected extraction the first rebuild read the flat core clock worse,
at 0.787 ns of skew and 3.195 ns of insertion, with channel 4 0.23 ns later
than the rest. Flat timing on sign-off's parasitics showed a slew of 0.27 to
0.73 ns at the eight channel clock pins, each driven by one small delay cell
into the channel's 76 fF pin, and the channel's own tree then took up to
0.17 ns more than its view gives. The routed stage had also removed a delay
cell before channel 4, and its extraction had no wire on the net that this
made.

.. code-block:: text

   g_channel[3].u_channel pin 1.480 slew 0.272
   g_channel[1].u_channel pin 1.535 slew 0.533
   g_channel[4].u_channel pin 1.671 slew 0.729

Each channel clock pin is now driven by a ``sg13g2_buf_8`` at the pin, with
the delay cells before it (``flow/channel_clocks.tcl``), and on the extracted
layout the cells are only sized. The eight pins then sit within 0.019 ns of
each other in the flow.

Clock ports
-----------

Each lane clock pin drove about 700 µm of wire to the root of its tree, so
the top's Liberty model had to lump that wire into the port's arcs. A clock
port with more than one load, or a load more than 50 µm away, now gets a
``sg13g2_buf_8`` at its pin (``rclk0`` to ``rclk3`` and ``hclk``), which joins
the lane's fence where the pin faces one. ``core_clk`` keeps its own port
buffer 16 µm from the pin. The top's Liberty model then reads the lane inputs
and scan chains 16 to 19 within 1 ps of the layout at the slow corner, and
their scan outputs within 7 ps, where 24 items were 38 to 47 ps off. A first
build without the fence let legalization move each buffer back beside the
tree's root, and still left those items 31 to 36 ps off.

GDS merge
---------

The merge adds together the shapes of all cells of one name. The channel's
GDS repeats the standard cells, the 512x64 and 256x48 files share 125 cells,
and the 256x32 file draws 66 cells under names that the other files draw
otherwise. In the GDS of a06ebb1, 56 of the 60 standard cells used and all
three SRAMs differed from the kit's drawings. ``flow/gds_sources.py`` now
writes the copies that the merge reads, in the order 256x48, channel, 256x32.
A cell drawn as an earlier file draws it is left empty in the copy, and one
drawn otherwise takes the prefix ``sram256x32_``. On this round's GDS every
one of the 60 standard cells used and all three SRAM cells match the kit's
drawings through their whole hierarchy.

Figures
-------

The following table compares the layout of a06ebb1 with this round's. Timing
and electrical figures are sign-off's (``--only slack,electrical,clocks``),
the clock figures are ``make measure-clock-tree`` on sign-off's parasitics of
each top with the channel's of ``build/checks/lead/channel_para``. All are
at the slow corner but the one row marked fast.

=============================== ======================= =======================
Figure                          Layout of a06ebb1       This round
=============================== ======================= =======================
Setup, worst                    +0.578 ns               +0.424 ns
Hold, worst                     +0.084 ns               +0.083 ns
Slew, worst                     0.740 ns                0.726 ns
Flat core clock skew            0.576 ns                0.396 ns
Flat core clock insertion       2.868 ns                2.696 ns
Channel means, spread           0.184 ns                0.036 ns
Flat core clock skew, fast      0.277 ns                0.226 ns
Lane clocks, insertion          (not measured)          1.467 to 1.667 ns
Lane clocks, skew               (not measured)          0.324 to 0.457 ns
Views check, lane items         24 over, 38 to 47 ps    0 over, 7 ps at most
Views check, library cells      386 of 473 differ       68 of 473 differ
=============================== ======================= =======================

Not run or not met
------------------

The layout of record was rebuilt from a clean folder and equals the last
trial in its DEF, netlist and SPEF. Sign-off's slack, electrical, clocks,
placement, macros, grid, routing, antenna and parasitics checks and the early
run pass on it, as do the feed points, the floorplan check, the equivalence
of the routed top and the flat timing of both levels (setup +0.135 ns, hold
+0.070 ns). The views check fails only ``gds:libraries``. It finds each
library cell by name, and in the merged GDS a name that the 256x32 file
shares with the other SRAMs belongs to their drawing, so the 68 cells of the
256x32 file that were renamed or hold renamed cells, the macro itself among
them, read as drawn otherwise. The comparison through the hierarchy above
shows all three SRAMs drawn as the kit draws them.

DRC and LVS ran on the layout of record (``--only drc,lvs``, 30 minutes),
with the channel and the engines' SRAMs as black boxes. LVS passes 12 of 12
items. DRC finds no marker on any rule, and fails only because the pending
row of ``NW.b`` now has nothing under it. Density was not checked. Power,
drop, the bench and a whole sign-off were not run. The channel's own flow still reads the platform's via values. On the
published channel its clock tree reads the same insertion on both
extractions (1.114 and 1.112 ns mean at the slow corner), but its own slew
and load repair still sees long nets with too little resistance.
