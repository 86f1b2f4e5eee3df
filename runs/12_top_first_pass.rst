.. ============================================================================
.. 12_top_first_pass.rst  First full pass of the top on the channel's views
.. ============================================================================

Run 12: first full pass of the top
==================================

The top was taken to GDS on the routed channel of run 11, read as one
abstract and one Liberty view per corner, first at commit ``adc4b03`` and then
again at ``96bd110`` after the RTL changes that the first layout called for.
Every run used 8 threads. The first synthesis of the top gave 21,623 cells
without buffers and 6,328 flip-flops, against the estimate of 26,000.

First layout
------------

The floorplan script derived a band of 446.04 µm from the engine pair
(357.6 µm with keep-outs and escapes), the 208 east pins (389.4 µm) and the
780 nets that cross it beside engine 1's pair at 70% of its tracks, and a die
of 4,673.28 x 2,252.88 µm. The layout of commit ``3f6529d`` (run J) routed
with no router violation, with the following misses at sign-off
(``--only`` on the routed layout).

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C -0.3186 ns, g_channel[4].u_channel/reg_rdata[8]
                 to u_reg_bus.cresp_rdata_q[8]/D; 3 of 14293 endpoints miss
   FAIL  electrical  capacitance: rebuffer6638/X 314.3 fF, g_channel[7].u_channel/reg_ack 301.7 fF (300)

The path shows drive, not logic. The channel's pin drove 149 fF at 0.77 ns
of slew, a ``buf_1`` then drove 159 fF and an ``a22oi_1`` 107 fF at 1.4 ns,
because repair had read the band's wires with the flow's lighter extraction.
The recovery path of the core reset reached ``g_channel_reset[2]`` through
about 50 repair buffers (6.5 ns), since the synchronizer's net fed some 6,000
top flip-flops as well as the branches. The tap select's column decode ran
from the engine to the far column and back in one cycle (-0.092 ns at
sign-off in an earlier run). The flat core clock spread was 0.699 ns.

Changes
-------

The RTL of ``448e800`` feeds the synchronizer only into branch registers, one
beside each channel, each engine, the west end, the bridge and register bus
and the turnaround registers, and registers the column decode at each column.
``96bd110`` ANDs each branch's source into its output, after the channel
level's gate simulation from a random start left the turnaround pins set at
the first core reset (run 13). The band is sized at 60% of its tracks, since
global routing failed at 393 µm where the router counted 732 nets beside an
engine pair and the script 634. The flow now holds a 0.75 ns slew limit,
estimates wires at sign-off's corner capacitance for repair, puts a held
``sg13g2_buf_4`` before every channel output pin, builds the synchronizer's
net as a root and two spokes a side of ``sg13g2_buf_16``, keeps 0.25 ns of
hold on the scan input and turnaround paths for flat timing, and repairs the
mode port trees once on the global routes.

The following table compares the first layout with the final one of this
run. Slack is sign-off's, on the routed layout, and the global route figure is
the last pass of the flow's global routing stage.

=============================== ================= =================
Figure                          Run J (3f6529d)   Final (96bd110)
=============================== ================= =================
Die                             4,673 x 2,253 µm  4,673 x 2,260 µm
Top cells, final                37,309            42,037
Setup, ``func`` slow            -0.319 ns         +0.520 ns
Hold, worst corner              +0.052 ns         +0.124 ns
Reset to farthest branch        about 50 buffers  3 buffers, 1.25 ns
Global route, tracks over       5,972 (7 short)   6,265 (590 short)
Router violations, antennas     0, 0              0, 0
Flat core clock spread          0.699 ns          0.681 ns (limit 0.6)
Slew over 0.75 ns               not limited       14 pins
=============================== ================= =================

Global routing leaves its overflow in the strips above and below the engine
pairs, where the SRAM pin escapes, the channel pins and the through buses
meet, and detailed routing clears it in every run. A 15% slew margin in
repair lost 0.44 ns of setup and broke a clock net, and repair margins of 20%
added 6,600 cells, so both were reverted. The 14 slew misses and the clock
spread stay open (``signoff/pending``). Two clean rebuilds gave the same DEF
and netlist.
