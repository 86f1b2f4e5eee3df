.. ============================================================================
.. 14_channel_density.rst  Channel outline at the top's density
.. ============================================================================

Run 14: channel outline at the top's density
============================================

The channel of run 11 was laid out at 61.2% of a 1,112.16 x 895.86 um die,
which leaves the top 1.2 mm2 over its outline goal. The top's goal of
9.36 mm2 gives each channel a slot of about 1,035 x 849 um, so the channel's
core is now derived at 70% for its cells and SRAM after routing, in the
slot's own 1.23:1 aspect. The same run tightened the channel's clock tree and
gave each corner's timing view its own parasitics. Every trial ran on 6
threads below ``build/channel_trial*`` from the netlist of the frozen RTL
(23,191 cells with the SRAM), and each floorplan was judged at its placement
and global route before detailed routing. Floorplan B is the layout of
commit ``abd04f3`` (scripts of ``32fa1b5`` and a skew bound of 0.08 ns),
floorplan A the same scripts with the earlier growth and a bound of 0.3 ns,
and floorplan C floorplan B at another density with a bound of 0.10 ns.

1 Floorplans
------------

The floorplan script takes the scan netlist's area (404,797 um2), adds the
growth of the tree and repair, adds the 150,102 um2 SRAM and divides by the
density. The core's width follows from that area at 1.23:1 and must hold the
SRAM with its halos (824.48 um), and its height is the area over the width in
whole rows. Global placement aims 7 points above the scan netlist's share of
the rows outside the SRAM keep-out. The SRAM stays R0 on the north edge, and
the 275 pins stay on the south edge in Metal2 in the windows of run 11.

The following table gives the three floorplans, each at global route on its
own layout (setup at the slow corner, hold at the fast one) and after
detailed routing.

======================== ================ ================ ================ ================
Figure                   Run 11           A                B                C
======================== ================ ================ ================ ================
Density, growth          62%, 11.5%       70%, 9.7%        70%, 10.8%       75%, 10.8%
Die (um)                 1,112.16 x       1,032.48 x       1,036.32 x       1,001.76 x
                         895.86           846.72           850.50           824.04
Die area (um2)           996,340          874,221          881,390          825,490
Cells and SRAM, final    61.2%            70.0%            69.7%            74.3%
Overflow, first routes   37 tracks        77 tracks        54 tracks        147 tracks
Overflow, final          2 tracks         3 tracks         3 tracks         none
Edges short, final       none             none             none             none
Setup, func              +0.541 ns        +0.524 ns        +0.619 ns        +0.678 ns
Setup, shift             not timed        +21.77 ns        +21.80 ns        +21.46 ns
Hold, both modes         +0.150 ns        +0.116 ns        +0.123 ns        +0.137 ns
Router violations        0                0                0                0
Setup, final             +0.503 ns        +0.493 ns        +0.594 ns        +0.676 ns
Hold, final              +0.122 ns        +0.118 ns        +0.138 ns        +0.136 ns
======================== ================ ================ ================ ================

Floorplan A took the growth of run 11 (9.7%) and routed at 70.0%. The
tighter clock tree of section 2 adds up to about 4,000 um2 of buffers, which
put the same floorplan at 70.4%, above the density that the utilization
script holds the channel to. Floorplan B takes the growth measured with that tree
(10.8%) and ends at 69.7% in a die of 1,036.32 x 850.50 um, 1.3 um wider and
1.5 um taller than the slot. The router's own estimate put its most crowded
28.8 um tile at 95% of what detailed routing fills easily, at (288, 274) um,
about 350 um south of the SRAM's pin edge, and listed no crowded place. The
three gcell edges left over after global routing were cleared by the
detailed router. Metal2 carries 36% of its capacity, Metal3 34%, Metal4 33%
and Metal5 22%. Floorplan B stands.

