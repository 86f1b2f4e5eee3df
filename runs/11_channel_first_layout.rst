.. ============================================================================
.. 11_channel_first_layout.rst  First layout of the hardened channel
.. ============================================================================

Run 11: first layout of the hardened channel
============================================

The channel of commit ``adc4b03`` was taken from synthesis to GDS and its
views with the scripts of ``flow/channel/`` on 6 threads. This is the first
synthesis of the release 2.0 RTL, so its count is the one that the estimate is
held to. The following table compares it with the estimate of 21,800 cells.

================================== ============ ===================================
Figure                             Value        Note
================================== ============ ===================================
Cells with SRAM and buffers        23,191       6.4% over the estimate
Cells without synthesis buffers    22,512       3.3% over the estimate
Flip-flops                         3,451        3,214 in release 1.1, port stages added
Clock gates                        74
Cell area without buffers          354,277 µm2  slow Liberty
================================== ============ ===================================

The floorplan script derived a core of 1,101.60 x 880.74 µm and a die of
1,112.16 x 895.86 µm from the cell area, 50,520 µm2 for the scan flip-flops,
11.5% for the tree, port buffers and repair, and the 150,102 µm2 history SRAM
at 62%. The SRAM stands R0 on the north edge with its pins south, and the 275
signal pins stand on the south edge in Metal2, sample bus to the west and
turnaround to the east.

The following table gives the flow's own figures by stage, setup at the slow
corner and hold over both corners.

========= ======== ============ ======= ========== ===== ========== ==========================
Stage     Cells    Area (µm2)   Util.   Setup (ns) TNS   Hold (ns)  Routing
========= ======== ============ ======= ========== ===== ========== ==========================
Placed    25,597   425,241      59.3%   +0.615     0     ideal
Tree      26,665   443,145      61.1%   +0.614     0     +0.150
Global    26,914   443,940      61.2%   +0.541     0     +0.150     2 tracks over, none short
Final     26,914   443,940      61.2%   +0.503     0     +0.122     0 violations, 0 antenna
========= ======== ============ ======= ========== ===== ========== ==========================

The clock insertion at the flops is 1.107 ns on average at the slow corner,
from 0.763 to 1.223 ns, and 0.709 and 0.478 ns at the typical and fast
corners. The views are written with the flow's extraction at every corner, so
sign-off's slow-corner latency (1.285 ns, with the capacitance scaled by 1.12)
lies above the views' latest flop.

Two faults were found on the way. Scan stitching stopped at global placement
because a hook is sourced inside a procedure and a helper procedure did not
see its variable, so the row height is now passed as an argument. The
structure check listed seven unread inputs, the four lane marker bits of the
sample bus, which only the deskew unit uses, and ``reg_addr[14:12]``, which the
channel does not decode. They are listed under ``[[allow]]`` with these reasons.
The chains were traced in the routed netlist (1,725 and 1,726 flip-flops, none
inverted), and a clean clone rebuilt the layout and its views in about 90 s
with the same DEF and LEF.

Sign-off
--------

The following checks ran with ``--only`` on this layout, each in its own
folder, and passed: lock, design, size, structure, crossings, equiv, rtl,
placement, macros, grid, routing, antenna, parasitics, corners, slack
(setup +0.437 ns, hold +0.124 ns), clocks (skew 0.153 ns, port skew
0.089 ns, clock slew 63 ps), electrical, sdc, constrained, exceptions, drc
(density not checked), lvs (the SRAM a black box), power (6.07 mW on the top's
workload) and ir (0.051% on ``VDD`` and 0.047% on ``VSS`` against 1.0%).
A whole run on the same layout from a checkout of ``f22a210`` passed every
layout and timing check before it was stopped, because that checkout's bench
was still the one that failed at eight channels (run 13 has the whole run).

.. code-block:: text

   PASS  placement    3 of 3 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  grid         7 of 7 items passed, 372 s
   PASS  routing      6 of 6 items passed, 1856 s
   PASS  lvs          10 of 10 items passed, 1961 s
