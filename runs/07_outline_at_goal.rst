.. ============================================================================
.. 07_outline_at_goal.rst  Outline at the goal, fences and engine SRAMs
.. ============================================================================

Run 07: outline at the goal, fences that hold their logic
=========================================================

Run 07 brings the outline under the outline limit of 5.26 mm², which 62% of
the cell and SRAM areas at the RTL freeze gives, and clears the congestion of
run 05. It is also the first layout of the RTL with the widened coast history
entry (commit ``37805c8``). The flow ran from synthesis to GDS in under three
minutes a try, in its own build folder, and each try below was judged at
global route and on the flow's final report before the next.

Outline
-------

``flow/floorplan.py`` sized the core from the synthesized area with 15% added
for the clock tree, port buffers and repair. That area still held the
synthesis buffers, which the flow takes out before placement, and run 05 grew
by 11.1% from the area without them. The core was therefore 3.5% too large,
and run 05 ended 59.86% full. The script now leaves the synthesis buffers out
and adds the growth measured on routed layouts (11.5%, from 11.1% in run 05
and 11.35% in the first try of this run). The die margins were 10.08 µm and
11.34 µm, sized for a power ring that the block does not have, and are now
5.28 µm and 7.56 µm.

Congestion
----------

The congestion report of run 05 put 620 of its 1,012 tracks of overflow on the
east edge of the lane fences and 374 in the gap between the two SRAMs of
engine 1. The placed picture showed a solid column of cells along the fence
edge. The fences held only the cells that synthesis names after their unit,
which are the registers, so each lane's read multiplexers and every port,
tree and repair buffer were legalized against the fence edge, and the 400
buffer bits of each lane crossed it on their way to the multiplexers. The
gates that feed a lane's registers now join its fence (the same attribution
by fan-out that the unit cell counts use), and each buffer, inverter or delay
cell whose loads all lie in one fence joins it before each legalization.

The second area held the engine's replica read data and register buses,
which ran from the SRAMs' south pins through the 20 µm gap to the engine logic
north of the pair. Closing the gap to routing moved 816 tracks of overflow to
the centreline, where the remaining north-south routes of the centre band
met. Side by side, the two pairs closed 2,066 µm of the band's 3,218 µm to
routes below Metal5. Each pair now stands stacked, the bins SRAM below facing
south and the replica above facing north, in the middle of its half of the
band, and closes 596 µm.

The first version of the buffer rule also let a buffer join when its other
connections were buffers not yet decided, so whole branches of the core reset
tree were drawn into a lane fence. Recovery then read -2.878 ns at the tree
stage, and repair added 2,400 cells. The rule now counts only the loads.

Antenna
-------

A sign-off check of the antennas on the second try failed on one net:
``scan_in[11]`` ran 947 µm on Metal5 from its pin to a repair buffer, with an
antenna ratio of 757 against 200. The port's net is held after the tree, and
the buffer that repair had hung on it stood far from the pin. A port whose
loads are not buffers within 100 µm of its pin now gets a buffer of its own at
the pin, in the lane fence where the pin lies beside one. 170 ports got one.

Before and after
----------------

The following table compares run 05 with run 07. Timing is the flow's own
report on the extracted layout, and the clock and Gray bus figures are the
project's scripts.

================================== ===================== =====================
Figure                             Run 05                Run 07
================================== ===================== =====================
Die                                3,286.1 x 1,655.6 µm  3,228.5 x 1,625.4 µm
Die area                           5.441 mm²             5.248 mm²
Utilization, routed                59.86%                61.91%
Cells, routed                      2,351,279 µm²         2,367,060 µm²
Global route, over adjusted        1,012 tracks on 511   5 tracks on 5 edges
capacity                           edges
Global route, edges with no free   0                     0
track
``core_clk`` setup, flow           +0.390 ns             +0.344 ns
Hold, flow                         +0.082 ns             +0.082 ns
Core clock insertion, skew         1.977, 0.496 ns       2.142, 0.451 ns
Lane clocks, worst                 1.084, 0.135 ns       1.084, 0.213 ns
Gray buses, worst                  0.419, 0.073 ns       0.398, 0.079 ns
================================== ===================== =====================

Sign-off
--------

The sign-off command's layout, timing and antenna checks were run one by one
on this layout while it was made (``signoff run --only``, each with its own
``--out``): setup +0.209 ns at the slow corner, hold +0.042 ns at the fast
corner, and the placement, grid, macros, routing, antenna, parasitics,
electrical and clock checks passed. A whole sign-off run from a clean
checkout of commit ``bbe9cc5`` was started and did not finish, because the
session that ran it ended during DRC. The whole run of this layout is run 08,
from a clean checkout of commit ``a00a4f5``, whose RTL, constraints and flow
are those of commit ``bbe9cc5``.
