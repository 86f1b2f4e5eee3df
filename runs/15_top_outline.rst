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