Floorplan C was tried for the top's margin and is not taken, since the top's
outline and its stand-in are set for a slot of about 1,035 x 849 um. It
routes without a violation at 74.3%, and its most crowded tile reads 97%.
Eight such channels would give the top 0.447 mm2 more than floorplan B, and
the density is the one constant ``DENSITY`` of the floorplan script.

2 Clock tree
------------

The spread of 0.46 ns in the views of run 11 was mostly the history SRAM.
The tree builder, held only to 0.3 ns of skew, hung the SRAM's clock pin on a
short branch of its own, 0.22 ns before the earliest flop at the slow corner.
The views' insertion table took the SRAM for a flop, because its macro test
did not match, and measured from the earliest early arrival to the latest
late one, so the derates added another 0.09 ns. The flops alone spread over
0.155 ns.

The builder's skew bound was tried on floorplan A at global route, with the
following results at the slow corner (flops and SRAM clock pin, late
arrivals). The options behind each row stand in ``tools/logs/channel_run14.txt``.

=================================================== ========== ========== ==========
Tree                                                Spread     Mean       Fast
=================================================== ========== ========== ==========
Skew bound 0.3 ns, as in run 11                     0.366 ns   1.340 ns   0.172 ns
Balancing without the sinks' insertion delays       1.165 ns   1.462 ns   0.518 ns
Skew bound 0.15 ns                                  0.229 ns   1.434 ns   0.113 ns
Skew bound 0.10 ns                                  0.156 ns   1.423 ns   0.067 ns
Skew bound 0.10 ns, sink cluster diameter 40 um     0.185 ns   1.454 ns   0.091 ns
Skew bound 0.10 ns, slew aim 60 ps                  0.150 ns   1.298 ns   0.071 ns
Skew bound 0.10 ns, sg13g2_buf_16 at the root       0.147 ns   1.280 ns   0.058 ns
Both of the last two                                0.146 ns   1.391 ns   0.081 ns
Both of the last two, skew bound 0.08 ns            0.178 ns   1.387 ns   0.064 ns
Floorplan B, sg13g2_buf_16 root, skew bound 0.10 ns 0.167 ns   1.309 ns   0.066 ns
Floorplan B, sg13g2_buf_16 root, skew bound 0.08 ns 0.133 ns   1.283 ns   0.071 ns
=================================================== ========== ========== ==========

At 0.10 ns the builder brings the SRAM onto the flops' arrival, and a
sg13g2_buf_16 at the root takes about 0.14 ns off the insertion that the
tighter balance adds. On floorplan B a bound of 0.08 ns gained another
0.03 ns of spread at global route and 0.05 ns after routing, so the root
buffer and 0.08 ns stand. A slew aim or smaller clusters added buffers and
insertion without a better spread. The following table compares the
routed layouts of run 11 and of floorplan B with the same per-corner
parasitics (section 3). Spread counts late arrivals at the 3,451 flops and
the SRAM clock pin, as the flat clock measurement does, and the derated
spread runs from the earliest early arrival to the latest late one.

====== ============================== ============================== ==============================
Corner Figure                         Run 11                         Floorplan B
====== ============================== ============================== ==============================
slow   flops, min / mean / max        1.132 / 1.225 / 1.286 ns       1.084 / 1.151 / 1.212 ns
slow   SRAM clock pin                 0.916 ns                       1.130 ns
slow   spread, derated spread         0.370 ns, 0.457 ns             0.128 ns, 0.231 ns
typ    spread, derated spread         0.220 ns, 0.276 ns             0.097 ns, 0.163 ns
fast   flops, min / mean / max        0.485 / 0.518 / 0.545 ns       0.477 / 0.517 / 0.551 ns
fast   SRAM clock pin                 0.404 ns                       0.493 ns
fast   spread, derated spread         0.141 ns, 0.179 ns             0.074 ns, 0.120 ns
====== ============================== ============================== ==============================

The 74 clock gates sit inside the tree and are not counted as sinks. Their
clock pins arrive 0.39 to 0.83 ns after the channel's pin at the slow corner.
Sign-off's clock check on floorplan B reads 0.117 ns of skew (0.153 ns in run
11), 1.248 ns of latency (1.285 ns), 0.062 ns of port skew (0.089 ns) and
54 ps of clock slew (63 ps). Both the late spread and the derated spread lie
within the 0.25 ns that the top's flat budget leaves the channel at the slow
corner, and the insertion fell by 0.07 ns. The same scripts with a bound of
0.10 ns gave spreads of 0.108 and 0.179 ns on floorplans A and B, so the
figure moves by several tens of picoseconds with the placement.

3 Views
-------

Each corner's view was timed with the flow's single extraction in run 11, so
sign-off, which scales capacitance by 1.12 at the slow corner, read the
channel's latest flop 0.06 ns later than the view. The routed channel is now
extracted once with the kit's nominal rules and the via resistances of the
technology LEF, and copied with its capacitance scaled by 1.12 (slow), 1.00
(typ) and 0.88 (fast), as sign-off's parasitics check does. Each corner's
Liberty view is written in a session of its own with only that corner's
libraries and parasitics, from the SDC without ``set_driving_cell`` and with
``scan_en`` free. The copies are hand-off files:
``build/channel/routed/puku_channel_{slow,typ,fast}.spef``.

The project's view check (``tests/views/channel.py``) read one SPEF for
every corner at this run, so it was run three times on floorplan B, each
time with one corner's copy, and only that corner's rows were taken. The following table
gives them. Every group of ports passed, with the model pessimistic by the
margin shown and never more optimistic than the layout in either mode.

====== ================= =================== ======================= ========================
Corner Port              Figure              Layout, func and shift  View
====== ================= =================== ======================= ========================
slow   ``in_word[0]``    setup               -0.118 ns               -0.132 ns
slow   ``ta_phase[0]``   clock to output     2.086 ns                2.104 ns
slow   ``tap_i[0]``      earliest output     2.568 ns                2.582 ns
typ    ``reg_addr[3]``   hold                0.295 ns                0.308 ns
typ    ``ta_phase[0]``   clock to output     1.309 ns                1.323 ns
fast   ``reg_addr[3]``   hold                0.194 ns                0.206 ns
fast   ``ta_phase[0]``   clock to output     0.870 ns                0.883 ns
fast   ``scan_out[1]``   clock to output     0.898 ns (shift)        0.911 ns
====== ================= =================== ======================= ========================

The worst difference over all ports is +19.2 ps at slow (``scan_out[0]``),
+14.5 ps at typ and +13.1 ps at fast, against the check's 20 ps. With the
flow's single extraction as the layout's parasitics, the same check fails
every corner by up to 98 ps, because the views now follow sign-off's
parasitics and that file does not. The slow view's latest flop (1.212 ns)
lies 0.036 ns below sign-off's clock latency (1.248 ns), where run 11's view
lay 0.062 ns below it.

4 Sign-off
----------

The channel was then published from commit ``84e6626`` into the hand-off
folder. Its DEF and netlist are identical to floorplan B's trial and to a
build from a clean clone. The following checks ran with ``--only`` on the
published layout and passed, with the same figures as on the trial.

.. code-block:: text

   PASS  lock, design, size, placement, grid, antenna, macros, equiv
   PASS  electrical   19 of 19 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 86 s
   PASS  corners      12 of 12 items passed, 86 s
   PASS  slack        36 of 36 items passed, 86 s
   PASS  routing      6 of 6 items passed, 107 s
   PASS  clocks       10 of 10 items passed, 138 s
   figures: die_area_um2=8.8139e+05 setup_slack_ns=0.5504 hold_slack_ns=0.13222

The early run on its placed DEF passed (lock, constrained, exceptions, sdc).
Hold at sign-off is +0.132 ns at the fast corner (+0.124 ns in run 11) and
setup +0.550 ns (+0.437 ns). The die is 881,390 um2 against the locked ceiling
of 997,000 um2, and the cells and SRAM fill 69.65% of the core. DRC, LVS,
power, static drop, the gate simulation and the bench were not run on this
layout.
